# Clock tree

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/clock_tree.tcl
set start [clock seconds]
load_stage $stage_dir/6_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the out_clk pad and the SRAM clock pins off the root net; both are
# hung on the finished tree at chosen points below
set core_mux [$block findInst u_core.u_core_clock_mux.u_cell]
set root_net [[$core_mux findITerm X] getNet]
set out_clk_pad [[$block findInst u_pad_out_clk] findITerm c2p]
$out_clk_pad disconnect
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    [$inst findITerm A_CLK] disconnect
    lappend macros $inst
  }
}
puts "Root net [$root_net getName]: [net_loads $root_net] loads after taking off the out_clk pad and [llength $macros] SRAMs"

# Build the tree under IHP's fanout limit of 8: two levels of clusters of 8
# within 60 um, and sg13g2_buf_16 every 500 um on the H-tree. The clusters
# are driven by sg13g2_buf_8. With sg13g2_buf_16 there too (releases 1.0
# and 1.1), the 1,005 cluster buffers drew 20 mW of the 31 mW of the clock
# network at the workload.
set_propagated_clock [all_clocks]
clock_tree_synthesis \
  -buf_list {sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -sink_clustering_levels 2 \
  -distance_between_buffers 500 \
  -balance_levels \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
stage_done "clock_tree_synthesis" $start

# A point at a distance along the L-shaped path from a pad to a mux, leaving
# the pad's side first
proc trunk_point {x0 y0 x1 y1 along vertical_first} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 > $x0 ? 1 : -1}]
  set sy [expr {$y1 > $y0 ? 1 : -1}]
  if {$vertical_first} {
    if {$along <= $dy} {
      return [list $x0 [expr {$y0 + $sy * $along}]]
    }
    return [list [expr {$x0 + $sx * min($along - $dy, $dx)}] $y1]
  }
  if {$along <= $dx} {
    return [list [expr {$x0 + $sx * $along}] $y0]
  }
  return [list $x1 [expr {$y0 + $sy * min($along - $dx, $dy)}]]
}

# Whether a point lies outside the core or on a macro or its halo
proc blocked_point {x y} {
  global macros macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 1
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# Buffer a trunk from a clock pad to a mux input: a buffer beside the pad,
# then one at every spacing, none within half a spacing of the mux. Any buffers
# already on the way are removed first. On trial exp7 the mux landed 1,617 um
# from the adc_clk pad, and a fifth buf_16 at 1,600 um, 17 um from the mux,
# added a stage: adc_clk's clock insertion rose from 3.35 ns (close2, 1,589 um,
# four buffers) to 3.58 ns (limit 3.5 ns).
proc buffer_trunk {mux_iterm pad_iterm spacing name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$mux_iterm getNet]
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {$inst eq [$pad_iterm getInst]} {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    puts "Trunk: removing [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
  lassign [iterm_centre $pad_iterm] x0 y0
  lassign [iterm_centre $mux_iterm] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / ($spacing * $dbu)) + 1}]
  set core [$block getCoreArea]
  set vertical_first [expr {$y0 > [$core yMax] || $y0 < [$core yMin]}]
  $mux_iterm disconnect
  set previous -1
  set placed 0
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index == 0 ? 10 * $dbu : $index * $spacing * $dbu}]

    # Slide a buffer along the path into the core and out of any macro's
    # keep-out, and drop it where it would land within 50 um of the one before
    set point [trunk_point $x0 $y0 $x1 $y1 $along $vertical_first]
    while {[blocked_point {*}$point] && $along < $length} {
      set along [expr {$along + 5 * $dbu}]
      set point [trunk_point $x0 $y0 $x1 $y1 $along $vertical_first]
    }
    if {$previous >= 0 && ($along - $previous < 50 * $dbu || $length - $along < $spacing * $dbu / 2)} {
      continue
    }
    set previous $along
    set next [odb::dbNet_create $block clknet_${name}_trunk_$index]
    add_clock_buffer clkbuf_${name}_trunk_$index $master $net $next {*}$point
    set net $next
    incr placed
  }
  $mux_iterm connect $net
  puts [format "Trunk %s: %d buffers over %.0f um from the pad to the mux" $name $placed [expr {$length / double($dbu)}]]
}

