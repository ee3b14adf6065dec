# Runs one of the 2.0 floorplan hooks on a database of the 2.0 flow, outside
# the flow, for the tests of their stops.
read_db $::env(LAYOUT_DB)
source $::env(HOOK)
