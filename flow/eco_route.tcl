# Detailed route of the ECO's nets (sourced by flow/eco_route.py, with every other net held)
#
# Routes whatever has no wires. Where the router's markers still name violations, the regular
# nets named lose their wires and are routed again (flow/route_mend.tcl, at most three rounds);
# held nets are special and never ripped up. Violations left stay in the marker file, are counted
# in the log and fail sign-off's routing check.
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M5-M7
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iter $::env(DROUTE_END_ITER)
}
source [file join [file dirname [info script]] route_mend.tcl]
set drc_report $build/reports/6_eco_drc.rpt
route_unrouted $drc_report $end_iter
puts "eco route: detailed route violations [marker_count $drc_report]"
# Each round saves the database as it stands, held: special held nets, their wires detached.
set violations [mend_routes $drc_report 3 $end_iter $build/6_eco_mend_held.odb]
puts "eco route: $violations violations left"
