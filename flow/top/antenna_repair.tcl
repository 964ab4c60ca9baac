# TOP ANTENNA REPAIR
# The stage after the detailed route (top-route), on the database that the
# route stage keeps (5_2_route_main.odb), so that a stop during the
# repair's reroutes starts again here and not from global routing. It is
# the loop that the flow's detailed-route step runs when
# SKIP_ANTENNA_REPAIR_POST_DRT is 0: diodes on the nets that check_antennas
# finds in violation, a detailed route after each round, up to
# MAX_REPAIR_ANTENNAS_ITER_DRT rounds (route.mk), with the router's
# arguments of that step. It then runs the route's hook and checks, and
# writes 5_2_route.odb for the fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_main.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# ROUTER ARGUMENTS
# As in the flow's detailed-route step. DETAILED_ROUTE_ARGS is not set
# here, so the step's arguments are these, with a report every five
# iterations.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  error "top antenna repair: DETAILED_ROUTE_ARGS is set; the stage takes the step's own arguments"
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args {-drc_report_iter_step 5}]

# ROUNDS
if {![env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  error "top antenna repair: MAX_REPAIR_ANTENNAS_ITER_DRT is not set"
}
set before [check_antennas]
utl::info FLW 967 "top antenna repair: $before antenna violations after the detailed route"
set rounds 1
set reroutes 0
if {[repair_antennas]} {
  detailed_route {*}$route_args
  incr reroutes
}
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
  incr reroutes
}
utl::info FLW 968 "top antenna repair: [check_antennas] antenna violations after $reroutes reroutes"

# RESULT
source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "top antenna repair: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
