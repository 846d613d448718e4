# ECO 1 netlist edit: the write age count of each bank, on the release 1.0 database
#
# Every object is found by query. The cut points, in terms of rf_wb_buffer.v:
#   head_valid_q[b]  QN of the head-valid flop (its state, inverted)
#   commit[b]        the arbiter's bank_we[b], taken ahead of its buffers and of the BIST
#                    multiplexer that feeds the macros' we_in (see functional_terms)
#   rst              core_rst, from the nearest buffer of its tree
#   full_kept[b]     the D net of head_full_q[b] (with the reset folded in), which becomes
#                    head_full_q <= full_kept | aged_next, the urgent flag
# The new flops are the RTL's age_q and aged_q, under the names synthesis gives them, so the
# equivalence check pairs them with the reference netlist's. Like every flop here they store the
# next state at D and give it inverted at QN.
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $::env(ECO1_START)
source [file join [file dirname [info script]] corners.tcl]
file mkdir $build/reports

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco1: no master $name"
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# back through buffers to the net of the first other driver
proc root_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# flops in the fan-in of a net, at most depth gates back, buffers not counted
proc cone_flops {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [$inst getName]]
  }
  if {![is_buffer $inst]} {
    if {$depth == 0} {
      return {}
    }
    incr depth -1
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[cone_flops [$iterm getNet] $depth]
    }
  }
  return $flops
}

# Flops of the released registers, by register name and bank
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_wb_buffer\.(head_full_q|head_valid_q)\\\[([0-3])\\\]} [$inst getName] -> register bank]} {
    dict set flops $register $bank $inst
  }
  if {[regexp {^u_arbiter\.merge_cycle\\\[([0-3])\\\]} [$inst getName] -> bank]} {
    dict set flops merge_cycle $bank [$inst getName]
  }
  if {[regexp {^u_core_rst_sync\.stable_n} [$inst getName]]} {
    set reset_sync $inst
  }
}
foreach register {head_full_q head_valid_q merge_cycle} {
  if {![dict exists $flops $register] || [dict size [dict get $flops $register]] != 4} {
    error "eco1: four flops of $register not found"
  }
}

# Functional commit of bank b. Walking back from the low macro's we_in through the BIST
# multiplexer, nets whose fan-in holds both the BIST controller and the bank's merge_cycle flop are
# followed, and the first nets that hold merge_cycle but no BIST flop are the functional terms.
# Synthesis kept bank_we as one net in some banks and folded it into the multiplexer's AND term
# in others, where its two halves (take-write or merge, and merge or not partial) enter that term
# side by side. The commit is then rebuilt from them with one AND2.
proc functional_terms {bank merge_flop} {
  set block [ord::get_db_block]
  set macro ""
  foreach inst [$block getInsts] {
    if {[string match "u_bank$bank.u_sram_lo*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    error "eco1: no low macro in bank $bank"
  }
  set queue [list [root_of [[$macro findITerm we_in] getNet]]]
  set terms {}
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set cone [cone_flops $net 6]
    if {[lsearch -exact $cone $merge_flop] < 0} continue
    if {[lsearch -glob $cone "u_mbist.*"] < 0} {
      set root [root_of $net]
      if {[lsearch -exact $terms $root] < 0} {
        lappend terms $root
      }
      continue
    }
    set driver [driver_of $net]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [root_of [$iterm getNet]]
      }
    }
  }
  if {[llength $terms] == 0 || [llength $terms] > 2} {
    error "eco1: bank $bank: [llength $terms] functional terms of the write enable"
  }
  return $terms
}

