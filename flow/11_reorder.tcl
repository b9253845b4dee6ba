# Wire path order of the ECO's database

# Write the paths of a split net again in reverse order. The extraction
# orders each wire's paths first, and on runs rel1 and rel2 that ordering
# dropped the link at a Metal2 junction of three spare tie nets, whose wires
# are whole: the extraction read each as two pieces, an open. Routing them
# again gave the same wires. The same shapes in reverse order are read whole.
source [file join [file dirname [info script]] load.tcl]
source $project_dir/flow/wire_paths.tcl
set odb_file $stage_dir/11_eco.odb
set split [wires_split_by_ordering $odb_file]
puts "Before reordering: [llength $split] nets split by wire ordering [lrange $split 0 9]"
if {[llength $split]} {
  read_db $odb_file
  set block [ord::get_db_block]
  foreach name $split {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Reordering: no net $name in $odb_file"
    }
    reverse_wire_paths $net
  }
  write_db $odb_file
  set split [wires_split_by_ordering $odb_file]
  puts "After reordering: [llength $split] nets split by wire ordering [lrange $split 0 9]"
}
