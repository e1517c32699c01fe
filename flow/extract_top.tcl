# ------------------------------------------------------------------
# extract_top.tcl
# Parasitics of a routed top database, in a session of its own
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/top_settings.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_db $::env(EXTRACT_DB)

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
