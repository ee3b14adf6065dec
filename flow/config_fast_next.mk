# THE NEXT 1.1 GHZ LAYOUT
# Release 2.0's settings, with the changes below for the layout after fast-2,
# which must still rebuild from flow/config_fast.mk as it is.
include $(MVI_ROOT)/flow/config_fast.mk

# PLACEMENT
# Partial blockages over the strips between the field banks and the core
# edge hold global placement there to half its density. They come off after
# global placement, because legalization would treat them as full blockages,
# so legalization and the repairs may still use the strips. After the tree,
# run fast-2 had these strips filled to 39% (south) and 48% (north), the
# trial to 24% and 22%.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MVI_ROOT)/flow/strip_density.tcl
export POST_GLOBAL_PLACE_TCL = $(MVI_ROOT)/flow/strip_density_end.tcl
