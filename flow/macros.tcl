# Macro placement

set macro_block [ord::get_db_block]
set core [$macro_block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Find the macros of one master, keyed by the index in their instance names
proc find_macros {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macro [$inst getName] does not match $pattern"
    }
    dict set found $index $inst
  }
  return $found
}

# Place a macro by its lower-left corner in database units
proc place_macro_at {inst x y orient} {
  global grid
  set x [expr {round(double($x) / $grid) * $grid}]
  set y [expr {round(double($y) / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-3s (%.3f, %.3f)" [$inst getName] $orient [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set iq_macros [find_macros $iq_master $iq_pattern]
set phase_macros [find_macros $phase_master $phase_pattern]
if {[dict size $iq_macros] != 2 * $frequencies || [dict size $phase_macros] != 2} {
  error "expected [expr {2 * $frequencies}] history and 2 phase macros, found [dict size $iq_macros] and [dict size $phase_macros]"
}

# History rows: the first half of the memories (frequency f, bank b at index
# 2f + b) north in R0, the second half south in MX, both from the west edge
set row_macros $frequencies
set iq_width [[[dict get $iq_macros 0] getMaster] getWidth]
set iq_height [[[dict get $iq_macros 0] getMaster] getHeight]
dict for {index inst} $iq_macros {
  set x [expr {$core_left + ($index % $row_macros) * ($iq_width + round($macro_gap * $dbu))}]
  if {$index < $row_macros} {
    place_macro_at $inst $x [expr {$core_top - $iq_height}] R0
  } else {
    place_macro_at $inst $x $core_bottom MX
  }
}

# Phase column on the east edge between the rows, with three equal channels
set phase_width [[[dict get $phase_macros 0] getMaster] getWidth]
set phase_height [[[dict get $phase_macros 0] getMaster] getHeight]
set band_bottom [expr {$core_bottom + $iq_height}]
set band_top [expr {$core_top - $iq_height}]
set row_dbu [expr {round($row_height * $dbu)}]
set channel [expr {(($band_top - $band_bottom - 2 * $phase_height) / 3 / $row_dbu) * $row_dbu}]
if {$channel < 2 * $macro_halo * $dbu} {
  error "phase column channels of [expr {$channel / double($dbu)}] um are narrower than two halos"
}
set phase_x [expr {$core_right - $phase_width}]
place_macro_at [dict get $phase_macros 1] $phase_x [expr {$band_bottom + $channel}] MX
place_macro_at [dict get $phase_macros 0] $phase_x [expr {$band_bottom + 2 * $channel + $phase_height}] R0
puts [format "Band %.1f um high, phase channels %.1f um" \
  [expr {($band_top - $band_bottom) / double($dbu)}] [expr {$channel / double($dbu)}]]

# Keep cells out of a halo around every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [dict values $iq_macros] [dict values $phase_macros]] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block channels between macros too narrow to hold useful logic
set macros [concat [dict values $iq_macros] [dict values $phase_macros]]
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a yMax] > [$box_b yMin] || [$box_a xMax] <= [$box_b xMin] || [$box_b xMax] <= [$box_a xMin]} {
      continue
    }
    set gap [expr {([$box_b yMin] - [$box_a yMax]) / double($dbu)}]
    if {$gap > 0 && $gap < $narrow_channel} {
      set left [expr {max([$box_a xMin], [$box_b xMin])}]
      set right [expr {min([$box_a xMax], [$box_b xMax])}]
      odb::dbBlockage_create $macro_block $left [$box_a yMax] $right [$box_b yMin]
      puts [format "Blocked a %.1f um channel above %s" $gap [$a getName]]
    }
  }
}
