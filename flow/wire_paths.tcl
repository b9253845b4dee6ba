# Wire path order

# Write a net's wire again with its paths in reverse order. The shapes stay
# exactly as they are. OpenRCX rebuilds the connectivity of each wire before
# extraction, and that rebuild can drop the link at a Metal2 junction for one
# order of the paths and keep it for another.
proc reverse_wire_paths {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return
  }
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list start [$decoder getLayer] [$decoder getWireType]]]
      } \
      $odb::dbWireDecoder_RULE {
        lset path 0 [concat [lindex $path 0] [list [$decoder getRule]]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend path [concat point [$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend path [concat point [$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend path [list techvia [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend path [list via [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder returns the patch offsets by reference only, so read them from the wire data
        set index [$decoder getJunctionId]
        lappend path [concat rect [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend path [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend path [list bterm [$decoder getBTerm]]
      } \
      default {
        error "[$net getName]: wire opcode $op cannot be reordered"
      }
  }
  if {[llength $path]} {
    lappend paths $path
  }

  # Encode the paths again, last first
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path [lreverse $paths] {
    $encoder newPath {*}[lrange [lindex $path 0] 1 end]
    foreach item [lrange $path 1 end] {
      set args [lrange $item 1 end]
      switch -- [lindex $item 0] {
        point { $encoder addPoint {*}$args }
        techvia { $encoder addTechVia {*}$args }
        via { $encoder addVia {*}$args }
        rect { $encoder addRect {*}$args }
        iterm { $encoder addITerm {*}$args }
        bterm { $encoder addBTerm {*}$args }
      }
    }
  }
  $encoder end
  $net setWireOrdered 0
}

# Nets whose wire the extraction's ordering splits, from a database file
proc wires_split_by_ordering {odb_file} {
  global project_dir report_dir
  set names_file $report_dir/split_wires.txt
  exec openroad -python -no_splash -no_init -exit -threads 1 $project_dir/flow/split_wires.py \
    $odb_file $names_file >@ stdout 2>@ stderr
  set names_channel [open $names_file]
  set names [split [string trim [read $names_channel]] "\n"]
  close $names_channel
  return $names
}
