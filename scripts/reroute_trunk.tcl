# One-off repair of run route-2's router database: the trunk nets, routed with the double-width
# rule, take the rule of flow/trunk_rule.tcl, lose their wires and are routed again with every
# other wire kept; then the routing stage ends as flow/route_finish.tcl does (mending, antennas,
# fill, 6_route.odb). A run of the flow from the placement gives the trunk this rule at the tree
# and needs no such step.
set route_db 6_route_drt.odb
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
file rename -force $drc_report $build/reports/6_route_drc_wide.rpt
detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
write_db $build/6_route_drt2.odb
source [file join [file dirname [info script]] .. flow route_finish.tcl]
