# Extraction of a routed database in a session of its own: the calling
# session keeps the router's patches, which extraction drops from the
# database it runs on (see route.tcl). Environment: EXTRACT_DB (the routed
# database), EXTRACT_SPEF (the SPEF to write), FLOW_HOME, FLOW_THREADS.
source flow/platform.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
