# Floorplan

source [file join [file dirname [info script]] load.tcl]
set start [clock seconds]
load_stage $synth_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the synthesis buffers, keeping the scan exits the flow stitches later
set scan_exits [get_cells -hierarchical {*g_scan_out*u_exit}]
if {[llength $scan_exits] != $scan_chains} {
  error "expected $scan_chains scan exit buffers, found [llength $scan_exits]"
}
set_dont_touch $scan_exits
remove_buffers
unset_dont_touch $scan_exits

# Give every tie load its own tie cell
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  set lib_name [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0 $lib_name/$tie
}

# Measure the standard cells and the macros
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set cell_count 0
set macro_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {[regexp {^sg13g2_(dfrbp|dfrbpq)_([12])$} [$master getName] -> kind drive]} {
      set scan_master [[ord::get_db] findMaster sg13g2_s${kind}_$drive]
      set scan_extra [expr {$scan_extra + [master_area $scan_master] - [master_area $master]}]
      incr flop_count
    }
  }
}
puts [format "Standard cells: %d, %.0f um2 (%d flops, scan adds %.0f um2)" \
  $cell_count $cell_area $flop_count $scan_extra]
puts [format "Macros: %.0f um2" $macro_area]

# Size the core for the target utilization once scan, tree and repair have
# grown the cells, and compare it with the fixed outline
set planned_cells [expr {($cell_area + $scan_extra) * $tree_repair_growth}]
set core_area [expr {($macro_area + $planned_cells) / $target_utilization}]
set sized_width [expr {sqrt($core_area * $core_aspect)}]
set sized_height [expr {$sized_width / $core_aspect}]
puts [format "Planned cells %.0f um2, core for %.0f%%: %.0f um2, %.1f x %.1f um" \
  $planned_cells [expr {100 * $target_utilization}] $core_area $sized_width $sized_height]
if {$core_outline eq ""} {
  set core_outline [list $sized_width $sized_height]
  puts "No fixed outline: the core is sized from the synthesized cells"
}
lassign $core_outline core_width core_height
set planned_utilization [expr {($macro_area + $planned_cells) / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um: planned utilization %.1f%%" \
  $core_width $core_height [expr {100 * $planned_utilization}]]
lassign $utilization_band low high
if {$planned_utilization < $low || $planned_utilization > $high} {
  puts [format "Error: planned utilization %.1f%% is outside %.0f%% to %.0f%%" \
    [expr {100 * $planned_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  exit 1
}

# Keep the west pads, the longest side, in one row between the corners
set west_pads [llength $pad_order(west)]
set min_die_height [expr {$west_pads * $pad_width + ($west_pads + 1) * 2.0 + 2 * ($io_offset + $pad_length)}]
set min_core_height [expr {$min_die_height - 2 * $core_margin}]
if {$core_height < $min_core_height} {
  puts [format "Error: core height %.1f um is below the %.1f um that the west pads need" $core_height $min_core_height]
  exit 1
}

# Snap the core to whole sites and rows, its origin to the track grid
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_x [expr {round($core_margin / $site_width) * $site_width}]
set core_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {ceil($core_x + $core_width + $core_margin)}]
set die_height [expr {ceil($core_y + $core_height + $core_margin)}]
puts [format "Die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x $core_y]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Align the lower layers' tracks with the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

source $project_dir/flow/pad_ring.tcl
source $project_dir/flow/macros.tcl

# Cut the rows inside the macros' halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $stage_dir/2_floorplan.odb
stage_done floorplan $start
