# Global route with congestion and M6 reports, timing repair on routed parasitics, antennas
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/5_cts.odb
source [file join [file dirname [info script]] corners.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
file mkdir $build/reports

# layers
# Signals stay on M2 to M7. The clock layer range binds only the clock nets that drive no register
# or macro (the global router's non-leaf clock nets): the trunk, the H-tree's levels, the clock
# ports' nets and the apb_clk root, 39 nets. They take M5 to M7, as the architecture plans the
# trunk; the leaf nets keep M2 to M7. The floorplan's M4-M7 is raised here, from this stage on
# (run route-3 left the trunk on M4 and M5 with the platform's M4).
set_routing_layers -signal M2-M7 -clock M5-M7

# M2 carries the cell pins' access and the M2 rails, and M3 most of the local escapes, so they
# keep half and a third of their tracks free for the detailed router. Above them the platform's
# quarter stays.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Back-to-back macro gaps
# Where two macros face each other with their pinless edges (the 4 um between bank 1 and bank 2,
# in each row), the gap holds no cell and no pin, only wires that pass through. In run route-6
# the router sent the wb_reg[1] net 117 um down the high row's gap on M3 (5.0 kohm, 102.5 ps of
# wire, 310 ps of slew at its end), and its paths into the write rows missed setup by 26.6 ps
# after routing, beyond what the ECO could repair. M2 and M3 are blocked in such gaps, so a net
# that crosses a macro row north to south takes M5 or M7 over the macros. A pin on a facing edge
# stops the stage.
set gap_layers {M2 M3}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set gaps 0
foreach west $macros {
  foreach east $macros {
    set wb [$west getBBox]
    set eb [$east getBBox]
    set width [expr {[$eb xMin] - [$wb xMax]}]
    set low [expr {max([$wb yMin], [$eb yMin])}]
    set high [expr {min([$wb yMax], [$eb yMax])}]
    if {$width <= 0 || $width > 6 * $dbu || $high <= $low} {
      continue
    }
    foreach {inst edge side} [list $west [$wb xMax] east $east [$eb xMin] west] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {abs([$pin xMax] - $edge) < $dbu || abs([$pin xMin] - $edge) < $dbu} {
          error "macro gap: [$inst getName] has pin [[$iterm getMTerm] getName] on its $side edge"
        }
      }
    }
    foreach layer $gap_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$wb xMax] $low [$eb xMin] $high
    }
    puts [format "macro gap: %s to %s, %.2f um wide, %.1f um high, %s blocked" [$west getName] \
      [$east getName] [expr {double($width) / $dbu}] [expr {double($high - $low) / $dbu}] $gap_layers]
    incr gaps
  }
}
if {$gaps == 0} {
  error "macro gap: no back-to-back gap found"
}

# global route
set congestion $build/reports/6_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion -verbose
set guides $build/reports/6_route.guide
write_guides $guides

# M6 over the macros
# Over a macro M6 is the only free horizontal layer. For each macro we count, in every gcell
# column, the nets whose M6 guides cross its height, against the M6 tracks left there by the
# supply straps.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_tracks [$m6_grid getGridY]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

# M6 guides: {net {x1 y1 x2 y2} ...}
set m6_guides {}
set file [open $guides]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
    lappend m6_guides [list $net {*}[lrange $line 0 3]]
  } elseif {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
    set net $line
  }
}
close $file

set gcell [expr {[lindex [lsort -integer [lmap guide $m6_guides {expr {[lindex $guide 3] - [lindex $guide 1]}}]] 0]}]
set m6_report [open $build/reports/6_m6_over_macros.rpt w]
puts $m6_report [format "%-28s %8s %8s %8s %8s" macro tracks "max use" "mean use" "max pct"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set free 0
  foreach y $m6_tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      lassign $strap low high west east
      if {$y >= $low - 40 && $y <= $high + 40 && $west < [$box xMax] && $east > [$box xMin]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set columns {}
  foreach guide $m6_guides {
    lassign $guide net x1 y1 x2 y2
    if {$y2 <= [$box yMin] || $y1 >= [$box yMax] || $x2 <= [$box xMin] || $x1 >= [$box xMax]} {
      continue
    }
    for {set x [expr {max($x1, [$box xMin])}]} {$x < min($x2, [$box xMax])} {incr x $gcell} {
      dict set columns [expr {($x - [$box xMin]) / $gcell}] $net 1
    }
  }
  set most 0
  set sum 0
  set count [expr {max(1, ([$box xMax] - [$box xMin]) / $gcell)}]
  dict for {column nets} $columns {
    set most [expr {max($most, [dict size $nets])}]
    incr sum [dict size $nets]
  }
  puts $m6_report [format "%-28s %8d %8d %8.1f %7.1f%%" [$inst getName] $free $most \
    [expr {double($sum) / $count}] [expr {100.0 * $most / max(1, $free)}]]
}
close $m6_report
puts [exec cat $build/reports/6_m6_over_macros.rpt]

# overflow stops the stage
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route overflow, see $congestion"
}
puts "global route: no overflow"

