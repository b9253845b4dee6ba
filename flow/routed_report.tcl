# Timing of a routed database on extracted parasitics

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
load_corners $::env(REPORT_DB) {slow fast}
read_spef -corner slow $::env(REPORT_SPEF)_slow.spef
read_spef -corner fast $::env(REPORT_SPEF)_fast.spef
set_false_path -to [get_ports {out_data* out_valid out_frame}]

report_corner_slacks
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
