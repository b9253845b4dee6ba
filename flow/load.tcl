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

# Repair slew, load and fanout with margins and buffers of drive 4 and more.
# The margins stand for what a placement or routing estimate lacks against
# sign-off's extraction: with 10% of load margin two SRAM outputs came out at
# 70 and 74 fF in sign-off (run rel2, limit 64 fF), and a buf_2 of the
# placement repair left an SRAM address input at 0.643 ns against 0.595 ns
# after 600 um of wire (run rel1). A new net has no parasitics until it is
# routed (EST-0027), so a small buffer there is sized as if it drove nothing.
proc repair_electrical {} {
  set small_cells [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
  set_dont_use $small_cells
  hold_clock_mux_inputs 1
  repair_design -slew_margin 15 -cap_margin 25
  hold_clock_mux_inputs 0
  unset_dont_use $small_cells
}

# Keep the resizer off the nets into the two clock muxes. The functional
# constraints leave scan_clk unclocked, so a repair buffers it as a data net,
# and a buf_8 that timing-driven placement put ahead of the core mux took the
# test modes' mean clock latency from 3.43 to 4.71 ns in a trial run.
proc hold_clock_mux_inputs {state} {
  set block [ord::get_db_block]
  foreach mux {u_core.u_core_clock_mux.u_cell u_core.u_spi_clock_mux.u_cell} {
    foreach pin {A0 A1} {
      [[[$block findInst $mux] findITerm $pin] getNet] setDoNotTouch $state
    }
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
