# Spare cell groups for metal-only fixes, placed after both clock trees (sourced by flow/cts.tcl)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cells of a group, all RVT
set spare_cells {
  nand2_0 NAND2xp33_ASAP7_75t_R
  nand2_1 NAND2xp33_ASAP7_75t_R
  nor2_0 NOR2xp33_ASAP7_75t_R
  nor2_1 NOR2xp33_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  aoi22 AOI22xp33_ASAP7_75t_R
  oai22 OAI22xp33_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set group_width 0
dict for {cell master} $spare_cells {
  incr group_width [[[ord::get_db] findMaster $master] getWidth]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the design"
  }
}

# grid
# Equal columns and rows over the core, one group at the middle of each. The limit is 30 um
# between neighbouring groups, but the grid aims at 29 um, so that legalization, which moves a
# spare by a micron or so, cannot take a group past the limit.
set pitch_limit 29.0
set columns [expr {int(ceil([$core dx] / ($pitch_limit * $dbu)))}]
set grid_rows [expr {int(ceil([$core dy] / ($pitch_limit * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]

# group targets
# A grid point off the rows (over an SRAM, its halo or the gap between banks 1 and 2) moves to the
# nearest row point inside its own grid cell, and a grid cell that holds no row gets no group.
# A row belongs to the grid cell that holds its middle.
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [list [$row getBBox] [$row getOrient]]
}
set targets {}
set moved 0
set farthest 0.0
set empty 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set west [expr {[$core xMin] + $column * $pitch_x}]
    set east [expr {$west + $pitch_x}]
    set south [expr {[$core yMin] + $grid_row * $pitch_y}]
    set north [expr {$south + $pitch_y}]
    set grid_x [expr {($west + $east) / 2}]
    set grid_y [expr {($south + $north) / 2}]
    set best {}
    foreach entry $row_boxes {
      lassign $entry box orient
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set low [expr {max($west, [$box xMin])}]
      set high [expr {min($east, [$box xMax])}]
      if {$middle < $south || $middle >= $north || $low >= $high} {
        continue
      }
      set x [expr {min(max($grid_x, $low), $high)}]
      set y [expr {min(max($grid_y, [$box yMin]), [$box yMax])}]
      set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $box $orient]
      }
    }
    if {$best eq ""} {
      incr empty
      continue
    }
    lassign $best distance x box orient
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance / $dbu)}]
    }
    # The group is laid along its row around the target and kept inside the row's ends.
    set start [expr {round($x - $group_width / 2.0)}]
    set start [expr {max([$box xMin], min($start, [$box xMax] - $group_width))}]
    dict set targets "$column $grid_row" [list $start [$box yMin] $orient]
  }
}
puts "spares: $moved grid points moved onto the rows (at most [format %.2f $farthest] um),\
  $empty grid cells without rows"

# cells and tie nets
set spares {}
set wanted {}
dict for {place target} $targets {
  lassign $place column grid_row
  lassign $target x y orient
  set prefix "spare_${column}_${grid_row}"
  set tie [odb::dbNet_create $block "${prefix}_tie"]
  dict for {cell master} $spare_cells {
    set name "${prefix}_$cell"
    place_inst -name $name -cell $master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient -status PLACED
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || $cell eq "tielo"} {
        $iterm connect $tie
      }
    }
    lappend spares $inst
    dict set wanted $name [list $x $y]
    incr x [[$inst getMaster] getWidth]
  }
}
global_connect

# legal sites
# Every other cell is locked while the spares are legalized, so that only the spares move, each
# to the nearest free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A spare more than 5 um from its place in the group stops the stage, since it would no longer
# sit at its grid point.
set displacement_limit [expr {5.0 * $dbu}]
set largest 0
foreach inst $spares {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] final_x final_y
  set largest [expr {max($largest, abs($final_x - $x) + abs($final_y - $y))}]
}
puts "spares: largest move in legalization [format %.2f [expr {double($largest) / $dbu}]] um"
if {$largest > $displacement_limit} {
  error "spares: a spare moved more than [expr {$displacement_limit / $dbu}] um in legalization"
}

# Resizing, buffering and removal pass them by.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_tie]

puts [format "spares: %d groups, %d cells, pitch %.2f um by %.2f um" [dict size $targets] [llength $spares] \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
