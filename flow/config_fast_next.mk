# THE NEXT 1.1 GHZ LAYOUT
# Release 2.0's settings, with the changes below for the layout after fast-2,
# which must still rebuild from flow/config_fast.mk as it is.
include $(MVI_ROOT)/flow/config_fast.mk

# PLACEMENT
# The chains are stitched after the global placement that sees the pins, not
# after the first one, which places without them. Stitched on the first
# placement, the chains of fast-2 stretched to 121 mm of scan hops, and global
# route overflowed at the ends of the field and row bank columns (run record
# "Global route overflow of fast-2").
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(MVI_ROOT)/flow/scan_stitch_late.tcl
