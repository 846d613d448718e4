# Clock skew repair on the timing ECO's result (stage 6_skew), by threshold swaps of clock cells
#
# The specification holds core_clk's skew to 80 ps over every sink, the SRAMs included, at every
# corner. The timing ECO's route reroutes every net with wires near a cell that it changes, clock
# nets among them (flow/eco_route.py), and those routes are longer than the tree's own: in run
# route-12 the rounds rerouted 709 nets of the clock network, and the branch of clktree_h_3 into the high
# collector came out 8 ps later at SS than on the routed database before the ECO, so the final
# database read 83.0 ps of skew at SS (243.9 ps at bank 3's low SRAM, 327.0 ps at collector
# registers behind LVT clock gates) against about 77 ps before the ECO.
#
# Here the cells that drive the latest sinks' clock nets (clock gates, or tree buffers) are
# swapped one threshold flavour down (RVT to LVT, LVT to SLVT) by swapMaster, until every sink
# lies within the target of the earliest. The flavours of an ASAP7 cell share one footprint, pins
# and obstructions, so a swap changes no wire, no fill and no parasitics, and the extraction of
# the input stands. Only the late side is moved: delaying the SRAMs' clocks would cost the read
# paths their setup.
#
# Latency is measured with the slow corner alone loaded (flow/clock_arrival.tcl), as the clock
# report measures it; mk/backend.mk then checks the result at both corners with
# scripts/clock_report.tcl and its timing with both corners (flow/skew_check.tcl).
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_eco.odb
set corners [list ss]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
file mkdir $build/reports
read_spef $build/reports/6_skew_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
# Target: 4 ps inside the limit, for the difference between this session's timing and sign-off's.
set skew_limit 80.0
set skew_target 76.0

# core_clk's sinks by latency (the mean of early and late arrival, in ps), earliest first
proc sink_times {} {
  set latencies [::tree_arrival::latencies]
  set times {}
  dict for {pin arrival} [dict get $latencies core_clk] {
    lappend times [list [expr {([dict get $arrival early] + [dict get $arrival late]) / 2.0 * 1e12}] $pin]
  }
  return [lsort -real -index 0 $times]
}

# one flavour faster, same cell
proc faster_master {master} {
  global db
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set next [$db findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
  return [expr {$next eq "NULL" ? "" : $next}]
}

set log [open $build/reports/6_skew_swaps.txt.partial w]
set swaps 0
set times [sink_times]
set first_skew [expr {[lindex $times end 0] - [lindex $times 0 0]}]
puts [format "skew input: earliest %.1f ps (%s), latest %.1f ps (%s), skew %.1f ps" \
  [lindex $times 0 0] [sta::get_full_name [lindex $times 0 1]] \
  [lindex $times end 0] [sta::get_full_name [lindex $times end 1]] $first_skew]
for {set pass 1} {$pass <= 4} {incr pass} {
  set earliest [lindex $times 0 0]
  set skew [expr {[lindex $times end 0] - $earliest}]
  if {$skew <= $skew_target} {
    break
  }
  # the drivers of the late sinks' clock nets
  set drivers {}
  foreach item $times {
    if {[lindex $item 0] <= $earliest + $skew_target} {
      continue
    }
    set net [[sta::sta_to_db_pin [lindex $item 1]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set from [$inst getMaster]
    set to [faster_master $from]
    if {$to eq ""} {
      continue
    }
    $inst swapMaster $to
    puts $log "$name [$from getName] [$to getName]"
    incr count
  }
  incr swaps $count
  sta::delays_invalid
  set times [sink_times]
  puts [format "skew pass %d: %d drivers of late sinks, %d swapped; skew %.1f ps (latest %.1f ps at %s)" \
    $pass [dict size $drivers] $count [expr {[lindex $times end 0] - [lindex $times 0 0]}] \
    [lindex $times end 0] [sta::get_full_name [lindex $times end 1]]]
  if {$count == 0} {
    break
  }
}
close $log
file rename -force $build/reports/6_skew_swaps.txt.partial $build/reports/6_skew_swaps.txt

set skew [expr {[lindex $times end 0] - [lindex $times 0 0]}]
puts [format "skew result: %.1f ps at SS (input %.1f ps), %d swaps" $skew $first_skew $swaps]
if {$skew > $skew_limit} {
  puts "skew: FAIL, the result is over the limit of $skew_limit ps"
  exit 1
}
write_db $build/6_skew.odb
