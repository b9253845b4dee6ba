# Power estimate on a placed or routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
source $project_dir/flow/clock_tree.tcl
set_thread_count 1
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "POWER ESTIMATE FAIL: $name is not set or names no file"
    exit 1
  }
}
set match all
if {[info exists ::env(POWER_MATCH)]} {
  set match $::env(POWER_MATCH)
}
set clock_period 10.0

# Typical views, as the workload's power is judged at the typical corner
foreach lib [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
source $platform_dir/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "Parasitics: $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

# Board loads and drivers of the ports
foreach port [get_ports -quiet {out_* spi_miso}] {
  set_load -pin_load 10.0 $port
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Read the workload's toggle densities and duties from an earlier sign-off
# run's activity file, whose entries are keyed by pin name
set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ ""} $name] [list $density $duty]
  }
}
close $file
puts "Activity entries read: [dict size $activity]"
if {[dict size $activity] == 0} {
  puts "POWER ESTIMATE FAIL: no activity entries in $::env(POWER_ACTIVITY)"
  exit 1
}

# Annotate ports, and either every pin or only register and macro pins, by
# name. Cell names of a new synthesis differ, so there only the registers,
# which keep their RTL names, and the macros are matched, and the logic
# between them gets propagated activity.
proc pin_key {pin} {
  return [string map {\\ "" / .} [get_full_name $pin]]
}
set annotated 0
foreach port [get_ports *] {
  set key [pin_key $port]
  if {[dict exists $activity $key]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $key]
    incr annotated
  }
}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$match ne "all" && ![string match sg13g2_*df* $master] && ![string match RM_IHPSG13_* $master]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set key [pin_key $pin]
    if {[dict exists $activity $key]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $key]
      incr annotated
    }
  }
}
puts "Pins and ports annotated from the workload: $annotated"

# Give the core clock tree the clock's activity, and each gated branch the
# enable's duty: a gate passes one pulse in each cycle that its enable is
# high. Without this, new tree buffers would take stale or propagated values.
proc annotate_tree {net density duty} {
  global tree_cells
  set count 0
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    sta::set_power_pin_activity $pin $density $duty
    incr count
    set inst [$iterm getInst]
    dict set tree_cells [$inst getName] 1
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        incr count [annotate_tree $output $density $duty]
      }
    }
  }
  return $count
}
set block [ord::get_db_block]
set tree_cells [dict create]
set clock_density [expr {2.0 / ($clock_period * 1e-9)}]
set mux [$block findInst u_core.u_core_clock_mux.u_cell]
set clock_pins [annotate_tree [[$mux findITerm X] getNet] $clock_density 0.5]
set gated_pins 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [sta_pin [$inst findITerm GATE]]
  set duty [lindex [get_property $enable activity] 1]
  set gated_density [expr {$clock_density * $duty}]
  incr gated_pins [annotate_tree [[$inst findITerm GCLK] getNet] $gated_density 0.5]
  incr gates
}
puts "Clock tree pins annotated: $clock_pins at the clock's rate, $gated_pins behind $gates gates"

# Totals by group, and the subtotal of the registers, clock gates and clock
# tree cells, whose activity is known by name or from the clock whatever the
# synthesis. Logic between registers gets propagated activity where it is
# not matched, which overstates it, so compare designs of another synthesis
# by this subtotal.
report_power
set total 0.0
set registers 0.0
set tree 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  set name [string map {\\ ""} [get_full_name $inst]]
  if {[string match sg13g2_*df* [get_property $inst ref_name]]} {
    set registers [expr {$registers + $power}]
  } elseif {[dict exists $tree_cells $name] && ![string match *IOPad* [get_property $inst ref_name]] &&
            ![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    set tree [expr {$tree + $power}]
  }
}
puts [format "POWER ESTIMATE %.1f mW in all, registers %.1f mW, clock tree and gates %.1f mW, registers and tree %.1f mW" \
  [expr {$total * 1e3}] [expr {$registers * 1e3}] [expr {$tree * 1e3}] [expr {($registers + $tree) * 1e3}]]
