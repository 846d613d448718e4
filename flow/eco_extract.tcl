# Parasitics of the routed database for the timing ECO (flow/eco.tcl)
#
# Extraction drops the router's patches from the wires in memory, so it runs in a session of its
# own that writes only the SPEF. In the ECO's own session it left the router 1.67 million
# violations in its first pass (run route-3).
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/$::env(ECO_INPUT)
file mkdir $build/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/6_eco_before.spef.partial
file rename -force $build/reports/6_eco_before.spef.partial $build/reports/6_eco_before.spef
