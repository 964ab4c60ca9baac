# CLOCK TREE
# The common cluster size of 8 holds the kit's fanout limit at the leaves.
# Buffers every 150 um, in place of the common 100 um, cut the register
# tree from 14 levels to 10 and its spread at the slow corner from 0.50 to
# 0.42 ns. At 200 um the builder leaves gated roots with a fanout of 16.
export CTS_BUF_DISTANCE = 150

# BUFFERS
# Left to itself the builder characterizes only sg13g2_buf_16 on this kit
# (CTS-0052), so every tree buffer was the largest: 1,850 of them at about
# four loads, 88,193 um2 of clock cells in group-eco-5. With buffers up to
# sg13g2_buf_8 a trial tree on the same placement had 2,319 (2,327)
# cells in 47,608 um2, register clock arrivals within 0.04 ns of the old
# ones (median 2.00 against 2.01 ns at the slow corner on placement
# parasitics), setup +0.09 against +0.04 ns after the tree's repair and
# hold +0.04 against +0.03 ns at the fast corner.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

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
