# Post-tree repair, test modes

# In both test modes the clock muxes pass scan_clk to every flop. Only hold
# is repaired, since setup has the whole 40 ns period. Shift runs first, on
# the functional repair's database, and capture follows on shift's.
source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
source $project_dir/flow/clock_tree.tcl
set start [clock seconds]
set mode $::env(REPAIR_MODE)
set input [dict get {shift 9_func capture 9_shift} $mode]
load_corners $stage_dir/$input.odb {slow fast} $project_dir/constraints/$mode.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
protect_port_nets
estimate_parasitics -placement

# Mean late arrival, which is the slow corner's with both corners loaded
proc mean_late {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Delay the SPI tree towards the core tree's mean latency in the test modes.
# In test mode scan_clk reaches the 83 SPI flops through their own small
# tree about 1.2 ns before the core flops, near the port skew limit of
# 1.2 ns. The chain of delay cells and buffers goes on the scan_clk input of
# the SPI clock mux alone, so spi_sck keeps its latency. It stops 0.8 ns
# short of the core mean: every picosecond of test latency at the SPI flops
# comes back as hold delay on spi_mosi, whose tester input may change at the
# scan_clk edge, and that delay is taken from the 4 ns functional budget of
# the same path (a full balance left -1.8 ns of spi_sck setup on run int3).
if {$mode eq "shift"} {
  set core_mux [$block findInst u_core.u_core_clock_mux.u_cell]
  set spi_mux [$block findInst u_core.u_spi_clock_mux.u_cell]
  set core_sinks {}
  foreach iterm [tree_sinks [[$core_mux findITerm X] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend core_sinks $iterm
    }
  }
  set spi_sinks [tree_sinks [[$spi_mux findITerm X] getNet]]
  set test_input [$spi_mux findITerm A1]
  lassign [inst_centre $spi_mux] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set core_mean [mean_late $core_sinks]
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$core_mean - [mean_late $spi_sinks]}]
    puts [format "SPI balance round %d: core mean %.3f ns at the slow corner, SPI tree %.3f ns behind" $round $core_mean $gap]
    if {$gap < 0.8} {
      break
    }
    set cell [expr {$gap > 1.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $test_input] -location $location \
      -buffer_name clkdly_spi_$round -net_name clknet_spi_dly_$round
    [$test_input getNet] setSigType CLOCK
  }
}

puts "Before repair"
report_corner_slacks
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

repair_timing -hold -hold_margin 0.05
stage_done "repair_timing -hold" $start

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_corner_slacks
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area

write_db $stage_dir/9_$mode.odb
stage_done "$mode repair" $start
