# Parasitics of a routed database

# Runs in a session of its own, because extraction rewrites the wires that
# it reads: a database written after it held diagonal Metal3 segments, which
# the detailed router then refused (DRT-1010).
source [file join [file dirname [info script]] load.tcl]
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
