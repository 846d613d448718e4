# Common start of the routing scripts: threads, the database named by route_db, corners, layers,
# the pass limit and the marker file
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/$route_db
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
file mkdir $build/reports
set_routing_layers -signal M2-M7 -clock M5-M7

# The pass limit keeps a run that stops converging from taking the day; whatever is left is
# written to the marker file and mended in flow/route_finish.tcl.
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iter $::env(DROUTE_END_ITER)
}
set drc_report $build/reports/6_route_drc.rpt
