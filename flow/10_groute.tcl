# Antenna diodes at the SRAMs, decap and global route

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
source $project_dir/flow/spares.tcl
set start [clock seconds]
load_corners $stage_dir/9_capture.odb {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_length {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc add_diode {name net iterm} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# Protect the SRAM pins, whose LEF has no antenna values: a diode beside
# every macro input on a net longer than 50 um, and beside every gate that
# a macro output drives over such a net
set long [expr {50 * $dbu}]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_length $net] < $long} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode sram_diode_$diodes $net $iterm
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          add_diode sram_diode_$diodes $net $load
          incr diodes
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
detailed_placement
stage_done "SRAM diodes" $start

# Cover the buffers of the post-tree repair with spare groups too
top_up_spares $spare_reach

# Fill 5.5% of the standard-cell area with decap, spread evenly over the
# gaps of every row. Placed ahead of detailed routing, the router sees
# them, which keeps Metal1 spacing clean beside them.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_antennanp [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set decap [$db findMaster sg13g2_decap_8]
set decap_area [expr {double([$decap getWidth]) * [$decap getHeight]}]
set target [expr {0.055 * $cell_area}]

# Collect the placed cells of each row, then the free stretches between them
set gaps {}
set free_area 0.0
foreach row [$block getRows] {
  lappend row_spans([[$row getBBox] yMin]) $row
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach y [array names row_spans] {
  set cells {}
  if {[info exists row_cells($y)]} {
    set cells [lsort -integer -index 0 $row_cells($y)]
  }
  foreach row $row_spans($y) {
    set x [[$row getBBox] xMin]
    set row_end [[$row getBBox] xMax]
    foreach cell [concat $cells [list [list $row_end $row_end]]] {
      lassign $cell cell_x0 cell_x1
      if {$cell_x1 <= $x || $cell_x0 > $row_end} {
        continue
      }
      set cell_x0 [expr {min($cell_x0, $row_end)}]
      if {$cell_x0 - $x >= [$decap getWidth]} {
        lappend gaps [list $row $x $cell_x0]
        set free_area [expr {$free_area + double($cell_x0 - $x) * [$decap getHeight]}]
      }
      set x [expr {max($x, $cell_x1)}]
    }
  }
}
set share [expr {$target / $free_area}]
set owed 0.0
set placed 0
foreach gap $gaps {
  lassign $gap row x0 x1
  set owed [expr {$owed + double($x1 - $x0) * [$decap getHeight] * $share}]
  set x $x0
  while {$owed >= $decap_area && $x + [$decap getWidth] <= $x1} {
    set inst [odb::dbInst_create $block $decap decap_$placed]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$decap getWidth]}]
    set owed [expr {$owed - $decap_area}]
    incr placed
  }
}
global_connect
puts [format "Decap: %d sg13g2_decap_8, %.0f um2, %.1f%% of %.0f um2 of standard cells" $placed \
  [expr {$placed * $decap_area / $dbu / $dbu}] [expr {100.0 * $placed * $decap_area / $cell_area}] \
  [expr {$cell_area / $dbu / $dbu}]]
check_placement -verbose
stage_done "decap" $start

# Signals and clocks on Metal2 to Metal5, with more room taken off the crowded lower layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose} message]} {
  write_db $stage_dir/10_groute_failed.odb
  error "global route failed: $message"
}
stage_done "global route" $start

# Repair slew, capacitance and hold on the routed estimate, then route the
# moved cells again. Setup is left to the RTL changes under way.
set_false_path -to [get_ports {out_data* out_valid out_frame}]
estimate_parasitics -global_routing
puts "Global route timing before repair"
report_corner_slacks
# Plain repair here: with the margins of repair_electrical a wire buffer over
# an SRAM found no free site among the decap cells (DPL-0036, trial exp1),
# and the ECO repairs with those margins on the extracted route
hold_clock_mux_inputs 1
repair_design
hold_clock_mux_inputs 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair_timing.rpt
stage_done "repair on the global route" $start

# Antenna repair on the global route
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
stage_done "repair_antennas" $start

estimate_parasitics -global_routing
puts "Global route timing after repair"
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
report_design_area
write_guides $report_dir/final_route.guide

write_db $stage_dir/10_groute.odb
stage_done "global route" $start
