# Release 1.1 patch on release 1.0's spare cells

source [file join [file dirname [info script]] .. flow load.tcl]
source $project_dir/flow/clock_tree.tcl
set start [clock seconds]
set start_db $build_dir/base/final.odb
load_stage $start_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}
proc register_net {register pin} {
  global registers
  if {![dict exists $registers $register]} {
    error "register $register is not in the start database"
  }
  return [[[dict get $registers $register] findITerm $pin] getNet]
}

# Compare the changed registers with those that this patch makes. The
# comparison of release 1.0's and 1.1's synthesized netlists writes them.
set patched_registers [list "new u_core.u_spi_regs.faded_flag" "changed u_core.u_spi_regs.read_word\[4\]"]
set changed_file $report_dir/changed_registers.txt
set changed_lines {}
foreach line [split [string trim [exec cat $changed_file]] \n] {
  if {![string match "#*" $line]} {
    lappend changed_lines $line
  }
}
if {[lsort $changed_lines] ne [lsort $patched_registers]} {
  error "the netlists differ in {$changed_lines}, the patch makes {$patched_registers}"
}
puts "Changed registers: [join $changed_lines {, }]"

# Evaluate a net from register outputs with the cells' Liberty functions
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "net $name has no driver and is not an input of its cone"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set port [lindex [get_lib_pins $master/[[$driver getMTerm] getName]] 0]
  if {$port eq "" || [$port function] eq ""} {
    error "net $name is driven by $master, whose output has no function"
  }
  set expression [$port function]
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
    }
  }
  set expression [string map {* & + |} $expression]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $inputs \1]} expression
  return [expr [subst $expression]]
}

# Check a net of release 1.0 against its function over every input value
proc check_function {net_name inputs function} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "net $net_name is not in the start database"
  }
  set count [llength $inputs]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values [dict create]
    set index 0
    foreach {variable input_net} $inputs {
      set value [expr {($code >> $index) & 1}]
      set $variable $value
      dict set values [$input_net getName] $value
      incr index
    }
    if {[net_value $net $values] != [expr $function]} {
      error "net $net_name is not $function at input code $code"
    }
  }
}

# Take the decodes that release 1.0 already makes for bit 0 of STATUS
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address a$bit [register_net "u_core.u_spi_regs.u_frame.hold_addr\[$bit\]" Q]
}
set write_sync [register_net u_core.u_spi_regs.u_write_sync.stage2 Q]
set write_seen [register_net u_core.u_spi_regs.write_seen Q]
set read_sync [register_net u_core.u_spi_regs.u_read_sync.stage2 Q]
set read_seen [register_net u_core.u_spi_regs.read_seen Q]
set existing [dict create \
  write_event_n {_037902_ {write_sync $write_sync write_seen $write_seen} {!($write_sync ^ $write_seen)}} \
  status_n {_043261_ $address {!(!$a6 && !$a5 && !$a4 && !$a3 && !$a2 && $a1 && !$a0)}} \
  read_event_n {_042118_ {read_sync $read_sync read_seen $read_seen} {!($read_sync ^ $read_seen)}}]
set signals [dict create]
dict for {signal entry} $existing {
  lassign $entry net_name inputs function
  check_function $net_name [subst $inputs] $function
  dict set signals $signal [$block findNet $net_name]
  puts "Release 1.0 decode $signal: net $net_name, $function"
}

# Registers that the patch reads. Synthesis merged rec_quality[7], the
# record's fade flag, with bit 56 of the unwrap's history word.
dict set signals rec_valid [register_net u_core.u_unwrap.rec_valid Q]
dict set signals record_fade [register_net "u_core.u_unwrap.write_word\[56\]" Q]
dict set signals hold_data_4 [register_net "u_core.u_spi_regs.u_frame.hold_data\[4\]" Q]
set read_word [dict get $registers "u_core.u_spi_regs.read_word\[4\]"]
dict set signals read_word_next [[$read_word findITerm D] getNet]
dict set signals core_reset_n [[$read_word findITerm RESET_B] getNet]

