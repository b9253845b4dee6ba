# Parasitics of a routed database

# Runs in a session of its own, because extraction rewrites the wires that
# it reads: a database written after it held diagonal Metal3 segments, which
# the detailed router then refused (DRT-1010). The kit's rules hold a
# nominal model only, so the slow and fast corners scale its capacitance by
# 1.12 and 0.88, the factors that the sign-off command states for them.
source [file join [file dirname [info script]] load.tcl]
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(EXTRACT_CORNER)]
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_DB) at the $::env(EXTRACT_CORNER) corner, capacitance times $scale"
