# SDF of the final layout at one corner

# One corner per session, for the same reason as the corner views: a
# session with several corners loaded gives the fast view slow arcs. The
# capture constraints hold test_mode at 1 and leave scan_en free, so the
# delays hold for shift and capture cycles alike.
source [file join [file dirname [info script]] .. flow load.tcl]
source $project_dir/flow/corners.tcl
set corner $::env(SDF_CORNER)
if {$corner ni {slow typ fast}} {
  error "SDF_CORNER is $corner, not slow, typ or fast"
}
foreach name {SDF_DB SDF_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
load_corners $::env(SDF_DB) $corner $project_dir/constraints/capture.sdc

# Annotate the corner's parasitics and count the drivers left without them
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

# Write with a dot divider, the one that Icarus's SDF reader splits paths on
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "Wrote $::env(SDF_OUT): $corner corner, parasitics from $::env(SDF_SPEF)"
