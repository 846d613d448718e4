# Final database: the routed block under the names sign-off reads, extracted and timed at both corners
set build $::env(FLOW_BUILD)
set results $build/results
set_thread_count $::env(THREADS)
read_db $build/6_skew.odb
source [file join [file dirname [info script]] corners.tcl]
file mkdir $results $build/reports

# The database and DEF are written before extraction, which drops the router's patches. The
# database takes its name only at the end, so that a failed stage leaves none.
write_db $results/final.odb.partial
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/vesoul_rf.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/vesoul_rf.spef
foreach corner $corners {
  read_spef -corner $corner $results/vesoul_rf.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# timing
set report [open $build/reports/final.rpt w]
puts $report "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, failing endpoints [sta::endpoint_violation_count max]"
puts $report "hold WNS [format %.1f [sta::worst_slack -min]] ps, TNS [format %.1f [sta::total_negative_slack -min]] ps, failing endpoints [sta::endpoint_violation_count min]"
close $report
puts [exec cat $build/reports/final.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $build/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $build/reports/final_paths.rpt

file rename -force $results/final.odb.partial $results/final.odb
