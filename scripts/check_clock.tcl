# Clock insertion delay check

source [file join [file dirname [info script]] .. flow load.tcl]
source $project_dir/flow/corners.tcl
set_thread_count 1
if {[info exists ::env(CHECK_DB)]} {
  set db_file [file normalize $::env(CHECK_DB)]
} else {
  set db_file $stage_dir/final.odb
}
if {[info exists ::env(CHECK_WORK)]} {
  set work_dir [file normalize $::env(CHECK_WORK)]
} else {
  set work_dir $project_dir/build/final_checks/$flow_variant/clock
}
# Release 1.2 keeps 0.3 ns inside the specification's 3.5 ns
set insertion_limit 3.2
set modes {func shift capture}
set corners {slow typ fast}

# Arrival of one transition at a pin from any of the given clock sources,
# less the source's own arrival
proc insertion_delay {pin transition sources} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set start [$path start_path]
    if {[get_full_name [$start pin]] ni $sources} {
      continue
    }
    set delay [expr {([$path arrival] - [$start arrival]) * 1e9}]
    if {$latest eq "" || $delay > $latest} {
      set latest $delay
    }
  }
  $paths finish
  return $latest
}

# Latest insertion delay of each clock at every register and SRAM clock pin,
# then the worst slew in the tree, at one mode and corner
proc check_scene {mode corner spef spef_given} {
  global db_file project_dir insertion_limit
  load_corners $db_file $corner $project_dir/constraints/$mode.sdc
  read_spef $spef
  set problems {}

  # Time the design, keeping the full latency report in the log
  set clocks [all_clocks]
  foreach clock $clocks {
    report_clock_latency -clocks $clock
  }

  # Judge the rising edge at every sink, since every flip-flop of the kit and
  # the SRAM macros clock on it. The delay runs from the clock's port, so a
  # source latency in the constraints does not count.
  foreach clock $clocks {
    set name [get_name $clock]
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    set sinks [get_pins -quiet [all_registers -clock $clock -clock_pins]]
    if {[llength $sinks] == 0} {
      puts "Clock $mode $corner $name: no register or SRAM clock pins"
      continue
    }
    set earliest 1e9
    set latest -1e9
    set latest_fall -1e9
    set odd_sinks 0
    set lost_sinks 0
    foreach pin $sinks {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match sg13g2_*df* $master] && ![string match RM_IHPSG13_* $master]} {
        incr odd_sinks
        continue
      }
      set delay [insertion_delay $pin rise $sources]
      if {$delay eq ""} {
        incr lost_sinks
        continue
      }
      set earliest [expr {min($earliest, $delay)}]
      if {$delay > $latest} {
        set latest $delay
        set latest_pin [get_full_name $pin]
      }
      set fall [insertion_delay $pin fall $sources]
      if {$fall ne ""} {
        set latest_fall [expr {max($latest_fall, $fall)}]
      }
    }
    if {$latest < 0} {
      puts "Clock $mode $corner $name: [llength $sinks] sinks, no arrival from [join $sources]"
      lappend problems "$name reaches none of its sinks"
      continue
    }
    puts [format "Clock %s %s %s: %d sinks, late insertion delay %.3f to %.3f ns from the pad, latest at %s (limit %.2f ns)" \
      $mode $corner $name [llength $sinks] $earliest $latest $latest_pin $insertion_limit]
    if {$latest_fall >= 0} {
      puts [format "Clock %s %s %s: falling edge up to %.3f ns, not judged since no sink acts on it" \
        $mode $corner $name $latest_fall]
    }
    if {$latest > $insertion_limit} {
      lappend problems [format "%s %.3f ns" $name $latest]
    }
    if {$lost_sinks > 0} {
      lappend problems "$name has no arrival at $lost_sinks sinks"
    }
    if {$odd_sinks > 0} {
      lappend problems "$name has $odd_sinks sinks that are neither flip-flops nor SRAM macros"
    }
  }

  # Worst slew on the clock nets inside the pad ring, for information
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set sink_pins [get_pins -quiet [all_registers -clock_pins]]
  set sink_names [dict create]
  foreach pin $sink_pins {
    dict set sink_names [get_full_name $pin] 1
  }
  set tree_pins 0
  set bare_nets 0
  foreach db_net [sta::find_all_clk_nets] {
    if {[llength [$db_net getBTerms]] > 0} {
      continue
    }
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 1 && [$net wire_capacitance [sta::cmd_scene] max] == 0} {
      incr bare_nets
    }
    foreach pin $pins {
      incr tree_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {[dict exists $sink_names [get_full_name $pin]]} {
        set worst_sink [expr {max($worst_sink, $slew)}]
      }
    }
  }
  puts [format "Clock %s %s slew: worst %.3f ns at %s over %d tree pins, %.3f ns at register and SRAM clock pins (not judged, the constraints set no clock transition limit)" \
    $mode $corner $worst $worst_pin $tree_pins $worst_sink]

  # A clock net without parasitics times as if it had no wire
  if {$bare_nets > 0} {
    puts "Clock $mode $corner parasitics: $bare_nets clock nets carry no wire capacitance"
    if {$spef_given} {
      lappend problems "$bare_nets clock nets missing from [file tail $spef]"
    }
  }

  if {[llength $problems] > 0} {
    puts "Clock $mode $corner result: FAIL [join $problems {, }]"
  } else {
    puts "Clock $mode $corner result: PASS"
  }
}

