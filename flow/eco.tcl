# Timing ECO on the routed database: repair on extracted parasitics
#
# flow/eco_extract.tcl writes the parasitics first.
# Slew, load, setup and hold are repaired at both corners on parasitics extracted from the
# routed wires. Only the cells that the repair adds, resizes or moves, and their nets, lose their
# wires; those nets and cells are listed in reports/6_eco_nets.txt and reports/6_eco_cells.txt,
# and flow/eco_route.py routes the nets while every other net is held. With nothing to repair the list is empty and the
# database passes through unchanged.
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/$::env(ECO_INPUT)
source [file join [file dirname [info script]] corners.tcl]
file mkdir $build/reports

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# parasitics, extracted from the same database in a session of its own (flow/eco_extract.tcl),
# since extraction drops the router's patches from the wires in memory
set spef $build/reports/6_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc timing_line {label} {
  puts [format "%s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), slew %d (closest %.1f%% inside), load %d" $label \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [expr {100 * [sta::max_slew_check_slack_limit]}] \
    [sta::max_capacitance_violation_count]]
}
timing_line "routed"

set nets_file $build/reports/6_eco_nets.txt
proc pass_through {message} {
  global build nets_file
  puts "eco: $message"
  foreach file [list $nets_file $build/reports/6_eco_cells.txt] {
    set f [open $file w]
    close $f
  }
  write_db $build/6_eco_repaired.odb
  exit
}

# ECO=none passes the routed database through unrepaired, with its timing reported above.
if {[info exists ::env(ECO)] && $::env(ECO) eq "none"} {
  pass_through "ECO=none, nothing repaired"
}

# Slew and load are held 5% inside their limits, as the global-route repair holds them 20%
# inside, so that no net is left a picosecond under the limit for the next reroute beside it to
# push over (run route-4: 319.4 ps against 320 at SS after its last round).
set design_margin 5
set near_limit [expr {[sta::max_slew_check_slack_limit] < $design_margin / 100.0
  || [sta::max_capacitance_check_slack_limit] < $design_margin / 100.0}]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] \
  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Release 1.2 keeps at least +15 ps of setup at SS and +5 ps of hold at FF, so the repair runs
# whenever either is short of its margin, one above the goal.
set setup_margin 16
set hold_margin 6
if {$failing == 0 && !$near_limit && [sta::worst_slack -max] >= $setup_margin
    && [sta::worst_slack -min] >= $hold_margin} {
  pass_through "nothing to repair"
}

# Cells as they stand, with the net on each pin, to find what the repair touches: a cell that
# changed master, place or any pin's net. The pins' nets matter since a swap of two input pins
# changes no master or place: the swapped nets must be routed again, or their wires would still
# reach the other pin.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
# Setup is repaired by threshold swaps and upsizing only. A pin swap leaves the timer no
# parasitics on the swapped nets, which it then takes as wireless: in run route-6 a swap looked
# like +18 ps on the worst path and gave nothing once routed. Buffering on the extracted nets
# crashed the repair on run route-6's third-round database.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap,sizeup" -skip_pin_swap -verbose
# Hold takes the flow's delay cell. The margin (6 ps, set above) is one above release 1.2's goal
# at FF, since sign-off's extraction differs from ours by a few tenths of a picosecond.
set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cell

# Cells that the repair left as they were are locked while the new and resized ones are
# legalized, so that legalization moves no routed cell and rips up no more wires than it must.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets of every added, resized or moved cell lose their wires. A cell that kept its master and
# place but has a pin on another net (a load moved behind a new buffer) is not changed itself;
# only the nets of those pins, old and new, lose their wires.
set touched {}
set changed {}
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $now 0 2]} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  } elseif {[dict get $before $name] ne $now} {
    set old_pins [lindex [dict get $before $name] 3]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set old [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      if {$old ne ($net eq "NULL" ? "" : [$net getName])} {
        touch $net
        if {$old ne ""} {
          touch [$block findNet $old]
        }
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set f [open $nets_file w]
puts $f [join [lsort [dict keys $touched]] "\n"]
close $f
set f [open $build/reports/6_eco_cells.txt w]
puts $f [join [lsort $changed] "\n"]
close $f
write_db $build/6_eco_repaired.odb
