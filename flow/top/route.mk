# GLOBAL ROUTE
# Diodes go beside the groups' pins before routing, and the stock antenna
# repair after global routing is replaced by our own with a ratio margin.
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/global_route_post.tcl

# DETAILED ROUTE
# The router holds same-net TopMetal1 shapes to the layer's spacing
# (detail_route_pre.tcl). Antennas that remain after routing are repaired
# by the stock loop. Each round reroutes. In top-route-7 three rounds went
# from 69 nets to 10, 13 and 2, so five are allowed. The hook after the
# route keeps the routed database ahead of the flow's check for unrouted
# nets, which writes none when it fails.
export PRE_DETAIL_ROUTE_TCL = $(TOP_HOOKS)/detail_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(TOP_HOOKS)/detail_route_post.tcl

# FILL
export PRE_FILLCELL_TCL = $(TOP_HOOKS)/fillcell_pre.tcl
export POST_FILLCELL_TCL = $(TOP_HOOKS)/fillcell_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/final_pre.tcl