estimate_parasitics -global_routing
puts "after global route: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# timing repair on global-route parasitics
# Placement estimates miss the detours around the macros, so setup and hold are repaired again
# here, with the router updating only the nets that changed.
global_route -start_incremental
# Margins cover what detailed routing and extraction take back: run route-2 lost 22 ps of setup
# from this stage to sign-off (-22.4 ps after a repair to 0 ps), and its slew at SS rose past the
# limit on scan and test-enable nets (427 ps against 320). Hold keeps the tree stage's margin of
# 5 ps and its delay cell, since every hold cell counts against release 1.2's goal (a margin of 20
# here found 11,260 endpoints to repair in run route-3). Endpoints that routing takes below the
# margin are left to the ECO stage on extracted parasitics. The platform's cells outside the
# flow's set are kept out of this repair too; in release 1.1 this stage alone had no such list.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 25 -repair_tns 50 -max_iterations 400 -verbose
# Area and power recovery: cells on paths with setup slack to spare are sized down or given a
# slower threshold flavour, keeping the repair's 25 ps of setup margin. The mended RTL of run
# route-12 placed with 60 um2 more standard cells than runs route-10 and route-11 at this stage
# (10,047.7 um2 without taps, against their final 9,988.6 and release 1.2's goal of 10,000), and
# the ECO rounds only add area. On that stage's database, with placement parasitics, this
# recovery resized 4,968 cells and took 200 um2 off with the worst setup slack unchanged
# (-0.43 ps). Hold is repaired after it.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -recover_power 100 -setup_margin 25 -verbose

# The recovery sizes drivers down without checking slew (OpenROAD issue "repair_timing
# -recover_power generates DRV violations"). In run route-12 it left 7,082 pins over the limit
# here and 5,064 after detailed route, and the first ECO round's 480 buffers then put the design
# over release 1.2's cell goal. A second repair_design here added 748 buffers and took the
# recovered area back. So the driver of each net that the recovery took inside the 20% margin
# gets its earlier master back; on route-12's tree database that was 595 drivers and 91 of the
# 196 um2 recovered. A stronger driver loads its own driver more, hence the passes. The
# libraries' limit is 320 ps at every corner, and the SRAM pins keep their own 227 ps.
set slew_limit 320
set slew_report $build/reports/6_grt_recover_slew.rpt
set_max_transition [expr {0.8 * $slew_limit}] [current_design]
for {set pass 1} {$pass <= 4} {incr pass} {
  report_check_types -max_slew -violators > $slew_report
  set restored {}
  set kept 0
  set file [open $slew_report]
  while {[gets $file line] >= 0} {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    # The timer names pins without escapes; the database escapes an instance's brackets.
    set name [lindex [regexp -inline {\S+} $line] 0]
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$term eq "NULL"} {
      error "recovery slew: pin $name not found in the database"
    }
    set net [$term getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $restored [$driver getName]]} {
      continue
    }
    set before [dict get $masters [$driver getName]]
    if {$before ne [[$driver getMaster] getName]} {
      replace_cell [$driver getName] $before
      dict set restored [$driver getName] 1
    } else {
      incr kept
    }
  }
  close $file
  puts "recovery slew pass $pass: [dict size $restored] drivers restored, $kept violating pins with an unchanged driver"
  if {[dict size $restored] == 0} {
    break
  }
}
set_max_transition $slew_limit [current_design]
puts "after recovery: setup [format %.1f [sta::worst_slack -max]] ps, slew [sta::max_slew_violation_count], load [sta::max_capacitance_violation_count], design area [format %.1f [expr {[rsz::design_area] * 1e12}]] um2"
set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
unset_dont_use $hold_cell
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $hold_cell
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route overflow after repair, see $congestion"
}
estimate_parasitics -global_routing
puts "after repair: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
puts "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"


# antennas
# ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build/reports/6_antenna_global.rpt] > 0} {
  repair_antennas -iterations 5
}

write_db $build/6_1_grt.odb
