# GLOBAL PLACEMENT
# Timing-driven placement stays off with scan cells in (signoff help
# closing, section Scan). Timing is repaired after placement.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SDE_FLOW)/group/scan_stitch.tcl

# REPAIR
export PRE_RESIZE_TCL = $(SDE_FLOW)/group/resize.tcl
export POST_DETAIL_PLACE_TCL = $(SDE_FLOW)/group/repair_place.tcl
