# Detailed route and fill
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_1_grt.odb
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
file mkdir $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
set drc_report $build/reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "detailed route violations: $violations"
check_antennas -report_file $build/reports/6_antenna.rpt

# clock trunk layers
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk [$net getName]
  }
}
report_wire_length -net $trunk -detailed_route -verbose -file $build/reports/6_clock_trunk.rpt

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each threshold voltage has its own implant, so every row gap takes a filler of its neighbours' kind.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/6_route.odb
write_def $build/6_route.def
