# Chip physical settings

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level das_demod
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
if {$level eq "das_demod"} {
  set build_dir $project_dir/build/flow
} else {
  set build_dir $project_dir/build/$level/flow
}
if {[info exists ::env(FLOW_VARIANT)]} {
  set flow_variant $::env(FLOW_VARIANT)
} else {
  set flow_variant base
}
set synth_odb $build_dir/results/ihp-sg13g2/$level/$flow_variant/1_synth.odb
set stage_dir $build_dir/$flow_variant
set report_dir $stage_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# Slow corner views
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]

# Functional constraints
set sdc_file $project_dir/constraints/func.sdc

# Outline plan
set target_utilization 0.53
set utilization_band {0.48 0.58}
# The final layout, with the tree and repairs, must stay close to 53%
set final_utilization_band {0.51 0.55}
set core_aspect 1.3
set tree_repair_growth 1.18

# Core outline of releases 1.0 and 1.1 (width, height in um). Release 1.2
# keeps their die and pad ring, so it is fixed here rather than derived.
set core_outline {2682.24 2063.88}
set site_width 0.48
set row_height 3.78

# Pad ring geometry: seal ring and bond pad, pad cell, then the gap for the core ring
set io_offset 140.0
set pad_length 180.0
set pad_width 80.0
set core_ring_gap 45.0
set core_margin [expr {$io_offset + $pad_length + $core_ring_gap}]

# Pad order, west and east from south to north, north and south from west to east
set pad_order(west) {
  adc_data0 adc_data1 adc_data2 adc_data3 vdd_west0 vss_west0
  adc_data4 adc_data5 adc_data6 iovdd_west0 adc_clk iovss_west0
  adc_data7 adc_data8 adc_data9 vdd_west1 vss_west1
  adc_data10 adc_data11 adc_data12 adc_data13 pulse_start
}
set pad_order(east) {
  out_data0 out_data1 out_data2 out_data3 vdd_east0 vss_east0 iovdd_east0
  out_clk
  iovss_east0 out_valid out_frame out_data4 out_data5 out_data6 out_data7
}
set pad_order(north) {
  vdd_north0 vss_north0 test_mode scan_en iovdd_north0 iovss_north0
  rst_n spi_cs_n scan_clk spi_sck spi_mosi spi_miso
}
set pad_order(south) {
  vdd_south0 vss_south0 iovdd_south0 iovss_south0 vdd_south1 vss_south1
}

# Macros: two history memories per frequency and two phase memories
set frequencies 4
set iq_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set phase_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set iq_pattern {g_iq\\?\[([0-9]+)\\?\]}
set phase_pattern {g_phase\\?\[([0-9]+)\\?\]}
set macro_halo 40.0
# Space the history macros of a row by four sites: each macro draws NWell
# 0.78 um inside its edge, and abutted macros left 1.56 um of PWell between
# the NWells of two macros, under the 1.8 um of NW.b1
set macro_gap 1.92
set narrow_channel 120.0

# Routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement
set place_density 0.60
set spare_reach 150.0
set spare_pitch 200.0

# Scan
set scan_chains 4

# Settings of another level replace those above
set level_settings [file join [file dirname [info script]] $level.tcl]
if {$level ne "das_demod"} {
  if {![file exists $level_settings]} {
    error "no settings file $level_settings for level $level"
  }
  source $level_settings
}
