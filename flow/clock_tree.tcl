# core_clk tree, built by hand
#
# The tree is an H-tree of four-way branches over the core, so every branch of one level has
# the same wire length. A buffer at the clock pin drives the trunk to the core's center. From
# there three levels of buffers split the core into 4, 16 and 64 rectangles, and in each of the
# 64 a buffer for every dozen leaf drivers drives them. The leaf drivers are the clock gate copies
# of clock_gates.tcl and one buffer for each small group of ungated registers, so every register
# sits the same number of stages from the pin. Each SRAM has a buffer at its clock pin, and the
# SRAM buffers of one of the 16 rectangles hang from a driver of their own at its center, one
# stage ahead of the registers, because the SRAM inputs need 50 ps of hold at every corner.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set half_master $leaf_master
set half_offset [expr {round(5.4 * $dbu)}]
set half_sizes {8 BUFx12_ASAP7_75t_SL 1000 BUFx16f_ASAP7_75t_SL}
# register leaf buffers LVT, as the clock gate copies (clock_gates.tcl)
set leaf_sizes {3 BUFx4_ASAP7_75t_L 8 BUFx6f_ASAP7_75t_L 1000 BUFx12_ASAP7_75t_L}
set leaf_size 16
set leaf_span [expr {30 * $dbu}]
set last_size 12
set core [$block getCoreArea]
set clock_net [[$block findBTerm core_clk] getNet]

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A buffer driving a new net, its input left open
proc clock_buffer {master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  return $inst
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ungated registers and SRAMs
set sink_count [llength [::tree_arrival::sinks $clock_net]]
set registers {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers $iterm
  }
}

# leaf buffers for the ungated registers, in groups that lie close together
set leaf_count 0
foreach group [split_loads $registers $leaf_size $leaf_span] {
  set buffer [clock_buffer [sized_master $leaf_sizes [llength $group]] "clktree_leaf_$leaf_count"]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  place_at $buffer {*}[centroid $group]
  incr leaf_count
}

# A buffer beside each SRAM's clock pin, 2 um into the channel
set sram_buffers {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set buffer [clock_buffer $leaf_master "clktree_sram_[string map {. _} [$inst getName]]"]
  dict set sram_buffers [$buffer getName] 1
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  lassign [$iterm getAvgXY] -> x y
  set box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $gap - [[$buffer getMaster] getWidth] : [$box xMax] + $gap}]
  place_at $buffer $x $y
  incr leaf_count
}

# Repeaters on a branch, evenly spaced along its path, first along x and then along y. A
# repeater that would land on an SRAM slides along the path to the nearest free point.
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {3 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc path_point {x0 y0 x1 y1 distance} {
  set along_x [expr {abs($x1 - $x0)}]
  if {$distance <= $along_x} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set rest [expr {$distance - $along_x}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

proc repeat_branch {net x0 y0 x1 y1 count name} {
  global repeater_master dbu
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1.0)}]
    set best {}
    for {set step 0} {$step < $length} {incr step $dbu} {
      foreach candidate [list [expr {$distance - $step}] [expr {$distance + $step}]] {
        if {$candidate < 0 || $candidate > $length} {
          continue
        }
        set point [path_point $x0 $y0 $x1 $y1 $candidate]
        if {![on_macro {*}$point]} {
          set best $point
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      set best [path_point $x0 $y0 $x1 $y1 $distance]
    }
    set repeater [clock_buffer $repeater_master "${name}_repeater$index"]
    [$repeater findITerm A] connect $net
    place_at $repeater {*}$best
    set net [[$repeater findITerm Y] getNet]
  }
  return $net
}

# leaf drivers by location
set drivers {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend drivers $iterm
  }
}
foreach inst [$block getInsts] {
  if {[string match clktree_* [$inst getName]]} {
    lappend drivers [$inst findITerm A]
  }
}

