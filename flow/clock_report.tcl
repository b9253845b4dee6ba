# Clock tree figures at one corner

source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/corners.tcl
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
load_corners $stage_dir/$stage.odb $corner
if {[string match *droute* $stage] || $stage in {11_eco final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/${stage}_$corner.spef
  read_spef $report_dir/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

# Name the first cell above a clock pin that is not a tree buffer
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst getMaster] getName]:[$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Latency of each sink: the middle of its early and late arrival, as the port budgets count it
foreach clock {adc_clk spi_sck} {
  set mids {}
  set late_max 0.0
  set slew_max 0.0
  set branches [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set mid [expr {($late + $early) / 2}]
    lappend mids $mid
    set late_max [expr {max($late_max, $late)}]
    set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
    set kind flops
    if {[string match *A_CLK [get_full_name $pin]]} {
      set kind sram
    } else {
      set branch [branch_of [sta::sta_to_db_pin $pin]]
      if {[string match sg13g2_slgcp_1:* $branch]} {
        set kind gated
      }
    }
    dict lappend branches $kind $mid
  }
  set mids [lsort -real $mids]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  puts [format "clock %s %s: %d sinks, latency %.3f to %.3f ns, mean %.3f, skew %.3f, latest arrival %.3f ns, clock pin slew up to %.0f ps" \
    $clock $corner [llength $mids] [lindex $mids 0] [lindex $mids end] $mean \
    [expr {[lindex $mids end] - [lindex $mids 0]}] $late_max [expr {$slew_max * 1000}]]
  dict for {kind values} $branches {
    set values [lsort -real $values]
    puts [format "clock %s %s %s: %d sinks, latency %.3f to %.3f ns" $clock $corner $kind \
      [llength $values] [lindex $values 0] [lindex $values end]]
  }
}

# Forwarded clock against the output data
set outputs [get_ports {out_data* out_valid out_frame}]
set clock_late [get_property [get_pins u_pad_out_clk/pad] arrival_max_rise]
set clock_early [get_property [get_pins u_pad_out_clk/pad] arrival_min_rise]
set data_early 1e9
foreach port $outputs {
  set data_early [expr {min($data_early, [get_property [get_pins u_pad_[string map {[ "" ] ""} [get_name $port]]/pad] arrival_min_rise], \
    [get_property [get_pins u_pad_[string map {[ "" ] ""} [get_name $port]]/pad] arrival_min_fall])}]
}
puts [format "clock out_clk %s: at its pad %.3f to %.3f ns, earliest output data %.3f ns, data after clock %.3f ns" \
  $corner $clock_early $clock_late $data_early [expr {$data_early - $clock_late}]]
puts [format "clock out_clk %s: output hold slack %.3f ns, output setup slack %.3f ns" $corner \
  [tcl::mathfunc::min {*}[lmap port $outputs {get_property $port slack_min}]] \
  [tcl::mathfunc::min {*}[lmap port $outputs {get_property $port slack_max}]]]

report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay min -to $outputs -format full_clock_expanded -digits 3
puts "Worst slack by path group, setup"
report_checks -path_delay max -format slack_only
puts "Worst slack by path group, hold"
report_checks -path_delay min -format slack_only
report_worst_slack -max
report_worst_slack -min
report_tns
