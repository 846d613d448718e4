# Timing of the clock skew repair (stage 6_skew), at both corners
#
# Loads the timing ECO's result with both corners and the input's extraction, times it, applies
# the swaps that flow/skew.tcl listed (reports/6_skew_swaps.txt) and times it again. The swaps move
# the late registers' clock earlier, which takes setup from paths into them and hold from paths
# out of them. The session exits with 1 if setup or hold falls under the timing ECO's margins
# (16 and 6 ps) or under the input's own figure where that is lower, or if a slew or load
# violation is added.
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_eco.odb
source [file join [file dirname [info script]] corners.tcl]
foreach corner $corners {
  read_spef -corner $corner $build/reports/6_skew_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc timing_line {label} {
  puts [format "%s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), slew %d, load %d" $label \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_line "skew check input"
set setup_floor [expr {min(16.0, [sta::worst_slack -max])}]
set hold_floor [expr {min(6.0, [sta::worst_slack -min])}]
set slew_count [sta::max_slew_violation_count]
set load_count [sta::max_capacitance_violation_count]

set block [ord::get_db_block]
set db [ord::get_db]
set f [open $build/reports/6_skew_swaps.txt]
set lines [split [string trim [read $f]] "\n"]
close $f
set count 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split [string trim $line] " "] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [$db findMaster $to] eq "NULL"} {
    puts "skew check: FAIL, cannot apply the swap '$line'"
    exit 1
  }
  $inst swapMaster [$db findMaster $to]
  incr count
}
sta::delays_invalid
timing_line "skew check result ($count swaps)"
if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor
    || [sta::max_slew_violation_count] > $slew_count
    || [sta::max_capacitance_violation_count] > $load_count} {
  puts [format "skew check: FAIL, under the floors (setup %.1f ps, hold %.1f ps) or a new slew or load violation" \
    $setup_floor $hold_floor]
  exit 1
}
puts "skew check: pass"
