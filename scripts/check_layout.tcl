# Decap and spare-cell check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/settings.tcl
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
} else {
  set db_file $stage_dir/final.odb
}
if {![file exists $db_file]} {
  puts "DECAP AND SPARE FAIL: no database $db_file"
  exit 1
}
puts "Checking $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set decap_minimum 0.05
set spare_members {tielo tiehi nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 mux2 flop}
set problems {}

# A spare is used once an input leaves its group's tie nets or its output drives a net
proc spare_used {inst index} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ni [list spare_${index}_lo spare_${index}_hi]} {
        return 1
      }
    } elseif {$net ne "NULL" && ![string match "spare_${index}_*" [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Sort the standard cells into decap, fill, spare and the rest
set used [dict create]
set decap_area 0.0
set decap_count 0
set cell_area 0.0
set cells {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match sg13g2_fill* $name]} {
    continue
  }
  if {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + $area}]
    incr decap_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> index member] && [$inst isPlaced]} {
    dict lappend groups $index [list $member $x $y]
    if {[spare_used $inst $index]} {
      dict set used $index 1
      lappend cells [list [$inst getName] $x $y]
    }
  } else {
    lappend cells [list [$inst getName] $x $y]
  }
}

# Decap share of the standard-cell area
if {$cell_area == 0} {
  puts "DECAP AND SPARE FAIL: no standard cells in $db_file"
  exit 1
}
set share [expr {$decap_area / $cell_area}]
puts [format "Decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells without fill and decap (minimum %.0f%%)" \
  $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {100 * $share}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {100 * $decap_minimum}]]
if {$share < $decap_minimum} {
  lappend problems [format "decap share %.2f%% below %.0f%%" [expr {100 * $share}] [expr {100 * $decap_minimum}]]
}

# Keep the groups with every member and none of them used, each at the
# centre of its cells
set centres {}
set incomplete {}
set spread 0.0
dict for {index members} $groups {
  set names [lsort [lmap member $members {lindex $member 0}]]
  if {$names ne [lsort $spare_members]} {
    lappend incomplete spare_$index
    continue
  }
  if {[dict exists $used $index]} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  foreach member $members {
    set spread [expr {max($spread, hypot([lindex $member 1] - $cx, [lindex $member 2] - $cy))}]
  }
  lappend centres [list $index $cx $cy]
}
puts [format "Spare groups: %d complete and unused, %d in use%s, %d incomplete%s, members up to %.1f um from their group centre" \
  [llength $centres] [dict size $used] [expr {[dict size $used] ? " (spare_[join [lsort -integer [dict keys $used]] {, spare_}])" : ""}] \
  [llength $incomplete] \
  [expr {[llength $incomplete] ? " ([join [lrange $incomplete 0 9] {, }])" : ""}] [expr {$spread / $dbu}]]
if {[llength $incomplete] > 0} {
  lappend problems "[llength $incomplete] incomplete spare groups"
}
if {[llength $centres] == 0} {
  puts "DECAP AND SPARE FAIL: no complete unused spare group"
  exit 1
}

# Find the nearest group of every other standard cell, centre to centre
set reach [expr {$spare_reach * $dbu}]
set beyond 0
set worst -1.0
foreach cell $cells {
  lassign $cell name x y
  set nearest 1e18
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group [lindex $centre 0]
    }
  }
  if {$nearest > $reach} {
    incr beyond
    if {$beyond <= 10} {
      puts [format "Beyond reach: %s at (%.1f, %.1f), %.1f um from spare_%s" \
        $name [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$nearest / $dbu}] $nearest_group]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [list $name $x $y $nearest_group]
  }
}
lassign $worst_cell name x y group
puts [format "Spare reach: %d cells, farthest %s at (%.1f, %.1f) is %.1f um from spare_%s (limit %.0f um)" \
  [llength $cells] $name [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$worst / $dbu}] $group $spare_reach]
puts [format "Spare reach: %d cells beyond %.0f um" $beyond $spare_reach]
if {$beyond > 0} {
  lappend problems [format "%d cells beyond %.0f um of a spare group, farthest %.1f um" \
    $beyond $spare_reach [expr {$worst / $dbu}]]
}

if {[llength $problems] > 0} {
  puts "DECAP AND SPARE FAIL: [join $problems {; }]"
  exit 1
}
puts "DECAP AND SPARE PASS"