# Give adc_clk its trunk, which the tree builder moved to the tree's root.
# A buf_16 every 700 um gives two stages over the 1,617 um: each stage is
# mostly the buffer's own delay (0.12 ns with 400 um on release 1.1), so
# fewer, longer stages are faster.
buffer_trunk [$core_mux findITerm A0] [[$block findInst u_pad_adc_clk] findITerm p2c] 700 adc_clk sg13g2_buf_16

# Drive the core mux from the scan_clk pad directly, and take the SPI mux's
# branch off through small buffers. The scan_clk pad sits east of the north
# row of history macros: over the row (runs up to close2) the pad drove
# 0.39 pF at 1.07 ns of slew, since no buffer could stand within 420 um of it,
# and the test modes' clock insertion came to 3.63 ns (limit 3.5 ns); with
# the pad east of the row, trial exp7 gave 3.32 ns at detailed route. On
# run close2 a buf_16 trunk to each mux, with the pad over the row, gave
# 3.75 ns. The SPI branch is delayed further in the test modes' repair, so
# its buffers only keep its wire off the pad.
set scan_clk_pad [[$block findInst u_pad_scan_clk] findITerm p2c]
set spi_mux [$block findInst u_core.u_spi_clock_mux.u_cell]
buffer_trunk [$spi_mux findITerm A1] $scan_clk_pad 400 scan_clk_spi sg13g2_buf_4

# Leave the core clock mux one load, the register tree's root buffer beside
# it. The tree builder hangs the clock gates' tree on the mux too, with its
# root 430 um away, and the mux2_2 then took 0.46 ns at a 0.41 ns slew, and
# the root buffer 0.25 ns more (slow corner, release 1.1's layout).
set mux_output [$core_mux findITerm X]
set mux_net [$mux_output getNet]
lassign [iterm_centre $mux_output] mux_x mux_y
set nearest ""
set nearest_distance 1e12
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [iterm_centre $iterm] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest $iterm
  }
}
set root_buffer [$nearest getInst]
if {![string match sg13g2_buf_* [[$root_buffer getMaster] getName]]} {
  puts "Error: the core clock mux's nearest load [$root_buffer getName] is no buffer"
  exit 1
}
set root_output [[$root_buffer findITerm X] getNet]
foreach iterm [$mux_net getITerms] {
  if {$iterm ne $mux_output && $iterm ne $nearest} {
    $iterm disconnect
    $iterm connect $root_output
  }
}
puts [format "Core mux output: only %s, %.1f um away; %d loads behind it" [$root_buffer getName] \
  [expr {$nearest_distance / double($dbu)}] [net_loads $root_output]]

