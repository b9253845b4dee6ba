# Spare cell groups

# Spare groups: two NAND2, two NOR2, two inverters, a MUX2 and a flop, inputs and clock tied
set ::spare_cells {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 flop sg13g2_dfrbpq_1
}
set ::tie_high_pins {RESET_B}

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
    if {![$master isCore] || [string match spare_* [$inst getName]] \
      || [string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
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

# Add groups where cells are still out of reach, legalizing after each round
proc top_up_spares {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
      set next [expr {max($next, $index + 1)}]
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    lassign [far_cells $reach] worst far
    puts [format "Farthest cell from a spare group: %.1f um, %d cells beyond %.0f um" \
      [expr {$worst / $dbu}] [llength $far] $reach_um]
    if {[llength $far] == 0} {
      return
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
        add_spare_group $next {*}$point
        incr next
      }
    }
    puts "Added [llength $added] spare groups"
    detailed_placement
  }
  lassign [far_cells $reach] worst far
  if {[llength $far] != 0} {
    error "[llength $far] cells remain beyond $reach_um um of a spare group"
  }
}
