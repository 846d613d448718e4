# Resume the routing stage from the router's saved database (6_route_drt.odb): mend, fill and
# write 6_route.odb exactly as flow/route.tcl does after its detailed route. For a rerun of the
# later steps without the router's first passes.
set route_db 6_route_drt.odb
source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] route_finish.tcl]
