# Clock tree helpers

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Place a new instance and connect its A and X pins
proc add_clock_buffer {name master_name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Every sink below a net, through the tree buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc mean_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$sum / [llength $iterms]}]
}


# Mean late arrival, which is the slow corner's with both corners loaded
proc mean_late {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Flops and macros below the core clock mux, clock gates left out
proc core_tree_sinks {} {
  set mux [[ord::get_db_block] findInst u_core.u_core_clock_mux.u_cell]
  set sinks {}
  foreach iterm [tree_sinks [[$mux findITerm X] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Delay one input of the SPI clock mux until the SPI tree lags the core
# tree's mean late latency by no more than the given time
proc delay_spi_tree {pin lag prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spi_mux [$block findInst u_core.u_spi_clock_mux.u_cell]
  set spi_sinks [tree_sinks [[$spi_mux findITerm X] getNet]]
  set mux_input [$spi_mux findITerm $pin]
  lassign [inst_centre $spi_mux] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set core_mean [mean_late [core_tree_sinks]]
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$core_mean - [mean_late $spi_sinks]}]
    puts [format "SPI tree on %s, round %d: core mean %.3f ns at the slow corner, SPI tree %.3f ns behind" \
      $pin $round $core_mean $gap]
    if {$gap < $lag} {
      break
    }
    set cell [expr {$gap > $lag + 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $mux_input] -location $location \
      -buffer_name ${prefix}_$round -net_name clknet_${prefix}_$round
    [$mux_input getNet] setSigType CLOCK
  }
}
