# Global placement and scan stitching

# Placement is timing-driven with the functional constraints. The chains are
# stitched on its result and nothing moves the flops far after that.
source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/scan_stitch.tcl
set start [clock seconds]
load_stage $stage_dir/4_pdn.odb

hold_clock_mux_inputs 1
global_placement -density $place_density -routability_driven -timing_driven
hold_clock_mux_inputs 0
stage_done "global placement" $start

set chains [stitch_scan_chains $scan_chains [expr {round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]]
write_scan_chains $chains $report_dir/scan_chains.txt

write_db $stage_dir/5_place.odb
stage_done place $start
