# Detailed route and fill
set route_db 6_1_grt.odb
source [file join [file dirname [info script]] route_setup.tcl]

# detailed route
detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
write_db $build/6_route_drt.odb
source [file join [file dirname [info script]] route_finish.tcl]
