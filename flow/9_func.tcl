# Post-tree timing repair, functional mode

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
source $project_dir/flow/clock_tree.tcl
set start [clock seconds]
load_corners $stage_dir/9_outputs.odb {slow fast}
protect_port_nets
estimate_parasitics -placement

# Leave the host outputs to the output step and the one-corner reports:
# with both corners loaded, out_clk's latency mixes them and these paths
# read 1.5 ns short on setup, which repair would chase by removing the
# output delay cells
set_false_path -to [get_ports {out_data* out_valid out_frame}]

# Delay spi_sck at its clock mux input until the SPI tree lags the core tree
# by 0.8 ns, as the test modes' scan_clk input does. The hold delay that the
# test modes put on spi_mosi and spi_cs_n, whose tester inputs may change at
# the scan_clk edge, lies in the 4 ns window of the same inputs in operation,
# and a functional capture edge as late as the test one gives it back. The
# delay is lent by spi_miso, which has about 12 ns of setup slack. Without it
# spi_sck setup was -0.14 ns on run gap's detailed route.
delay_spi_tree A0 0.8 clkdly_spi_op

puts "Before repair"
report_corner_slacks

# Slew and capacitance, then setup at the slow corner and hold at the fast one
repair_electrical
stage_done "repair_design" $start
# Buffering is left out of setup repair: it strung dozens of rebuffer
# cells on the CORDIC paths, which legalization then spread apart and
# which cost 1.6 ns more than the repair had gained
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffering
stage_done "repair_timing -setup" $start
repair_timing -hold -hold_margin 0.05
stage_done "repair_timing -hold" $start

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_corner_slacks
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_electrical.rpt
report_design_area

write_db $stage_dir/9_func.odb
stage_done "functional repair" $start
