# FINAL REPORT
# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stopped on that (PSM-0021) in run route-13, so that the flow fell
# back to a report without extraction. These are the extraction rules' values
# for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
