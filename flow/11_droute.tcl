# Detailed route and antenna repair

source [file join [file dirname [info script]] load.tcl]
set start [clock seconds]
load_stage $stage_dir/10_groute.odb
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "10_groute.odb holds no global route"
}

# Signals on the global route's Metal2 to Metal5, under the supply straps on
# TopMetal1 and TopMetal2; Metal1 serves the pins
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set route_args [list -output_drc $report_dir/droute_drc.rpt -output_maze $report_dir/droute_maze.log -verbose 1]
route_with_antenna_rounds $route_args 3
check_antennas -report_file $report_dir/droute_antennas.rpt

# Count the router's markers
set markers 0
if {[file exists $report_dir/droute_drc.rpt]} {
  set drc_file [open $report_dir/droute_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc_file
}
puts "Router DRC markers: $markers"
report_design_area

write_db $stage_dir/11_droute.odb
stage_done "detailed route" $start
