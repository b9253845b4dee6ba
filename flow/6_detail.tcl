# Electrical repair, spare cells and detailed placement

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/spares.tcl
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
repair_electrical
stage_done "repair_design" $start

# Size and buffer the setup paths in operation, with the case analysis back on
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
report_worst_slack -max
report_tns
stage_done "repair_timing" $start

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

# Add groups where cells are still out of reach
top_up_spares $spare_reach

optimize_mirroring
check_placement -verbose
report_design_area
write_db $stage_dir/6_detail.odb
stage_done "detailed placement" $start
