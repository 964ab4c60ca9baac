# CLOCK NET RULES
# The tree builder gives its upper nets double spacing. Global routing had
# to drop that rule on crossbar clock nets to clear congestion, and its
# incremental repair then stopped with GRT-0183, so the rule goes here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# PORT BUDGETS ON THE BUILT TREE
# SDC_FILE is unset at this stage, so the flow SDC comes in under
# GROUP_SDC. With the tree flag set, every port delay counts from the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SETUP AND HOLD
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose

# RESULT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_tns -min -digits 1

# SUPPLY PINS OF NEW CELLS
global_connect
