set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(GROUP_VIEWS)/sde_group_slow.lib
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(TOP_REPORTS)
set report $::env(TOP_REPORTS)/place_slow.rpt

# SLOW CORNER SUMMARY
set stream [open $report w]
puts $stream "sde_top placed, slow corner (1.08 V, 125 C), placement parasitics"
puts $stream [format "setup wns %.3f ns  tns %.1f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold  wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock {clk clk_axi} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    puts $stream [format "  %-8s worst setup slack %.3f ns" $clock [get_property [lindex $paths 0] slack]]
  }
}
close $stream

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report | head -8]