# H-tree
# Each node takes a rectangle and returns the input pins of the buffers that drive it. At the
# last level the leaf drivers inside the rectangle are split into groups of at most last_size,
# each driven from its centroid, because the rectangles over the collectors hold up to 40 of
# them. The other levels sit at the rectangle's center and drive the four quarters. SRAM buffers
# are passed up from the last level to the node above it.
proc htree_node {level levels x0 y0 x1 y1 drivers name} {
  global branch_master trunk_master half_master half_offset half_sizes branch_repeaters last_size leaf_span core
  global sram_buffers
  set inside {}
  foreach iterm $drivers {
    # A pin just outside the core, such as a gate copy's in the top row, counts at the edge.
    lassign [$iterm getAvgXY] -> x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend inside $iterm
    }
  }
  if {[llength $inside] == 0} {
    return {}
  }
  if {$level == $levels} {
    set inputs {}
    set grouped {}
    foreach iterm $inside {
      if {[dict exists $sram_buffers [[$iterm getInst] getName]]} {
        lappend inputs $iterm
      } else {
        lappend grouped $iterm
      }
    }
    if {[llength $grouped] == 0} {
      return $inputs
    }
    set number 0
    foreach group [split_loads $grouped $last_size $leaf_span] {
      set buffer [clock_buffer $branch_master "${name}_$number"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      place_at $buffer {*}[centroid $group]
      lappend inputs [$buffer findITerm A]
      incr number
    }
    return $inputs
  }
  set x_mid [expr {($x0 + $x1) / 2}]
  set y_mid [expr {($y0 + $y1) / 2}]

  # The node before the last drives the most wire of any buffer in the tree, and a single
  # BUFx24 there drew 68 to 75 uA at one spot in the channels (run route-4). It is split in two
  # halves 10.8 um apart: the west half drives the two west quarters and the east half the two
  # east ones.
  if {$level == $levels - 1} {
    set drivers_here [list [clock_buffer $half_master "${name}_w"] [clock_buffer $half_master "${name}_e"]]
    place_at [lindex $drivers_here 0] [expr {$x_mid - $half_offset}] $y_mid
    place_at [lindex $drivers_here 1] [expr {$x_mid + $half_offset}] $y_mid
  } else {
    set master [expr {$level == 2 ? $branch_master : $trunk_master}]
    set drivers_here [list [clock_buffer $master $name]]
    place_at [lindex $drivers_here 0] $x_mid $y_mid
  }
  set quarter 0
  set sram_inputs {}
  foreach {qx0 qx1} [list $x0 $x_mid $x_mid $x1] {
    foreach {qy0 qy1} [list $y0 $y_mid $y_mid $y1] {
      set driver [lindex $drivers_here [expr {[llength $drivers_here] == 2 ? $quarter / 2 : 0}]]
      set net [[$driver findITerm Y] getNet]
      lassign [$driver getLocation] driver_x driver_y
      foreach child [htree_node [expr {$level + 1}] $levels $qx0 $qy0 $qx1 $qy1 $inside "${name}_$quarter"] {
        if {[dict exists $sram_buffers [[$child getInst] getName]]} {
          lappend sram_inputs $child
          continue
        }
        lassign [[$child getInst] getLocation] child_x child_y
        set count [lindex $branch_repeaters [expr {$level - 1}]]
        $child connect [repeat_branch $net $driver_x $driver_y $child_x $child_y $count "[[$child getInst] getName]"]
      }
      incr quarter
    }
  }

  # A half drives 1 to 16 last-level buffers. As a BUFx12 with 13 of them over the collectors it
  # took 47 ps against 31 ps with one, and its registers were the latest sinks, so a half with
  # more than eight loads is a BUFx16f. A BUFx16f for lighter halves too only loads the node
  # above and makes every sink later.
  if {$level == $levels - 1} {
    foreach driver $drivers_here {
      set loads 0
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      $driver swapMaster [sized_master $half_sizes $loads]
    }
  }

  # SRAM driver
  # It shares the halves' branch from the node above and drives only the SRAM buffers, so the
  # SRAM clock pins arrive about 35 ps (SS) and 23 ps (FF) ahead of the registers that write
  # them. Fed one level higher, they would come another 55 ps earlier, outside the skew window.
  if {[llength $sram_inputs] > 0} {
    set sram_driver [clock_buffer $branch_master "${name}_sram"]
    place_at $sram_driver $x_mid $y_mid
    foreach iterm $sram_inputs {
      $iterm connect [[$sram_driver findITerm Y] getNet]
    }
    lappend drivers_here $sram_driver
  }
  return [lmap driver $drivers_here {$driver findITerm A}]
}

# The branches of the first level are 131 um long and get one repeater halfway. The trunk and
# these branches run with the non-default rule, mostly on M6 and M7, whose resistance is about
# a third of the single-width M5 that the placement estimate assumes, so more repeaters would
# only add buffer delay.
set branch_repeaters {1 0 0 0}

# Every leaf driver leaves the port's net here, and the tree's root joins it again below.
foreach iterm $drivers {
  $iterm disconnect
}
set root [lindex [htree_node 1 4 [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}] \
  $drivers clktree_h] 0]

# trunk from the clock pin to the center, about 150 um with one repeater
# The halfway point lies on a south-row macro, so the repeater slides south to the band's edge.
set trunk [clock_buffer $trunk_master clktree_trunk]
[$trunk findITerm A] connect $clock_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [expr {[$core yMin] + 2 * $dbu}]
place_at $trunk $trunk_x $trunk_y
lassign [[$root getInst] getLocation] root_x root_y
$root connect [repeat_branch [[$trunk findITerm Y] getNet] $trunk_x $trunk_y $root_x $root_y 1 clktree_trunk]

# Every leaf driver must be back on the tree, and every register and SRAM behind one.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clktree_* [$inst getName]]} {
    incr tree_buffers
  }
}
foreach iterm $drivers {
  if {[$iterm getNet] eq "NULL"} {
    error "core_clk tree: leaf driver [[$iterm getInst] getName] has no clock"
  }
}
set sinks [llength [::tree_arrival::sinks $clock_net]]
if {$sinks != $sink_count} {
  error "core_clk tree: $sinks sinks behind the tree, $sink_count before it"
}
puts "core_clk tree: $tree_buffers buffers, $leaf_count of them leaf buffers for registers and SRAMs, [llength $drivers] leaf drivers"
