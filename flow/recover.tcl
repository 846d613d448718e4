# Threshold-voltage recovery on the routed database, ahead of the timing ECO (stage 6_recover)
#
# Release 1.2 recovers power where the database has setup slack, keeping at least +15 ps of
# setup at SS and +5 ps of hold at FF. This stage swaps cells one threshold flavour up (SLVT to
# LVT, LVT to RVT) by swapMaster. The three flavours of an ASAP7 cell share one footprint, pins
# and obstructions, so a swap changes no wire and needs no route: the wires, the fill and the
# parasitics stay as they are, and only the GDS is written again. At SS the RVT cells take 15 to
# 30% less internal energy than the LVT ones (SDFHx1: 0.220 against 0.259 on the clock pin,
# BUFx2 0.207 against 0.257, from the SS Liberty's internal power tables), and the registers'
# clock pins alone took 12.5 mW of release 1.1's power virus (run hold-1).
#
# Cells that are left alone: the clock network (any cell that drives a clock net: tree buffers,
# clock gates), the cells on a port's net (the port budgets and the hand-off views stay those of
# the repair), dont_touch cells (the spares) and fill, taps and macros.
#
# The swaps go in batches by slack. Each batch takes every candidate whose worst setup slack at
# SS (over all its pins) is at least the batch's threshold and swaps it. The design is then timed
# again, and any cell of the batch that now lies on a path below the setup target, below the hold
# floor, or drives a net whose slew is within the slew margin of its limit, is swapped back and
# not tried again. Since every cell of a failing path lies on that path, swapping back the
# batch's cells on it gives the path its slack from before the batch. The loop of timing and
# swapping back ends when the design meets all targets; if it does not within six passes, the
# whole batch is swapped back.
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_route.odb
source [file join [file dirname [info script]] corners.tcl]
file mkdir $build/reports

set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
  read_spef -corner $corner $build/reports/6_recover_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Targets: setup 4 ps over the ECO's margin of 16 ps, since the ECO's route moves nets beside the
# cells that it changes; hold and slew as the ECO keeps them. Slew and load stay 5% inside their
# limits.
set setup_target 20.0
set hold_target 6.0
set design_margin 0.05
set thresholds {250 160 110 80 60 45 35 28 22}
if {[info exists ::env(RECOVER_THRESHOLDS)]} {
  set thresholds $::env(RECOVER_THRESHOLDS)
}

proc timing_line {label} {
  puts [format "%s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), slew %d (closest %.1f%% inside), load %d (closest %.1f%% inside)" $label \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [expr {100 * [sta::max_slew_check_slack_limit]}] \
    [sta::max_capacitance_violation_count] [expr {100 * [sta::max_capacitance_check_slack_limit]}]]
}

proc flavour_counts {label} {
  global block
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts "$label: [dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts R] RVT cells"
}

timing_line "recover input"
flavour_counts "recover input"
if {[info exists ::env(RECOVER)] && $::env(RECOVER) eq "none"} {
  puts "recover: RECOVER=none, nothing swapped"
  write_db $build/6_recover.odb
  exit
}
set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set slew_start [sta::max_slew_check_slack_limit]
set load_start [sta::max_capacitance_check_slack_limit]
set slew_limit [sta::max_slew_check_limit]
set slew_count [sta::max_slew_violation_count]
# The timing ECO comes after this stage and repairs what the route left short. A swap changes the
# load on the nets that it drives into, the clock's leaf nets included (an RVT register's clock
# pin is 3% lighter), so a leaf whose registers are swapped arrives a little earlier and the hold
# of paths that it launches shrinks by about a picosecond with no swapped cell on them. The
# floors therefore allow hold to fall 2 ps below the input or the target, whichever is lower, and
# setup 1 ps below the input where the input is short of the target; the ECO's hold and setup
# repair restore their margins (6 ps and 16 ps) afterwards.
set setup_floor [expr {min($setup_target, $setup_start - 1.0)}]
set hold_floor [expr {min($hold_target, $hold_start) - 2.0}]
# The slew and load floors: the margin, or the input's own figure where the input is already
# closer (never below it).
set slew_floor [expr {min($design_margin, $slew_start)}]
set load_floor [expr {min($design_margin, $load_start)}]

# candidates: one flavour up, same cell
proc next_master {master} {
  global db
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set up [dict get {SL L L R} $vt]
  set next [$db findMaster ${base}_ASAP7_75t_$up]
  return [expr {$next eq "NULL" ? "" : $next}]
}

# The clock network, traced from the clock ports through every cell that a clock reaches on an
# input and that is no register or macro (buffers, inverters, clock gates). The nets' signal type
# is not enough: the project's own tree buffers are placed by script. A clock cell has no data
# slack, so left in, it would look like the best candidate of all.
proc clock_cells {} {
  global block
  set cells {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {core_clk apb_clk}} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}
