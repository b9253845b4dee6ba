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
  delay_spi_tree A1 0.8 clkdly_spi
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
