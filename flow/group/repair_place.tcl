# SETUP REPAIR
# Placed timing is repaired here, at both corners, so that the worst paths
# left are those of the logic and not of the first buffering.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 1

# SUPPLY PINS OF NEW CELLS
# Buffers from repair and placement join the supply nets by the rules that
# the power grid step stored.
global_connect
