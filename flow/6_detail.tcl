# Electrical repair, spare cells and detailed placement

source [file join [file dirname [info script]] load.tcl]
set start [clock seconds]
load_stage $stage_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer long and high-fanout nets such as the shift enable and the resets.
# The functional constraints hold scan_en and test_mode constant, which would
# leave their nets unbuffered, so the repair runs without that case analysis.
protect_port_nets
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
stage_done "repair_design" $start

# Size and buffer the setup paths in operation, with the case analysis back on
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
report_worst_slack -max
report_tns
stage_done "repair_timing" $start

# Spare groups: two NAND2, two NOR2, two inverters, a MUX2 and a flop, inputs and clock tied
set spare_cells {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 flop sg13g2_dfrbpq_1
}
set tie_high_pins {RESET_B}

proc add_spare_group {index x y} {
  global spare_cells tie_high_pins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low [odb::dbNet_create $block spare_${index}_lo]
  set high [odb::dbNet_create $block spare_${index}_hi]
  foreach {tie master pin net} [list tielo sg13g2_tielo L_LO $low tiehi sg13g2_tiehi L_HI $high] {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$tie]
    [$inst findITerm $pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  foreach {name master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[lsearch $tie_high_pins [$mterm getName]] >= 0} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Macro keep-out boxes, halos included
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Move a point out of any keep-out box to the nearest edge, staying in the core
proc legal_point {x y} {
  global keepouts block
  set core [$block getCoreArea]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves {}
    foreach {dx dy} [list [expr {$x0 - $x - 1}] 0 [expr {$x1 - $x + 1}] 0 0 [expr {$y0 - $y - 1}] 0 [expr {$y1 - $y + 1}]] {
      set nx [expr {$x + $dx}]
      set ny [expr {$y + $dy}]
      if {$nx > [$core xMin] && $nx < [$core xMax] && $ny > [$core yMin] && $ny < [$core yMax]} {
        lappend moves [list [expr {abs($dx) + abs($dy)}] $nx $ny]
      }
    }
    if {[llength $moves] == 0} {
      return {}
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
}

# Lay the groups on a grid over the core
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set groups {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set point [legal_point $x $y]
    if {$point eq ""} {
      continue
    }
    set duplicate 0
    foreach group $groups {
      if {abs([lindex $group 0] - [lindex $point 0]) + abs([lindex $group 1] - [lindex $point 1]) < 50 * $dbu} {
        set duplicate 1
      }
    }
    if {!$duplicate} {
      lappend groups $point
      add_spare_group [llength $groups] {*}$point
    }
  }
}
puts "Spare groups on the grid: [llength $groups]"

detailed_placement

# Find the cells farther than the reach from every spare group, by group centre
proc spare_centres {} {
  set centres [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
      set box [$inst getBBox]
      dict lappend centres $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set result {}
  dict for {index coords} $centres {
    set sx 0
    set sy 0
    foreach {x y} $coords {
      incr sx $x
      incr sy $y
    }
    set count [expr {[llength $coords] / 2}]
    lappend result [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $result
}

proc far_cells {reach} {
  set centres [spare_centres]
  set far {}
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e12
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
    if {$nearest > $reach} {
      lappend far [list $x $y]
    }
  }
  return [list $worst $far]
}

# Add groups where cells are still out of reach, then legalize again
set reach [expr {$spare_reach * $dbu}]
for {set round 0} {$round < 4} {incr round} {
  lassign [far_cells $reach] worst far
  puts [format "Farthest cell from a spare group: %.1f um, %d cells beyond %.0f um" \
    [expr {$worst / $dbu}] [llength $far] $spare_reach]
  if {[llength $far] == 0} {
    break
  }
  set added {}
  foreach point $far {
    set covered 0
    foreach other $added {
      if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < $reach / 2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend added $point
      lappend groups $point
      add_spare_group [llength $groups] {*}$point
    }
  }
  puts "Added [llength $added] spare groups"
  detailed_placement
}
if {[llength $far] != 0} {
  error "[llength $far] cells remain beyond $spare_reach um of a spare group"
}

optimize_mirroring
check_placement -verbose
report_design_area
write_db $stage_dir/6_detail.odb
stage_done "detailed placement" $start
