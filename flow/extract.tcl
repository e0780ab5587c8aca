# Parasitics of a routed stage's database ($::env(EXTRACT_SOURCE)), written
# to $::env(EXTRACT_SPEF) in a session of their own. Extraction rewrites the
# routed wires in memory, so a session that goes on to route must not run it.
source flow/closing.tcl
read_corner_views
read_db $build_dir/$::env(EXTRACT_SOURCE)/$design.odb
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
