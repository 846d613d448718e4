# Static IR estimate on the placed database: power virus at SS, both rails fed at the bumps
set build $::env(FLOW_BUILD)
read_db $build/4_place.odb
set ::env(FLOW_SDC) [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]
source [file join [file dirname [info script]] timing.tcl]
set supply 0.63

# top-layer resistance
# The platform gives M8 and M9 none (PSM-0021). These are the extraction rules' values, per um
# of the layer's minimum width as for the lower layers, about 0.34 and 0.36 ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# power virus activity
# No gate-level virus simulation exists yet, so the activity is set by hand. The virus inverts the
# operand data every cycle, so the read, collector and output registers toggle every cycle.
# Inputs and every other register take random data (one toggle in two cycles), and the clock
# gates are taken as always enabled.
set_power_activity -input -activity 0.5 -duty 0.5
set operand_outputs {}
set other_outputs {}
foreach pin [all_registers -output_pins] {
  set name [get_full_name $pin]
  if {[string match {u_bank?.read_*} $name] || [string match {u_collector_*} $name] \
        || [string match {u_swizzle_*} $name]} {
    lappend operand_outputs $pin
  } elseif {![string match {*u_macro*} $name]} {
    lappend other_outputs $pin
  }
}
set_power_activity -pins $operand_outputs -activity 1.0 -duty 0.5
set_power_activity -pins $other_outputs -activity 0.5 -duty 0.5
puts "activity 1.0 on [llength $operand_outputs] register outputs, 0.5 on [llength $other_outputs]"
report_power

# macro power
# The macro models carry a clock-pin figure (about 3 mW) that the solver would add to a fixed
# instance power, so each macro gets 12 mW less what its model already gives.
# The macros are picked by their master, since a name pattern also takes the tree's buffer beside
# each SRAM (clktree_sram_*_u_macro): given 12 mW, one buffer showed a drop of 2.2 V on the
# global-route database of run route-1.
set macro_power 0.012
set scene [sta::cmd_scene]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  set model_power [lindex [sta::instance_power $macro $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power - $model_power}]
  incr macros
}
if {$macros != 8} {
  error "IR estimate: $macros macros found, 8 expected"
}

# bump feed points
# Each bump feeds its rail at points 4 um apart along the rail's M9 straps inside the 16 um
# square centered on the site. The sites follow the rule in pdn.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {[$die xMax] / double($dbu) / 2.0}]
set center_y [expr {[$die yMax] / double($dbu) / 2.0}]
set bump_pitch 50.0
set columns [expr {int(floor($center_x / $bump_pitch))}]
set rows [expr {int(floor($center_y / $bump_pitch))}]

proc write_sources {net_name voltage file_name} {
  global block dbu center_x center_y bump_pitch columns rows
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set out [open $file_name w]
  set points 0
  for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
    for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
      set net [expr {($column + $row + $columns + $rows) % 2 == 0 ? "VDD" : "VSS"}]
      if {$net ne $net_name} {
        continue
      }
      set site_x [expr {$center_x + $column * $bump_pitch}]
      set site_y [expr {$center_y + $row * $bump_pitch}]
      foreach strap $straps {
        lassign $strap x y_low y_high
        if {abs($x - $site_x) > 8.0} {
          continue
        }
        for {set step -2} {$step <= 2} {incr step} {
          set y [expr {$site_y + 4.0 * $step}]
          if {$y >= $y_low && $y <= $y_high} {
            puts $out [format "%.3f,%.3f,0.1,%g" $x $y $voltage]
            incr points
          }
        }
      }
    }
  }
  close $out
  puts "$net_name: $points feed points in $file_name"
}

# drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
write_sources VDD $supply $build/vdd_sources.csv
write_sources VSS 0 $build/vss_sources.csv
analyze_power_grid -net VDD -vsrc $build/vdd_sources.csv -voltage_file $build/vdd_voltage.csv
analyze_power_grid -net VSS -vsrc $build/vss_sources.csv -voltage_file $build/vss_voltage.csv

# drop maps
# The maps need the GUI, so the script runs under openroad -gui (offscreen). They are read on
# the M2 rails, where the macros show as blanks: their own drop is the one reported for their pins.
set die_area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/IR Drop" visible true
gui::set_heatmap IRDrop Layer M2
gui::set_heatmap IRDrop GridX 4
gui::set_heatmap IRDrop GridY 4
gui::set_heatmap IRDrop ShowLegend 1
foreach net {VDD VSS} {
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop rebuild
  save_image -area $die_area -resolution 0.6 $build/ir_[string tolower $net].png
}

# local part
# Fed over every M9 strap, the grid shows only the drop below the top straps, and the
# difference from the bump-fed run is the spreading on M8 and M9.
analyze_power_grid -net VDD

exit