# Walk up the tree from a register's clock pin by a number of buffer levels
proc tree_net_above {clock_iterm levels} {
  set net [$clock_iterm getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

# Hang each SRAM, through a buffer of its own, on the tree net three
# buffers up from its nearest capture register. The macro then clocks about
# 0.3 ns ahead of its registers, which the read path (7.7 ns from the clock
# at the slow corner) uses and the address and write data inputs, with 2 ns
# or more to spare, give up.
set sram_levels 3
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  lassign [iterm_centre $clock_pin] pin_x pin_y
  regsub {\.u_macro$} [string map {\\ ""} [$macro getName]] {} sram
  set best ""
  set best_distance 1e12
  foreach capture [get_cells -quiet "$sram.dout*"] {
    set iterm [[sta::sta_to_db_inst $capture] findITerm CLK]
    lassign [inst_centre [[net_driver [$iterm getNet]] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  set tap [tree_net_above $best $sram_levels]
  if {[net_loads $tap] >= 8} {
    set tap [tree_net_above $best [expr {$sram_levels + 1}]]
  }
  set name [string map {. _ [ "" ] ""} $sram]
  set buffer [add_clock_buffer clkbuf_${name}_macro sg13g2_buf_8 $tap \
    [odb::dbNet_create $block clknet_${name}_macro] $pin_x $pin_y]
  $clock_pin connect [[$buffer findITerm X] getNet]
  puts [format "SRAM %s: clocked from %s (%d loads), buffer at %.1f %.1f um" $sram [$tap getName] \
    [net_loads $tap] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}

# Drive the out_clk pad from one level above the leaf of the framer's output
# registers, through a buffer beside that leaf. The data then leave the
# registers a leaf delay and a clock-to-output later than out_clk, and the
# output step balances the rest.
set output_registers [get_cells {u_core.u_framer.out_data* u_core.u_framer.out_valid* u_core.u_framer.out_frame*}]
set sum_x 0
set sum_y 0
foreach register $output_registers {
  lassign [inst_centre [sta::sta_to_db_inst $register]] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $output_registers]}]
set centre_y [expr {$sum_y / [llength $output_registers]}]
set best ""
set best_distance 1e12
foreach register $output_registers {
  set iterm [[sta::sta_to_db_inst $register] findITerm CLK]
  lassign [inst_centre [[net_driver [$iterm getNet]] getInst]] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $iterm
  }
}
set leaf_buffer [[net_driver [$best getNet]] getInst]
set tap [tree_net_above $best 1]
if {[net_loads $tap] >= 8} {
  set tap [tree_net_above $best 2]
}
lassign [inst_centre $leaf_buffer] x y
set out_clk_net [odb::dbNet_create $block clknet_out_clk]
add_clock_buffer clkbuf_out_clk sg13g2_buf_8 $tap $out_clk_net $x $y
$out_clk_pad connect $out_clk_net
puts [format "out_clk: from %s (%d loads) beside leaf %s at %.1f %.1f um, registers' centre %.1f %.1f um" \
  [$tap getName] [net_loads $tap] [$leaf_buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Split every clock net with more than 8 loads, as the roots of the small
# gated trees come out of the tree builder with up to 16: the loads are
# sorted by position and each group of 8 gets a copy of the driver
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_loads $net] <= 8} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      puts "Clock net [$net getName] has [net_loads $net] loads behind $master; left as it is"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_centre $iterm] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lsort -integer -index 1 [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set name split_${split}_$group
      set output [odb::dbNet_create $block $name]
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
      add_clock_buffer clkbuf_$name $master $net $output \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    }
    incr split
  }
  puts "Clock nets split for fanout: $split"
}
split_wide_clock_nets

# Delay each branch whose registers' mean latency is more than 60 ps ahead
# of the target by a buffer at its clock input, round by round
proc delay_early_branches {branches target label} {
  global dbu
  set delays [dict create]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set added 0
    set worst 0.0
    foreach branch $branches {
      lassign $branch inst pin sinks
      set early [expr {$target - [mean_latency $sinks]}]
      set worst [expr {max($worst, $early)}]
      if {$early <= 0.06} {
        continue
      }
      lassign [inst_centre $inst] x y
      set name [string map {. _ [ "" ] ""} [string map {\\ ""} [$inst getName]]]
      dict incr delays $name
      if {$pin eq ""} {
        set load_pins [lmap sink $sinks {sta_pin $sink}]
      } else {
        set load_pins [sta_pin [$inst findITerm $pin]]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkdly_${name}_[dict get $delays $name] -net_name clknet_dly_${name}
      incr added
    }
    puts [format "%s balance round %d: target %.3f ns, earliest branch %.3f ns ahead, %d buffers added" \
      $label $round $target $worst $added]
    if {$added == 0} {
      break
    }
  }
}

