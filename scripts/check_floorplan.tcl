# Placed design check
#
# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DB names the database (default: the detailed placement of the base run).

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/settings.tcl
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} else {
  set db_file $build_dir/base/6_detail.odb
}
if {![file exists $db_file]} {
  puts "FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

puts "Checking $db_file"
set core [$block getCoreArea]

# Utilization: standard cells without fill or decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] &&
            ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[file tail $db_file] eq "final.odb"} {
  set utilization_band $final_utilization_band
}
lassign $utilization_band low high
result [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% within %.0f%% to %.0f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# Macros in their planned regions, R0 or MX, on the grid and fixed
set grid [$tech getManufacturingGrid]
set iq_height 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $iq_master} {
    set iq_height [[$inst getMaster] getHeight]
  }
}
set band_bottom [expr {[$core yMin] + $iq_height}]
set band_top [expr {[$core yMax] - $iq_height}]
set phase_y [dict create]
set planned_macros [expr {2 * $frequencies + 2}]
result [expr {[llength $macros] == $planned_macros}] "$planned_macros macros found ([llength $macros])"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$master eq $iq_master && [regexp $iq_pattern $name -> index]} {
    set column [expr {$index % $frequencies}]
    set width [[$inst getMaster] getWidth]
    if {$index < $frequencies} {
      set want R0
      set in_region [expr {[$box yMax] == [$core yMax]}]
      set region "north row, flush with the north edge"
    } else {
      set want MX
      set in_region [expr {[$box yMin] == [$core yMin]}]
      set region "south row, flush with the south edge"
    }
    set pitch [expr {$width + round($macro_gap * [$block getDbUnitsPerMicron])}]
    set in_region [expr {$in_region && [$box xMin] == [$core xMin] + $column * $pitch}]
    append region ", column $column from the west edge, $macro_gap um apart"
  } elseif {$master eq $phase_master && [regexp $phase_pattern $name -> index]} {
    set want [expr {$index == 0 ? "R0" : "MX"}]
    set in_region [expr {[$box xMax] == [$core xMax] && [$box yMin] > $band_bottom && [$box yMax] < $band_top}]
    set region "east column inside the band"
    dict set phase_y $index [$box yMin]
  } else {
    result 0 "$name ($master) is no planned macro"
    continue
  }
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$orient eq $want && $in_region && $on_grid && $fixed}] \
    "$name $orient (planned $want) at ([microns [$box xMin]], [microns [$box yMin]]) in the $region"
}
if {[dict size $phase_y] == 2} {
  result [expr {[dict get $phase_y 0] > [dict get $phase_y 1]}] "phase macro 0 above phase macro 1"
}

# Halos on every macro, and no row inside one
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 "[$inst getName] has no halo"
    continue
  }
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr rows_inside
    }
  }
  result [expr {[tcl::mathfunc::min {*}$sides] >= $halo_dbu && $rows_inside == 0}] \
    "[$inst getName] halo [join [lmap side $sides {microns $side}] /] um, $rows_inside rows inside"
}

# Signal pads on the sides of the interface specification
set port_sides {
  adc_data* west adc_clk west pulse_start west
  out_* east
  spi_* north rst_n north test_mode north scan_en north scan_clk north
}
set die [$block getDieArea]
set signal_pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPadIn $master] && ![string match sg13g2_IOPadOut* $master]} {
    continue
  }
  incr signal_pads
  set port [string range [$inst getName] 6 end]
  set want ""
  foreach {pattern side} $port_sides {
    if {[string match $pattern $port]} {
      set want $side
      break
    }
  }
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  result [expr {$side eq $want && [$inst isPlaced]}] "pad [$inst getName] on the $side side (planned $want)"
}
result [expr {$signal_pads == 35}] "35 signal pads ($signal_pads)"

# Signal routing between Metal1 and Metal5
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set lowest [[$tech findLayer $min_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $max_signal_layer] getRoutingLevel]
result [expr {$lowest >= 1 && $highest <= $metal5}] "flow signal layers $min_signal_layer to $max_signal_layer"
set block_min [$block getMinRoutingLayer]
set block_max [$block getMaxRoutingLayer]
result [expr {$block_min >= 1 && $block_max <= $metal5}] "database signal layers by level $block_min to $block_max"
set high_guides 0
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getRoutingLevel] > $metal5} {
      incr high_guides
    }
  }
}
if {$guides > 0} {
  result [expr {$high_guides == 0}] "$guides route guides, $high_guides above Metal5"
} else {
  puts "NOTE: no route guides in this database"
}

# Routed signal and clock wires between Metal1 and Metal5. The signal ports
# themselves are the kit's bond pads, drawn on TopMetal2, and carry no wire.
set routed 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[catch {$decoder getLayer} layer] || $layer eq "NULL"} {
      continue
    }
    if {[$layer getRoutingLevel] > $metal5 || [string match Top* [$layer getName]]} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$routed > 0} {
  result [expr {[llength $high_nets] == 0}] "$routed routed nets, [llength $high_nets] with wires above Metal5 [lrange $high_nets 0 4]"
} else {
  puts "NOTE: no routed wires in this database"
}

# Scan chains: trace each from its scan input to its exit buffer
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
# Find the next scan data pin or the chain's exit behind a net, through
# repair buffers and hold delay cells
proc next_scan_pin {net chain depth} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {$pin eq "A" && [regexp {g_scan_out\\?\[([0-9]+)\\?\]\.u_exit$} [$inst getName] -> index] && $index == $chain} {
      return [list exit $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_scan_pin [[$inst findITerm X] getNet] $chain [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst u_pad_adc_data$chain] findITerm p2c] getNet]
  set length 0
  set last ""
  set exit_found 0
  while {$length <= $scan_flops} {
    lassign [next_scan_pin $net $chain 0] kind inst
    if {$kind ne "flop"} {
      set exit_found [expr {$kind eq "exit"}]
      break
    }
    incr length
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths $length
  incr stitched $length
  result $exit_found "scan chain $chain: $length flops from adc_data$chain to its exit buffer"
  result [expr {![string match *stage1* $last]}] "scan chain $chain ends on $last, no synchronizer's first stage"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {[llength $lengths] == 4 && $longest - $shortest <= 1}] \
  "four chains balanced within one flop ([join $lengths /])"
result [expr {$stitched == $scan_flops}] "every scan flop on a chain ($stitched of $scan_flops)"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
