# Hand-off views

# VIEW_CORNER=slow, typ or fast writes that corner's SPEF and Liberty in a
# session of its own, since a session with several corners loaded gives the
# fast view the slow clock-to-output. VIEW_MODE=func, shift or capture writes
# that mode's SDC. Without either the netlists, LEF, pinout and spare list
# are written.
source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
set view_dir $stage_dir/views
file mkdir $view_dir

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  load_corners $stage_dir/final.odb $corner

  # Extract in a session of its own, at the corner's scaling
  set ::env(EXTRACT_DB) $stage_dir/final.odb
  set ::env(EXTRACT_CORNER) $corner
  set ::env(EXTRACT_SPEF) $view_dir/das_demod_$corner.spef
  exec openroad -no_init -exit $project_dir/flow/extract.tcl >@ stdout 2>@ stderr
  read_spef $view_dir/das_demod_$corner.spef
  write_timing_model -library_name das_demod_$corner $view_dir/das_demod_$corner.lib
  puts "Wrote the $corner SPEF and Liberty"
  exit 0
}

if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  load_corners $stage_dir/final.odb slow $project_dir/constraints/$mode.sdc
  write_sdc $view_dir/das_demod_$mode.sdc
  puts "Wrote the $mode SDC"
  exit 0
}

load_corners $stage_dir/final.odb slow
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Netlists, with and without supplies
write_verilog $view_dir/das_demod.v
write_verilog -include_pwr_gnd $view_dir/das_demod_pg.v

# Abstract for the next level
write_abstract_lef -bloat_occupied_layers $view_dir/das_demod.lef

# Pinout: each pad with its side and the centre of its bond pad
set core [$block getCoreArea]
set out [open $view_dir/pinout.txt w]
puts $out "# pad side x_um y_um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$x < [$core xMin]} {
    set side west
  } elseif {$x > [$core xMax]} {
    set side east
  } elseif {$y > [$core yMax]} {
    set side north
  } else {
    set side south
  }
  puts $out [format "%s %s %.2f %.2f" [$inst getName] $side [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $out

# Spare cells and their places
set out [open $view_dir/spare_cells.txt w]
puts $out "# instance master x_um y_um"
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  incr spares
}
close $out
puts "Wrote netlists, LEF, pinout and $spares spare cells to $view_dir"