# Clock each late gate from higher up the register tree. The tree builder
# puts the clock gates on a tree of their own whose ends arrive about as
# late as the registers' leaf buffers, and a gate with its own branch of
# buffers below then adds 0.7 ns, so gated registers were the latest sinks.
# The gate's new tap is the first net up from the nearest free register
# whose arrival, plus a buffer beside the tap's driver, lets the gate's
# registers arrive 0.1 ns ahead of the latest free register. Taps higher
# up load the H-tree's upper nets, which delays every register below them. Buffers of the gates' tree left without
# loads are removed.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc retap_late_gates {free_sinks target} {
  puts [format "Gate target: %.3f ns at the gated registers" $target]
  global block dbu
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    estimate_parasitics -placement
    set clock_pin [$inst findITerm CLK]
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set arrival [get_property [sta_pin $clock_pin] arrival_max_rise]
    set wanted [expr {$target - ([mean_late $sinks] - $arrival)}]
    if {$arrival - $wanted < 0.1} {
      continue
    }

    # Nearest free register
    lassign [inst_centre $inst] gate_x gate_y
    set nearest ""
    set nearest_distance 1e12
    foreach sink $free_sinks {
      lassign [iterm_centre $sink] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $sink
      }
    }

    # Walk up to a net that is early enough and has room for one more load
    set tap ""
    set net [$nearest getNet]
    for {set level 0} {$level < 16} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set tap_arrival [get_property [sta_pin $driver] arrival_max_rise]
      if {[net_loads $net] < 8} {
        set tap $net
        if {$tap_arrival + 0.2 <= $wanted} {
          break
        }
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$tap eq ""} {
      puts "Gate [$inst getName]: no tap found, left on its tree"
      continue
    }
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    remove_dead_buffers $old_net
    lassign [inst_centre [[net_driver $tap] getInst]] x y
    set name [string map {. _ [ "" ] ""} [string map {\\ ""} [$inst getName]]]
    set output [odb::dbNet_create $block clknet_gate_$name]
    add_clock_buffer clkbuf_gate_$name sg13g2_buf_8 $tap $output $x $y
    $clock_pin connect $output
    incr moved
    puts [format "Gate %s: clock %.3f ns, wanted %.3f ns, tapped from %s at %.3f ns" \
      [$inst getName] $arrival $wanted [$tap getName] $tap_arrival]
  }
  puts "Gates moved to the register tree: $moved"
}

set free_sinks {}
foreach iterm [tree_sinks $root_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] ne "BLOCK" && [$master getName] ne "sg13g2_slgcp_1"} {
    lappend free_sinks $iterm
  }
}
estimate_parasitics -placement
set latest_free 0.0
foreach sink $free_sinks {
  set latest_free [expr {max($latest_free, [get_property [sta_pin $sink] arrival_max_rise])}]
}
retap_late_gates $free_sinks [expr {$latest_free - 0.1}]

# Gates and their registers
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list $inst CLK [tree_sinks [[$inst findITerm GCLK] getNet]]]
  }
}

# Free registers, and every leaf buffer with the registers it drives
set free_sinks {}
set leaves [dict create]
foreach iterm [tree_sinks $root_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[$master getName] ne "sg13g2_slgcp_1"} {
    lappend free_sinks $iterm
  }
}
foreach gate $gates {
  lappend register_pins {*}[lindex $gate 2]
}
lappend register_pins {*}$free_sinks
foreach iterm $register_pins {
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    dict lappend leaves [$driver getInst] $iterm
  }
}
# A buffer that drives tree buffers besides its registers is delayed at
# its registers only. Delayed at its input, it took its whole branch along:
# on release 1.1 three delay buffers ahead of clkbuf_6_58__f made the
# registers below its other branches the tree's latest sinks.
set leaf_branches {}
set mixed 0
dict for {inst sinks} $leaves {
  set output [[$inst findITerm X] getNet]
  if {[net_loads $output] > [llength $sinks]} {
    lappend leaf_branches [list $inst "" $sinks]
    incr mixed
  } else {
    lappend leaf_branches [list $inst A $sinks]
  }
}
puts "Leaf branches: [llength $leaf_branches], of which $mixed also drive tree buffers"

# Balance the gated branches, then the leaves, against the free registers'
# mean latency plus 50 ps, which leaves the latest registers where they are
estimate_parasitics -placement
set target [expr {[mean_latency $free_sinks] + 0.05}]
delay_early_branches $gates $target Gate
delay_early_branches $leaf_branches $target Leaf

# Legalize the tree buffers and the moved mux
detailed_placement
check_placement -verbose
stage_done "detailed placement" $start

# Tree figures at the slow corner
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_latency -clocks {adc_clk spi_sck}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area

write_db $stage_dir/8_cts.odb
stage_done cts $start
