# CLOCK TREE
# The common cluster size of 8 holds the kit's fanout limit at the leaves.
# Buffers every 150 um, in place of the common 100 um, cut the register
# tree from 14 levels to 10 and its spread at the slow corner from 0.50 to
# 0.42 ns. At 200 um the builder leaves gated roots with a fanout of 16.
export CTS_BUF_DISTANCE = 150

# Timing repair after the tree runs in our own hook, because the port
# budgets must be read again once the clock arrivals exist.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SDE_FLOW)/group/cts_repair.tcl

# REPAIR MARGINS
# The SRAM data inputs need about 0.5 ns of hold delay at both corners.
# The margin covers the difference between placement estimates and
# extracted wires.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