# The patch: faded_flag takes set | (faded_flag & !clear), where set is a
# faded record and clear a write of 1 to bit 4 of STATUS, and read_word[4]
# takes faded_flag when STATUS is read. Rows: cell, spare type, inputs by
# pin, output net.
set patch {
  status_write nor2 {A write_event_n B status_n} status_write
  clear_n nand2 {A status_write B hold_data_4} clear_n
  set_n nand2 {A rec_valid B record_fade} set_n
  read_select mux2 {A0 read_word_next A1 high S read_faded} read_word_d
  read_faded nor2 {A read_event_n B status_faded_n} read_faded
  status_faded_n inv {A status_faded} status_faded_n
  status_faded nor2 {A status_n B faded_n} status_faded
  faded_n inv {A faded} faded_n
  keep_n nand2 {A faded B clear_n} keep_n
  flag flop {D next CLK clock RESET_B core_reset_n} faded
  next nand2 {A set_n B keep_n} next
}
set pins {nand2 {Y} nor2 {Y} inv {Y} mux2 {X} flop {Q}}

# Free spare cells by type: every signal input still on its group's tie net
proc spare_inputs_tied {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list spare_${group}_lo spare_${group}_hi]} {
        return 0
      }
    }
  }
  return 1
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(nand2|nor2|inv|mux2|flop)(_[0-9])?$} [$inst getName] -> group type]} {
    if {[spare_inputs_tied $inst $group]} {
      dict lappend free $type $inst
    }
  }
}

