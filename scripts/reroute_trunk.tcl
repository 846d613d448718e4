# One-off repair of run route-2's databases: the trunk nets, given the double-width rule at the
# tree, take the rule of flow/trunk_rule.tcl. On the router's database (REROUTE_DB unset:
# 6_route_drt.odb) they lose their wires and are routed again with every other wire kept; on the
# global-route database (REROUTE_DB=6_1_grt.odb) the whole design is routed. Then the routing
# stage ends as flow/route_finish.tcl does (mending, antennas, fill, 6_route.odb). A run of the
# flow from the placement gives the trunk this rule at the tree and needs no such step.
set route_db 6_route_drt.odb
if {[info exists ::env(REROUTE_DB)]} {
  set route_db $::env(REROUTE_DB)
}
source [file join [file dirname [info script]] .. flow route_setup.tcl]
source [file join [file dirname [info script]] .. flow trunk_rule.tcl]

set nets [apply_trunk_rule clock_trunk_2s]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trunk nets routed again: [llength $nets]"
if {[file exists $drc_report]} {
  file rename -force $drc_report $build/reports/6_route_drc_wide.rpt
}
detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
write_db $build/6_route_drt2.odb
source [file join [file dirname [info script]] .. flow route_finish.tcl]
