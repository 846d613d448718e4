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
# The recovery stage (flow/recover.tcl) writes its own file.
set spef $build/reports/6_eco_before.spef
if {[info exists ::env(EXTRACT_SPEF)]} {
  set spef $build/reports/$::env(EXTRACT_SPEF)
}
write_spef $spef.partial
file rename -force $spef.partial $spef
