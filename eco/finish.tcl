# Release 1.1 database, DEF and GDS with seal ring and fill

source [file join [file dirname [info script]] .. flow load.tcl]
set start [clock seconds]
load_stage $stage_dir/patched.odb

# Fill cells stay where release 1.0 placed them
check_placement -verbose
puts "Antenna check: [check_antennas -report_file $report_dir/final_antennas.rpt] nets"
report_design_area
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
stage_done "database" $start

# Stream and fill as release 1.0's finish stage does
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$iq_master.lef $sram_dir/lef/$phase_master.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds $sram_dir/gds/$iq_master.gds $sram_dir/gds/$phase_master.gds]
exec klayout -zz -r $project_dir/flow/stream_gds.py \
  -rd def_file=$stage_dir/final.def -rd out_file=$stage_dir/final_nofill.gds \
  -rd tech_file=$platform_dir/sg13g2.lyt -rd map_file=$platform_dir/sg13g2.map \
  -rd lef_files=$lef_files -rd gds_files=$gds_files >@ stdout 2>@ stderr
stage_done "stream" $start

set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $::env(KLAYOUT_PATH)/tech/scripts
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
exec klayout -n sg13g2 -zz -r $kit_scripts/sealring.py \
  -rd width=[expr {[$die dy] / double($dbu)}] -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd input=$stage_dir/final_nofill.gds -rd output=$stage_dir/final_sealed.gds >@ stdout 2>@ stderr
exec klayout -zz -r $project_dir/flow/fill_gds.py \
  -rd in_file=$stage_dir/final_sealed.gds -rd out_file=$stage_dir/final_filled.gds >@ stdout 2>@ stderr

# Keep release 1.0's Activ and GatPoly fill: fill_gds.py places its tiles
# clear of via cells too, and on the first patched GDS six tiles moved
exec klayout -zz -r $project_dir/eco/base_fill.py -rd in_file=$stage_dir/final_filled.gds \
  -rd release_file=$build_dir/base/final.gds -rd out_file=$stage_dir/final_based.gds >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -r $kit_scripts/filler.py -rd output_file=$stage_dir/final.gds \
  -rd no_activ $stage_dir/final_based.gds >@ stdout 2>@ stderr
file delete $stage_dir/final_sealed.gds $stage_dir/final_filled.gds $stage_dir/final_based.gds
stage_done "seal ring and fill" $start

exec klayout -zz -r $project_dir/flow/routed_image.py -rd gds=$stage_dir/final_nofill.gds \
  -rd png=$report_dir/routed.png >@ stdout 2>@ stderr
stage_done finish $start
