# Illkirch-MTT extraction of the routed database, for the ECO

source flow/setup.tcl
load_stage $build/5_route.odb

# Extraction drops the router's patches from the database in memory, so it runs in a session
# of its own, and the ECO reads the routed database untouched, with this SPEF beside it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef.part
file rename -force $build/5_route.spef.part $build/5_route.spef
