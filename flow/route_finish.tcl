# Mend, fill and write the routed database (sourced by flow/route.tcl after the detailed route)
#
# Expects build, block, end_iter and drc_report. Where the router's marker file still lists
# violations, the nets named in the markers are routed again (flow/route_mend.tcl). Whatever is
# left stays in the marker file, is counted in the log, and fails the sign-off DRC.

source [file join [file dirname [info script]] route_mend.tcl]
puts "detailed route violations: [marker_count $drc_report]"
set mend_rounds 3
if {[info exists ::env(ROUTE_MEND_ROUNDS)]} {
  set mend_rounds $::env(ROUTE_MEND_ROUNDS)
}
set violations [mend_routes $drc_report $mend_rounds $end_iter $build/6_route_mend.odb]
puts "route: $violations violations left"
check_antennas -report_file $build/reports/6_antenna.rpt

# clock trunk layers
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk [$net getName]
  }
}
report_wire_length -net $trunk -detailed_route -verbose -file $build/reports/6_clock_trunk.rpt
# share of the trunk's wire on M5 to M7 (the rest is pin access and vias' landings)
set low 0.0
set high 0.0
foreach line [split [exec cat $build/reports/6_clock_trunk.rpt] "\n"] {
  if {![string match "drt:*" $line]} continue
  set f [regexp -all -inline {\S+} $line]
  if {[llength $f] != 15} {
    error "clock trunk report: unparsed line: $line"
  }
  set low [expr {$low + [lindex $f 5] + [lindex $f 6] + [lindex $f 7] + [lindex $f 8]}]
  set high [expr {$high + [lindex $f 9] + [lindex $f 10] + [lindex $f 11]}]
}
puts [format "clock trunk: %d nets, %.1f um on M5 to M7, %.1f um on M1 to M4 (%.1f%%)" \
  [llength $trunk] $high $low [expr {100.0 * $low / max(1e-9, $low + $high)}]]

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each threshold voltage has its own implant, so every row gap takes a filler of its neighbours' kind.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/6_route.odb
write_def $build/6_route.def
