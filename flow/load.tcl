# Stage setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the slow corner, a stage's database and the constraints
proc load_stage {odb_file} {
  global slow_libs sdc_file platform_dir
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $odb_file
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}]
}

# Keep the resizer off the nets between pads and ports
proc protect_port_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# Route, then repair what the router's antenna check still finds and route again
proc route_with_antenna_rounds {route_args rounds} {
  detailed_route {*}$route_args
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets break the antenna rules"
    if {$violations == 0} {
      return
    }
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
}

# Report a stage's elapsed time
proc stage_done {name start} {
  puts [format "%s: %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]
}

# Write die, core, pads, macros with halos and cells by unit, in microns, for pictures
proc write_boxes {file_name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $file_name w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      set kind macro
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        puts $out [format "halo %.2f %.2f %.2f %.2f" \
          [expr {([$box xMin] - [$halo xMin]) / $dbu}] [expr {([$box yMin] - [$halo yMin]) / $dbu}] \
          [expr {([$box xMax] + [$halo xMax]) / $dbu}] [expr {([$box yMax] + [$halo yMax]) / $dbu}]]
      }
    } elseif {[string match PAD* $type]} {
      set kind pad
    } elseif {[string match spare_* $name]} {
      set kind spare
    } elseif {[regexp {^u_core\.u_([a-z_]+)\.} $name -> unit]} {
      set kind cell:$unit
    } elseif {[string match u_core.g_iq* $name] || [string match u_core.g_phase* $name]} {
      set kind cell:sram
    } else {
      set kind cell:other
    }
    puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  close $out
}