# One mode and corner per session, started by the run below
if {[info exists ::env(CLOCK_SCENE)]} {
  check_scene {*}$::env(CLOCK_SCENE)
  exit 0
}

if {![file exists $db_file]} {
  puts "CLOCK INSERTION FAIL: no database $db_file"
  exit 1
}
puts "Checking $db_file"
file mkdir $work_dir

# Find the sign-off parasitics of each corner, or extract them once
set spef_dir ""
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  set spef_dir $::env(CLOCK_SPEF_DIR)
}
set spef_given [expr {$spef_dir ne ""}]
foreach corner $corners {
  if {!$spef_given} {
    set spef($corner) $work_dir/extracted.spef
    continue
  }
  set found [glob -nocomplain $spef_dir/$corner.spef $spef_dir/${corner}_*.spef]
  if {[llength $found] != 1} {
    puts "CLOCK INSERTION FAIL: no single $corner SPEF in $spef_dir ([llength $found] found)"
    exit 1
  }
  set spef($corner) [file normalize [lindex $found 0]]
  if {[file mtime $spef($corner)] < [file mtime $db_file]} {
    puts "CLOCK INSERTION FAIL: $spef($corner) is older than $db_file"
    exit 1
  }
}
if {!$spef_given} {
  puts "Extracting parasitics into $work_dir/extracted.spef"
  read_db $db_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_dir/extracted.spef
}
foreach corner $corners {
  puts "Parasitics at $corner: $spef($corner)"
}

# Run the sessions a few at a time, each with its own log
set jobs 3
if {[info exists ::env(CLOCK_JOBS)]} {
  set jobs $::env(CLOCK_JOBS)
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes [list $mode $corner]
  }
}
set script [file normalize [info script]]
set failures {}
set results 0
while {[llength $scenes] > 0} {
  set running {}
  foreach scene [lrange $scenes 0 [expr {$jobs - 1}]] {
    lassign $scene mode corner
    set log $work_dir/${mode}_$corner.log
    set ::env(CLOCK_SCENE) [list $mode $corner $spef($corner) $spef_given]
    puts "Starting $mode at $corner, log $log"
    set command "openroad -no_init -exit $script > $log 2>&1; echo \$?"
    lappend running [list $scene $log [open |[list sh -c $command] r]]
  }
  unset ::env(CLOCK_SCENE)
  set scenes [lrange $scenes $jobs end]
  foreach session $running {
    lassign $session scene log channel
    lassign $scene mode corner
    gets $channel status
    close $channel
    set lines [split [read [set file [open $log]]] \n]
    close $file
    set result [lsearch -inline -glob $lines "Clock $mode $corner result: *"]
    foreach line $lines {
      if {[string match "Clock $mode $corner *" $line]} {
        puts $line
      }
    }
    if {$result eq ""} {
      puts "Clock $mode $corner: the session ended with status $status and no result"
      puts [join [lrange $lines end-10 end] \n]
      lappend failures "$mode $corner did not run"
    } elseif {[string match "*result: FAIL *" $result]} {
      lappend failures "$mode $corner [string range $result [string first FAIL $result]+5 end]"
    } else {
      incr results
    }
  }
}

if {[llength $failures] > 0} {
  puts "CLOCK INSERTION FAIL: [join $failures {; }]"
  exit 1
}
puts "Insertion delay within $insertion_limit ns in all $results modes and corners"
puts "CLOCK INSERTION PASS"
