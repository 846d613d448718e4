# Resume the routing stage from the router's saved database (6_route_drt.odb): mend, fill and
# write 6_route.odb exactly as flow/route.tcl does after its detailed route. For a rerun of the
# later steps without the router's first passes.
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_route_drt.odb
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
file mkdir $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iter $::env(DROUTE_END_ITER)
}
set drc_report $build/reports/6_route_drc.rpt
source [file join [file dirname [info script]] route_finish.tcl]
