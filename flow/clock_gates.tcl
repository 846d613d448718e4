# Clock gate cloning ahead of the tree
#
# Each RTL clock gate drives a whole slot, operand or lane, 96 to 544 registers, and the tree
# builder then hangs a tree of two or three levels behind it. That put every gated register
# 100 ps behind the ungated ones, and the builder padded the ungated ones to match. Here every
# gate is copied until each copy drives at most clone_size registers that lie close together,
# so that a copy takes the place of a leaf buffer and drives its registers directly. The
# copies share the enable and test enable nets, so the logic is unchanged. Each copy is sized
# to its load, so that the last stage takes about the same time everywhere.
set clone_size 16
set clone_span [expr {30 * $dbu}]

# Master for a leaf driver of a given load: {loads master} pairs, smallest first
proc sized_master {sizes loads} {
  foreach {most name} $sizes {
    if {$loads <= $most} {
      break
    }
  }
  return [[ord::get_db] findMaster $name]
}
# The copies switch every cycle, and an SLVT gate takes about 45% more energy per edge than an
# LVT one, so they are LVT: 1.1 mW less in the power virus for 8 ps more insertion (run cts-4).
set gate_sizes {3 ICGx1_ASAP7_75t_L 8 ICGx2_ASAP7_75t_L 1000 ICGx4_ASAP7_75t_L}

# Registers split in two along the longer side of their box, until each group is small enough
# in count and in width plus height
proc split_loads {loads size span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $size && $width + $height <= $span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach iterm $loads {
    set xy [lrange [$iterm getAvgXY] 1 2]
    lappend sorted [list $iterm {*}$xy]
  }
  set sorted [lsort -integer -index $index $sorted]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_loads $low $size $span] [split_loads $high $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clone_count 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    puts "clock gates: [$gate getName] drives nothing and is left as it is"
    continue
  }
  set groups [split_loads $loads $clone_size $clone_span]

  # The first group stays on the original gate, which moves to its registers.
  set number 0
  foreach group $groups {
    set master [sized_master $gate_sizes [llength $group]]
    if {$number == 0} {
      set copy $gate
      set net $gated
      $gate swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_clone$number"]
      foreach pin {CLK ENA SE VDD VSS} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] -> x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr number
  }
}
puts "clock gates: [llength $gates] in the RTL, $clone_count copies added"
