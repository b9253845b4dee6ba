# Timing and electrical ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
source $project_dir/flow/spares.tcl
source $project_dir/flow/clock_tree.tcl
set start [clock seconds]
load_corners $stage_dir/11_droute.odb {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
protect_port_nets

# Host outputs stay with the output step, as in the functional repair
set_false_path -to [get_ports {out_data* out_valid out_frame}]

# Extract the routed wires at each corner, in sessions of their own
proc read_routed_parasitics {odb_file spef_prefix} {
  global project_dir
  foreach corner {slow fast} {
    set ::env(EXTRACT_DB) $odb_file
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_SPEF) ${spef_prefix}_$corner.spef
    exec openroad -no_init -exit $project_dir/flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}
puts "Before the ECO"
read_routed_parasitics $stage_dir/11_droute.odb $report_dir/eco_round0
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_done "extraction" $start

# Repeat the round until the rerouted database meets the setup target and hold: on run
# gap the rerouted nets of a round took 0.15 ns of the setup it had repaired,
# so later rounds repair with more margin
# Release 1.2 holds setup 0.1 ns above zero at sign-off, which the flow's
# extraction has matched within 5 ps; rounds go on until it is met
set setup_target 0.12
set spef_prefix $report_dir/eco_round0
for {set round 0} {$round < 4} {incr round} {
  # Note each cell's master and place, to find what the repairs touch
  set before [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  # Delay spi_sck at its clock mux input while the SPI input misses setup. The
  # hold delay that the test modes put on spi_mosi, whose tester input may
  # change at the scan_clk edge, comes out of the 4 ns functional budget of the
  # same path. A later functional capture edge gives it back, lent by spi_miso,
  # which has about 12 ns of setup slack. The test modes do not see this input.
  set spi_mux [$block findInst u_core.u_spi_clock_mux.u_cell]
  set functional_input [$spi_mux findITerm A0]
  set box [$spi_mux getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set step 0} {$step < 12} {incr step} {
    set input_slack [get_property [find_timing_paths -path_group spi_sck -scenes slow -sort_by_slack] slack]
    set output_slack [get_property [find_timing_paths -to [get_ports spi_miso] -scenes slow] slack]
    puts [format "SPI setup step %d: worst spi_sck slack %.3f ns, spi_miso %.3f ns" $step $input_slack $output_slack]
    if {$input_slack >= 0.3 || $output_slack < 2.0} {
      break
    }
    set cell [expr {$input_slack < -0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $functional_input] -location $location \
      -buffer_name clkdly_spi_func_${round}_$step -net_name clknet_spi_func_${round}_$step
    [$functional_input getNet] setSigType CLOCK
  }

  # Repair slew and load (the margins and cells of repair_electrical), then
  # setup by sizing, then hold at the fast corner. This session times
  # the functional mode alone, where scan_clk is no clock: on run gap the
  # repair put a delay cell on the scan_clk net as a fanout buffer, which
  # delayed the SPI flops in the test modes by 0.55 ns and left hold from
  # spi_mosi at -0.90 ns. With delay cells barred it put a buf_4 there (run
  # gap3), 0.48 ns that took the test modes' clock insertion to 3.55 ns, so
  # the nets into the clock muxes are held out of the repairs. For the same
  # reason setup repair may neither remove buffers nor resize the delay cells
  # that hold the test modes' hold delay.
  global_route -start_incremental

  # A later round that stops in its repairs leaves the database of the round
  # before it, written and extracted, as the ECO's result. On trial exp7 the
  # third round stopped in repair_design on one net's incremental global
  # route (RSZ-0074, a route to 1 of its 2 pins).
  if {[catch {

  # Lift the case analysis on scan_en and test_mode for the electrical
  # repair, as placement does: held constant, their nets are not repaired,
  # and on run close2 the test_mode pad drove 1.36 ns of slew (limit 1.2 ns)
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_electrical
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Size for setup with the last gasp phase, which on run close2 was left out
  # and three rounds ended at -0.04 ns on one CORDIC endpoint
  hold_clock_mux_inputs 1
  set delay_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
  set_dont_touch $delay_cells
  repair_timing -setup -setup_margin [expr {$round == 0 ? 0.1 : 0.2}] -skip_buffering -skip_buffer_removal
  unset_dont_touch $delay_cells

  # Give a weak gate on a path short of the setup target a buffer beside it
  # for its long net. The kit has no stronger nand3 or o21ai to size to, and
  # setup repair does not buffer here. On run r12a two such nets, of 48 and
  # 50 fF behind an o21ai_1 and a nand3_1, took 0.62 and 0.70 ns at 0.67 and
  # 0.77 ns of slew on the CORDIC path that ended at +0.017 ns.
  set buffered 0
  set drivers [dict create]
  foreach path [find_timing_paths -path_group adc_clk -scenes slow -sort_by_slack \
    -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "output" || [dict exists $drivers $name]} {
        continue
      }
      dict set drivers $name 1
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [get_property $pin slew_max] < 0.4} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
      set box [[sta::sta_to_db_inst $cell] getBBox]
      puts [format "Slow net, round %d: %s (%s) at %.0f ps of slew, %d loads, buffered" \
        $round $name [get_property $cell ref_name] [expr {[get_property $pin slew_max] * 1e3}] [llength $loads]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name slowbuf_${round}_$buffered -net_name slownet_${round}_$buffered
      incr buffered
    }
  }

  # Buffer an SRAM input whose slew comes within 0.15 ns of the macro's limit
  # of 0.595 ns, beside the pin. On run r12a sign-off read 0.612 ns at
  # A_DIN[8] of g_iq[6], 0.15 ns more than at its o21ai_1 driver 80 um away,
  # where repair had seen the net within its margin.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $iterm]
      if {[get_property $pin slew_max] < 0.445} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      puts [format "Slow SRAM input, round %d: %s at %.0f ps of slew, buffered" \
        $round [get_full_name $pin] [expr {[get_property $pin slew_max] * 1e3}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slowbuf_${round}_$buffered -net_name slownet_${round}_$buffered
      incr buffered
    }
  }
  puts "Slow nets buffered, round $round: $buffered"

  # Give register clock pins over 150 ps of slew at the slow corner a buffer
  # beside them, one for the pins of a net within 200 um of each other. The
  # tree builder hangs sinks far from every cluster, such as output registers
  # next to their pads, straight on an H-tree branch: on run f3r four output
  # registers of das_demod_f3 sat 1,000 to 1,400 um from their driver at
  # 220 ps (slow) and 199 ps (typical), over sign-off's 150 ps. Release 1.2's
  # worst is 137 ps, so there the step adds nothing.
  set clock_slew_limit 0.15
  set slow_clock_pins [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow_clock_pins [[$iterm getNet] getName] $iterm
    }
  }
  set clock_buffers 0
  dict for {net_name iterms} $slow_clock_pins {
    set groups {}
    foreach iterm $iterms {
      lassign [iterm_centre $iterm] x y
      set joined -1
      for {set index 0} {$index < [llength $groups] && $joined < 0} {incr index} {
        foreach member [lindex $groups $index] {
          lassign [iterm_centre $member] member_x member_y
          if {abs($x - $member_x) + abs($y - $member_y) < 200 * $dbu} {
            set joined $index
            break
          }
        }
      }
      if {$joined < 0} {
        lappend groups [list $iterm]
      } else {
        lset groups $joined [concat [lindex $groups $joined] [list $iterm]]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / double([llength $group]) / $dbu}]
      set y [expr {$sum_y / double([llength $group]) / $dbu}]
      puts [format "Slow clock pins, round %d: %d on %s, worst %.0f ps, buffer at %.1f %.1f um" $round \
        [llength $group] $net_name [expr {1e3 * [tcl::mathfunc::max {*}[lmap iterm $group {get_property [sta_pin $iterm] slew_max}]]}] $x $y]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {sta_pin $iterm}] -location [list $x $y] \
        -buffer_name clkslew_${round}_$clock_buffers -net_name clknet_slew_${round}_$clock_buffers
      [[lindex $group 0] getNet] setSigType CLOCK
      incr clock_buffers
    }
  }
  puts "Slow clock pins buffered, round $round: $clock_buffers"

  # Clock a flop that sizing left short of setup later, by a buffer at its
  # clock pin, where the paths that it launches have 0.3 ns to give and its
  # clock insertion stays 0.15 ns inside the limit. On run close2 sizing
  # stopped at -0.04 ns on one CORDIC flop, clocked 0.3 ns before the flop
  # that launches its path, with the next endpoint at +0.06 ns. Short means
  # under 0.2 ns after sizing: on trial exp7 the rerouted nets of the resized
  # cells took 0.14 and 0.15 ns from the sized endpoint in two rounds (+0.100
  # to -0.042 ns, +0.151 to -0.001 ns).
  set skewed 0
  set clock_limit 3.2
  set short {}
  foreach path [find_timing_paths -path_group adc_clk -scenes slow -sort_by_slack \
    -group_path_count 8 -endpoint_path_count 1 -slack_max 0.2] {
    lappend short [list [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] \
      [get_property $path slack]]
  }
  foreach endpoint $short {
    lassign $endpoint inst slack
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_pin [sta_pin [$inst findITerm CLK]]
    set launched [find_timing_paths -from $clock_pin -scenes slow -sort_by_slack]
    set launch_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 10.0}]
    set insertion [get_property $clock_pin arrival_max_rise]
    puts [format "Clock skew, round %d: %s at %.3f ns of setup slack, %.3f ns of launch slack, clock at %.3f ns" \
      $round [$inst getName] $slack $launch_slack $insertion]
    if {$launch_slack < 0.3 || $insertion > $clock_limit - 0.15 - 0.15} {
      continue
    }
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location $location \
      -buffer_name clkskew_${round}_$skewed -net_name clknet_skew_${round}_$skewed
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr skewed
  }
  repair_timing -hold -hold_margin 0.05
  hold_clock_mux_inputs 0

  } message]} {
    if {$round == 0} {
      error "ECO round 0 stopped in repair: $message"
    }
    puts "ECO round $round stopped in repair: $message"
    puts "ECO: the database of round [expr {$round - 1}] stands, with its extraction [file tail $spef_prefix]"
    set stopped_round $round
    break
  }
  stage_done "repair, round $round" $start

  # Legalize the new and resized cells around the others, which stay put,
  # and cover the new cells with spare groups
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  top_up_spares $spare_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net on a new, resized or moved cell
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }

  set split [exec python3 $project_dir/flow/split_nets.py ${spef_prefix}_slow.spef 2>@ stderr]
  puts "ECO round $round: [llength $split] nets with a split extraction: [lrange $split 0 9]"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: $changed cells new, resized or moved, [dict size $nets] nets to route again"
  global_route -end_incremental
  stage_done "global route, round $round" $start

  # Route the touched nets, then repair antennas as the detailed route stage does
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  set route_args [list -output_drc $report_dir/eco_drc.rpt -verbose 1]
  route_with_antenna_rounds $route_args 2
  stage_done "detailed route, round $round" $start

  write_db $stage_dir/11_eco.odb
  set spef_prefix $report_dir/eco_round[expr {$round + 1}]
  read_routed_parasitics $stage_dir/11_eco.odb $spef_prefix
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO round %d: worst setup %.3f ns, worst hold %.3f ns on the rerouted database" $round $setup $hold]
  if {$setup >= $setup_target && $hold >= 0} {
    break
  }
}

# Report in a session of its own, on the last extraction
puts "After the ECO"
set ::env(REPORT_DB) $stage_dir/11_eco.odb
set ::env(REPORT_SPEF) $spef_prefix
exec openroad -no_init -exit $project_dir/flow/routed_report.tcl >@ stdout 2>@ stderr
set split [exec python3 $project_dir/flow/split_nets.py ${spef_prefix}_slow.spef 2>@ stderr]
puts "After the ECO: [llength $split] nets with a split extraction [lrange $split 0 9]"

# Write the paths of a split net again in reverse order, in a session of its
# own on the written database, which a stopped round leaves behind in this one
exec openroad -no_init -exit $project_dir/flow/11_reorder.tcl >@ stdout 2>@ stderr
if {[info exists stopped_round]} {
  puts "ECO: round $stopped_round stopped; the result is round [expr {$stopped_round - 1}]'s"
}
stage_done "ECO" $start