set clock [clock_cells]
puts "recover: [dict size $clock] cells on the clock network left alone"

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [next_master $master] eq ""
      || [dict exists $clock [$inst getName]]} {
    continue
  }
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {([$iterm isOutputSignal] && [$net getSigType] eq "CLOCK") || [llength [$net getBTerms]] > 0} {
      set skip 1
      break
    }
  }
  if {!$skip} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] candidate cells"

proc cell_slacks {inst {with_hold 1}} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set s [get_property $pin slack_max]
    if {$s ne "" && [string is double -strict $s] && $s < $setup} {
      set setup $s
    }
    if {!$with_hold} {
      continue
    }
    set h [get_property $pin slack_min]
    if {$h ne "" && [string is double -strict $h] && $h < $hold} {
      set hold $h
    }
  }
  return [list $setup $hold]
}

# worst slew over the pins of the nets that the cell drives
proc driven_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set s [get_property $pin slew_max]
      if {$s ne "" && [string is double -strict $s] && $s > $worst} {
        set worst $s
      }
    }
  }
  return $worst
}

# The timer's running worst slack is not kept right through swapMaster: in run route-10's first
# try it read -1,130 ps with no failing endpoint, and 1.5 ps once the delays were computed afresh.
# Every batch and every pass of swapping back is therefore timed afresh before it is judged.
proc retime {} {
  sta::delays_invalid
}

proc meets {} {
  global setup_floor hold_floor slew_floor load_floor slew_count
  return [expr {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor
    && [sta::max_slew_check_slack_limit] >= $slew_floor
    && [sta::max_slew_violation_count] <= $slew_count
    && [sta::max_capacitance_check_slack_limit] >= $load_floor}]
}

set rejected {}
set swapped {}
set min_threshold [lindex $thresholds end]
set log [open $build/reports/6_recover_swaps.txt.partial w]
foreach threshold $thresholds {
  set batch {}
  set kept {}
  foreach inst $candidates {
    set next [next_master [$inst getMaster]]
    if {$next eq "" || [dict exists $rejected [$inst getName]]} {
      continue
    }
    set setup [lindex [cell_slacks $inst 0] 0]
    # slack only falls as cells are swapped, so a cell under the last threshold is dropped; a
    # cell with no timed path (no slack) is left as it is
    if {$setup >= $min_threshold && $setup < 1e20} {
      lappend kept $inst
    }
    if {$setup >= $threshold && $setup < 1e20} {
      lappend batch [list $inst [$inst getMaster] $next]
    }
  }
  set candidates $kept
  set tried [llength $batch]
  foreach item $batch {
    lassign $item inst from to
    $inst swapMaster $to
  }
  retime
  set pass 0
  set back 0
  while {![meets]} {
    if {[llength $batch] == 0} {
      break
    }
    incr pass
    set load_short [expr {[sta::max_capacitance_check_slack_limit] < $load_floor}]
    set keep {}
    foreach item $batch {
      lassign $item inst from to
      lassign [cell_slacks $inst] setup hold
      # A failing path can also be slowed by a swapped cell beside it (a load or a slew), so each
      # pass widens the window of cells swapped back by 4 ps of setup and 2 ps of hold.
      if {$pass > 6 || $load_short || $setup < $setup_target + 4 * ($pass - 1)
          || $hold < $hold_floor + 2 * ($pass - 1)
          || [driven_slew $inst] > (1.0 - max($slew_floor, 0.0)) * $slew_limit} {
        $inst swapMaster $from
        dict set rejected [$inst getName] 1
        incr back
      } else {
        lappend keep $item
      }
    }
    retime
    timing_line [format "recover batch at %d ps, pass %d: %d swapped back" $threshold $pass [expr {[llength $batch] - [llength $keep]}]]
    if {[llength $keep] == [llength $batch]} {
      # no cell of the batch lies on what fails: the whole batch goes back
      foreach item $batch {
        lassign $item inst from to
        $inst swapMaster $from
        dict set rejected [$inst getName] 1
        incr back
      }
      set keep {}
    }
    set batch $keep
    retime
  }
  foreach item $batch {
    lassign $item inst from to
    puts $log "[$inst getName] [$from getName] [$to getName]"
    lappend swapped [$inst getName]
  }
  timing_line [format "recover batch at %d ps: %d tried, %d kept, %d swapped back, %d passes" $threshold $tried [llength $batch] $back $pass]
}
close $log
file rename -force $build/reports/6_recover_swaps.txt.partial $build/reports/6_recover_swaps.txt

timing_line "recover result"
flavour_counts "recover result"
if {![meets]} {
  puts "recover: FAIL, the result misses a target"
  exit 1
}
puts "recover: [llength $swapped] swaps"
write_db $build/6_recover.odb
