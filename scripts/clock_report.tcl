# core_clk insertion delay and skew over every sink, SRAMs included, at one corner
#
#   CLOCK_DB=build/flow/5_cts.odb CLOCK_CORNER=ss openroad -no_init -exit scripts/clock_report.tcl
#
# CLOCK_SPEF reads extracted parasitics in place of the placement estimate. CLOCK_MAX_INSERTION
# and CLOCK_MAX_SKEW (ps) default to the specification's 350 and 80. The session exits with 1
# above either limit, and with 2 when it cannot measure.
set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
foreach name {CLOCK_DB CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "clock report: $name is not set"
    exit 2
  }
}
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/flow.sdc"}]

if {[catch {
  read_db $::env(CLOCK_DB)
  set corners [list $::env(CLOCK_CORNER)]
  source $root/flow/corners.tcl
  source $root/flow/clock_arrival.tcl
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  puts "clock report: cannot load the design: $message"
  exit 2
}

# Each sink's latency is the mean of its early and late arrival, as the port budgets use it.
set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[catch {::tree_arrival::latencies} latencies]} {
  puts "clock report: cannot time the tree: $latencies"
  exit 2
}
set failed 0
foreach clock {core_clk apb_clk} {
  if {![dict exists $latencies $clock]} {
    puts "clock report: $clock reaches no sink"
    exit 2
  }
  set times {}
  set macro_times {}
  dict for {pin arrival} [dict get $latencies $clock] {
    set time [expr {([dict get $arrival early] + [dict get $arrival late]) / 2.0 * 1e12}]
    lappend times [list $time [sta::get_full_name $pin]]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macro_times $time
    }
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest first
  lassign [lindex $times end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "%s at %s: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    $clock $::env(CLOCK_CORNER) [llength $times] $latest $last $earliest $first $skew]
  if {$clock ne "core_clk"} {
    continue
  }
  if {[llength $macro_times] != $macro_count} {
    puts "clock report: [llength $macro_times] of $macro_count SRAM clock pins are on core_clk"
    exit 2
  }
  set macro_times [lsort -real $macro_times]
  puts [format "core_clk SRAMs at %s: %.1f to %.1f ps" $::env(CLOCK_CORNER) [lindex $macro_times 0] [lindex $macro_times end]]
  if {$latest > $max_insertion} {
    puts [format "FAIL core_clk insertion %.1f ps above %.1f ps" $latest $max_insertion]
    set failed 1
  }
  if {$skew > $max_skew} {
    puts [format "FAIL core_clk skew %.1f ps above %.1f ps" $skew $max_skew]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS core_clk within $max_insertion ps insertion and $max_skew ps skew at $::env(CLOCK_CORNER)"
exit 0
