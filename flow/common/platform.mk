# KIT
export PLATFORM = ihp-sg13g2
SDE_COMMON := $(dir $(lastword $(MAKEFILE_LIST)))

# CORNERS
# Repair and report at both corners, so that hold is fixed where it binds.
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_REPEATABLE_BUILD = 1
export TMPDIR = /tmp

# FLOORPLAN
export MAKE_TRACKS = $(abspath $(SDE_COMMON)make_tracks.tcl)

# GLOBAL ROUTE
export FASTROUTE_TCL = $(abspath $(SDE_COMMON)fastroute.tcl)

# CLOCK TREE
# Liberty allows a fanout of 8 on every net, the tree included.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# FINISH
# Decap cells placed as fill after routing break the Metal1 rules, so the
# fill uses filler cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
