# Netlist and traced scan chains of a placed database (SCAN_DB, SCAN_OUT)
set out $::env(SCAN_OUT)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $out/vesoul_rf.v

# Ports and nets of one name
# write_verilog names a net by its own name, so a net that is called like a port but is not the
# port's net becomes a second driver of that port in the netlist.
set shadows {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend shadows [$bterm getName]
  }
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A spare group's flop: named as one, D and CLK on a net that only a tie cell drives, QN open
proc spare_flop {inst} {
  if {![regexp {^spare_\d+_\d+_dff$} [$inst getName]]} {
    return 0
  }
  set tie [[$inst findITerm D] getNet]
  if {$tie eq "NULL" || [[$inst findITerm CLK] getNet] ne $tie || [llength [$tie getBTerms]] > 0} {
    return 0
  }
  set driver [driver_of $tie]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]
      || ![string match "TIELO*" [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm QN] getNet]
  return [expr {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)}]
}

# flops
# Spare flops stay out of the chains. Any other plain flop, or a spare flop wired into the
# logic, is a flop outside the chains.
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr scan_flops
  } elseif {[string match "DFF*" $master]} {
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      lappend plain_flops [$inst getName]
    }
  }
}

# chains, traced from each scan_out back to its scan_in
set file [open $out/chains.txt w]
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops 0
  set inverters 0
  set end "open"
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set end "undriven net [$net getName]"
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      set end [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      if {[string match "INV*" $master]} {
        incr inverters
      }
      set net NULL
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    } else {
      set end "[$inst getName] ($master)"
      break
    }
  }
  if {$end ne "scan_in\[$chain\]"} {
    puts "chain $chain: the trace from scan_out ends at $end"
    set flops 0
  }
  puts $file "$chain $flops [expr {($flops + $inverters) % 2}]"
  incr chain
}
close $file

set file [open $out/netlist_checks.txt w]
puts $file "scan_flops $scan_flops"
puts $file "spare_flops $spare_flops"
foreach name $plain_flops {
  puts $file "plain_flop $name"
}
foreach name $shadows {
  puts $file "shadowed_port $name"
}
close $file
puts "wrote $out/vesoul_rf.v, $chain chains traced, $scan_flops scan flops, $spare_flops spare flops,\
  [llength $plain_flops] other flops, [llength $shadows] ports shadowed by a net"