# the core_rst net nearest to a point, among its root and the outputs of its buffer tree
proc nearest_reset {root x y} {
  set best $root
  set best_distance inf
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [[driver_of $net] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# scan flop or scan_out port that a net reaches through buffers and inverters
proc chain_next {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# chains as stitched: the chain of every scan flop, and each chain's length
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 17} {incr chain} {
  set current [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {$current ne "NULL" && [string match "*dbInst*" $current]} {
    dict set chain_of [$current getName] $chain
    incr length
    set current [chain_next [[$current findITerm QN] getNet]]
  }
  dict set chain_length $chain $length
}
puts "eco1: chain lengths before [dict values $chain_length]"

set reset_root [[$reset_sync findITerm QN] getNet]
if {[$reset_root getName] ne "core_rst"} {
  error "eco1: reset synchronizer drives [$reset_root getName], not core_rst"
}

# Fill is taken out only around the four head_full_q flops, where the new cells go, and
# flow/eco_finish.tcl fills the rest of the gaps again.
set window 8000
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] fx fy
  foreach full [dict values [dict get $flops head_full_q]] {
    lassign [$full getLocation] x y
    if {abs($fx - $x) < $window && abs($fy - $y) < $window} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
global_route -start_incremental

# cells and nets
set added {}
set touched {}
proc new_net {name} {
  upvar touched touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set touched $name $net
  return $net
}
proc new_cell {name cell x y pins} {
  upvar added added
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $name
  return $inst
}
proc touch {net} {
  upvar touched touched
  dict set touched [$net getName] $net
}

set flop_cell SDFHx1_ASAP7_75t_L
foreach bank {0 1 2 3} {
  set full [dict get $flops head_full_q $bank]
  set valid [dict get $flops head_valid_q $bank]
  lassign [$full getLocation] x y
  set terms [functional_terms $bank [dict get $flops merge_cycle $bank]]
  set reset [nearest_reset $reset_root $x $y]
  set valid_n [[$valid findITerm QN] getNet]
  set full_d [[$full findITerm D] getNet]
  set clock [[$full findITerm CLK] getNet]
  set scan_enable [[$full findITerm SE] getNet]
  puts "eco1: bank $bank: write enable terms [lmap net $terms {$net getName}], reset [$reset getName], head valid [$valid_n getName], full D [$full_d getName]"
  foreach net [list {*}$terms $reset $valid_n $full_d] {
    touch $net
  }

  set prefix eco1_age$bank
  foreach name {run count0_n count1_n count2_n count3_n aged_n next0 next1 next2 next3 aged_next
      carry1 carry2 sum1 sum2 sum3 high_pair not_all either urgent} {
    set wire($name) [new_net ${prefix}_${name}_net]
  }

  # age count and aged flag
  set flop_names {}
  foreach bit {0 1 2 3} {
    set index [expr {4 * $bank + $bit}]
    lappend flop_names "u_wb_buffer.age_q\\\[$index\\\]\$_SDFF_PN0_" next$bit count${bit}_n
  }
  lappend flop_names "u_wb_buffer.aged_q\\\[$bank\\\]\$_SDFF_PN0_" aged_next aged_n

  # Each new flop goes into the shorter of the chains that pass within chain_reach of head_full_q,
  # ahead of that chain's flop nearest to it.
  set chain_reach 15000
  set nearest {}
  foreach {name chain} $chain_of {
    set inst [$block findInst $name]
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $chain_reach && (![dict exists $nearest $chain] || $distance < [lindex [dict get $nearest $chain] 1])} {
      dict set nearest $chain [list $inst $distance]
    }
  }
  if {[dict size $nearest] == 0} {
    error "eco1: bank $bank: no scan chain within [expr {$chain_reach / 1000}] um"
  }
  foreach {name next state} $flop_names {
    set chain ""
    foreach candidate [dict keys $nearest] {
      if {$chain eq "" || [dict get $chain_length $candidate] < [dict get $chain_length $chain]
          || ([dict get $chain_length $candidate] == [dict get $chain_length $chain]
              && [lindex [dict get $nearest $candidate] 1] < [lindex [dict get $nearest $chain] 1])} {
        set chain $candidate
      }
    }
    set successor [lindex [dict get $nearest $chain] 0]
    set chain_in [[$successor findITerm SI] getNet]
    touch $chain_in
    new_cell $name $flop_cell $x $y [list CLK $clock D $wire($next) QN $wire($state) SE $scan_enable SI $chain_in]
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $wire($state)
    dict incr chain_length $chain
    puts "eco1: bank $bank: $name in chain $chain ahead of [$successor getName]"
  }

  # commit, where it has no net of its own
  if {[llength $terms] == 1} {
    set commit [lindex $terms 0]
  } else {
    set commit [new_net ${prefix}_commit_net]
    new_cell ${prefix}_commit AND2x2_ASAP7_75t_R $x $y [list A [lindex $terms 0] B [lindex $terms 1] Y $commit]
  }

  # run = head_valid & ~commit & ~rst
  new_cell ${prefix}_run NOR3x1_ASAP7_75t_R $x $y [list A $valid_n B $commit C $reset Y $wire(run)]

  # next count = run ? count + 1 : 0
  new_cell ${prefix}_next0 AND2x2_ASAP7_75t_R $x $y [list A $wire(run) B $wire(count0_n) Y $wire(next0)]
  new_cell ${prefix}_sum1 XOR2x2_ASAP7_75t_R $x $y [list A $wire(count1_n) B $wire(count0_n) Y $wire(sum1)]
  new_cell ${prefix}_next1 AND2x2_ASAP7_75t_R $x $y [list A $wire(run) B $wire(sum1) Y $wire(next1)]
  new_cell ${prefix}_carry1 NOR2x1_ASAP7_75t_R $x $y [list A $wire(count0_n) B $wire(count1_n) Y $wire(carry1)]
  new_cell ${prefix}_sum2 XNOR2x2_ASAP7_75t_R $x $y [list A $wire(carry1) B $wire(count2_n) Y $wire(sum2)]
  new_cell ${prefix}_next2 AND2x2_ASAP7_75t_R $x $y [list A $wire(run) B $wire(sum2) Y $wire(next2)]
  new_cell ${prefix}_carry2 NOR3x1_ASAP7_75t_R $x $y [list A $wire(count0_n) B $wire(count1_n) C $wire(count2_n) Y $wire(carry2)]
  new_cell ${prefix}_sum3 XNOR2x2_ASAP7_75t_R $x $y [list A $wire(carry2) B $wire(count3_n) Y $wire(sum3)]
  new_cell ${prefix}_next3 AND2x2_ASAP7_75t_R $x $y [list A $wire(run) B $wire(sum3) Y $wire(next3)]

  # aged next = run & (aged | count == 15)
  new_cell ${prefix}_high_pair NOR2x1_ASAP7_75t_R $x $y [list A $wire(count2_n) B $wire(count3_n) Y $wire(high_pair)]
  new_cell ${prefix}_not_all NAND2x1_ASAP7_75t_R $x $y [list A $wire(carry1) B $wire(high_pair) Y $wire(not_all)]
  new_cell ${prefix}_either NAND2x1_ASAP7_75t_R $x $y [list A $wire(aged_n) B $wire(not_all) Y $wire(either)]
  new_cell ${prefix}_aged_next AND2x2_ASAP7_75t_R $x $y [list A $wire(run) B $wire(either) Y $wire(aged_next)]

  # urgent flag: head_full_q's D becomes full_kept | aged_next
  new_cell ${prefix}_urgent OR2x2_ASAP7_75t_R $x $y [list A $full_d B $wire(aged_next) Y $wire(urgent)]
  [$full findITerm D] disconnect
  [$full findITerm D] connect $wire(urgent)
}
puts "eco1: [llength $added] cells added"
puts "eco1: chain lengths after [dict values $chain_length]"

# New cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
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

# Every net on a new cell or rewired pin is routed again, with every other net held.
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}
foreach net [dict values $touched] {
  set routing [$net getWire]
  if {$routing ne "NULL"} {
    odb::dbWire_destroy $routing
  }
}
global_route -end_incremental

set f [open $build/reports/6_eco_nets.txt w]
puts $f [join [lsort [dict keys $touched]] "\n"]
close $f
set f [open $build/reports/6_eco_cells.txt w]
puts $f [join [lsort $added] "\n"]
close $f
write_db $build/6_eco_repaired.odb
