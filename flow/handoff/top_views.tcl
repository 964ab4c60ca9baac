foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)

# PARASITICS
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The mode file sources the flow SDC beside it, which sets the input driving
# cells. Both are read from copies without set_driving_cell, since
# write_timing_model would count that cell into every arc, as for the
# partition's views.
set sdc_dir $::env(HANDOFF_WORK)/sdc_$corner
file mkdir $sdc_dir
foreach sdc [glob -directory [file dirname $::env(HANDOFF_SDC)] *.sdc] {
  set stream [open $sdc r]
  set kept {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  close $stream
  set stream [open [file join $sdc_dir [file tail $sdc]] w]
  puts $stream [join $kept "\n"]
  close $stream
}
set clock_tree_built 1
read_sdc [file join $sdc_dir [file tail $::env(HANDOFF_SDC)]]
set_propagated_clock [all_clocks]

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sde_top_$corner -cell_name sde_top $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote $::env(HANDOFF_LEF)"
}