# Place each patch cell on the free spare of its type nearest to the cells
# that it joins, existing ones first; a row whose neighbours are all new
# waits for them. The clock and reset trees are left out of the centre. A
# group that the patch has not used yet counts 150 um farther, so that the
# patch takes few groups and the others stay whole for the next change.
set nets_of [dict create]
foreach {cell type inputs output} $patch {
  dict for {pin signal} $inputs {
    dict lappend nets_of $signal $cell
  }
  dict lappend nets_of $output $cell
}
proc signal_points {signal} {
  global signals
  set points {}
  if {[dict exists $signals $signal] && $signal ni {clock core_reset_n}} {
    foreach iterm [[dict get $signals $signal] getITerms] {
      lappend points [inst_centre [$iterm getInst]]
    }
  }
  return $points
}
set assigned [dict create]
set opened [dict create]
set group_cost [expr {150 * $dbu}]
set waiting $patch
while {[llength $waiting]} {
  set next_waiting {}
  foreach {cell type inputs output} $waiting {
    set points {}
    foreach signal [concat [dict values $inputs] [list $output]] {
      set points [concat $points [signal_points $signal]]
      foreach other [dict get $nets_of $signal] {
        if {[dict exists $assigned $other]} {
          lappend points [inst_centre [dict get $assigned $other]]
        }
      }
    }
    if {![llength $points]} {
      lappend next_waiting $cell $type $inputs $output
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / double([llength $points])}]
      set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    set best ""
    foreach inst [dict get $free $type] {
      lassign [inst_centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      regexp {^spare_([0-9]+)_} [$inst getName] -> group
      set cost [expr {$distance + ([dict exists $opened $group] ? 0 : $group_cost)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
        set best_distance $distance
        set best_group $group
      }
    }
    if {$best eq ""} {
      error "no free spare $type for $cell"
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
    dict set assigned $cell $best
    dict set opened $best_group 1
    puts [format "Patch cell %-15s %-6s on %-16s %.0f um from its neighbours' centre (%.0f, %.0f)" \
      $cell $type [$best getName] [expr {$best_distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  if {[llength $next_waiting] == [llength $waiting]} {
    error "patch cells without a placed neighbour: $next_waiting"
  }
  set waiting $next_waiting
}

# Repeat set_n with an inverter pair halfway where its wire is long: a
# nand2_1 at the slow corner drives about 400 um of Metal3 or Metal4 inside
# the 2.5 ns slew limit
set repeat_length 400
lassign [inst_centre [dict get $assigned set_n]] x0 y0
lassign [inst_centre [dict get $assigned next]] x1 y1
set set_length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
puts [format "set_n runs %.0f um from %s to %s" $set_length [[dict get $assigned set_n] getName] [[dict get $assigned next] getName]]
if {$set_length > $repeat_length} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set best ""
  foreach inst [dict get $free inv] {
    if {![regexp {^spare_([0-9]+)_inv_0$} [$inst getName] -> group]} {
      continue
    }
    set partner [$block findInst spare_${group}_inv_1]
    if {[lsearch -exact [dict get $free inv] $partner] < 0} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_partner $partner
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free inverter pair for set_n"
  }
  dict set assigned set_repeat $best
  dict set assigned set_repeat_n $best_partner
  lappend patch set_repeat inv {A set_n} set_far set_repeat_n inv {A set_far} set_n_far
  set patch [string map {{A set_n B keep_n} {A set_n_far B keep_n}} $patch]
  puts [format "Inverter pair %s and %s halfway along set_n" [$best getName] [$best_partner getName]]
}

# Choose the flag's clock: the core tree leaf nearest to it with room under
# the fanout limit of 8, away from the path to release 1.0's latest sink
set latest_sink [dict get $registers "u_core.u_channelizer.freq\[1\].u_cic_i.integrator4\[2\]"]
set latest_path {}
set net [[$latest_sink findITerm CLK] getNet]
while {$net ne "NULL"} {
  lappend latest_path [$net getName]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set leaf_net [[$read_word findITerm CLK] getNet]
set flag_inst [dict get $assigned flag]
lassign [inst_centre $flag_inst] fx fy
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $latest_path || ![string match "*core_out_clk_regs" [$net getName]]} {
    continue
  }
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
      }
    }
  }
  if {!$leaf || $loads == 0 || $loads >= 8} {
    continue
  }
  lassign [iterm_centre [net_driver $net]] cx cy
  set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no core tree leaf with room for the flag's clock"
}
dict set signals clock $best
puts [format "Flag clock: leaf net %s, %.0f um from the flag, not on the %d nets to %s" \
  [$best getName] [expr {$best_distance / $dbu}] [llength $latest_path] [$latest_sink getName]]

# Record the patch
set out [open $report_dir/patch_cells.txt w]
foreach {cell type inputs output} $patch {
  set inst [dict get $assigned $cell]
  lassign [inst_centre $inst] x y
  puts $out [format "%s %s %s %.1f %.1f" $cell $type [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $out

# PATCH_PLAN_ONLY=1 stops here, with the cells and clock chosen
if {[info exists ::env(PATCH_PLAN_ONLY)]} {
  exit 0
}

# Route afresh every net whose pins change
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
global_route -start_incremental
set touched [dict create]

# Nets of the buffer tree that carries a net's signal
proc buffer_tree {net} {
  set root $net
  while {1} {
    set driver [net_driver $root]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set todo [list $root]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend todo [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Tap an existing signal on the net of its buffer tree nearest to the cell,
# within the fanout limit of 8. On the first patched database the core
# reset and read_event_n each took a ninth load where they were first found.
set added_loads [dict create]
proc tap_net {signal inst} {
  global signals added_loads dbu
  set found [dict get $signals $signal]
  if {$signal in {clock read_word_next}} {
    return $found
  }
  lassign [inst_centre $inst] x y
  set best ""
  foreach net [buffer_tree $found] {
    set loads [expr {[net_loads $net] + ([dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0)}]
    set driver [net_driver $net]
    if {$loads >= 8 || $driver eq "NULL"} {
      continue
    }
    lassign [iterm_centre $driver] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of $signal's buffer tree has room for another load"
  }
  dict incr added_loads [$best getName]
  if {$best ne $found} {
    puts [format "Tap %s on %s, %.0f um from %s" $signal [$best getName] [expr {$best_distance / $dbu}] [$inst getName]]
  }
  return $best
}

# Cut each used input from its tie and join it to its signal; unused inputs stay tied
proc patch_net {signal} {
  global signals block
  if {![dict exists $signals $signal]} {
    set net [odb::dbNet_create $block eco_$signal]
    $net setSigType SIGNAL
    dict set signals $signal $net
  }
  return [dict get $signals $signal]
}
set existing_signals [dict keys $signals]
foreach {cell type inputs output} $patch {
  set inst [dict get $assigned $cell]
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  dict for {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    if {$signal eq "high"} {
      set net [$block findNet spare_${group}_hi]
    } elseif {$signal in $existing_signals} {
      set net [tap_net $signal $inst]
    } else {
      set net [patch_net $signal]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  set iterm [$inst findITerm [dict get $pins $type]]
  set net [patch_net $output]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Hand read_word[4]'s input to the read select
set iterm [$read_word findITerm D]
$iterm disconnect
$iterm connect [dict get $signals read_word_d]
dict set touched [dict get $signals read_word_next] [dict get $signals read_word_next]
[dict get $signals clock] setSigType CLOCK

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Patch: [dict size $assigned] spare cells used, [dict size $touched] nets to route"
global_route -end_incremental
stage_done "global route" $start

# Route the patch. Antennas are mended by a jump to a higher layer, never
# by a diode, since a diode would be a new cell.
set route_args [list -output_drc $report_dir/patch_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets break the antenna rules"
  if {$violations == 0} {
    break
  }
  repair_antennas -jumper_only
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/patch_antennas.rpt
stage_done "detailed route" $start

write_db $stage_dir/patched.odb
stage_done "patch" $start
