# Marker files of the detailed router and mending rounds (sourced by flow/route_finish.tcl and
# flow/eco.tcl)

# Net names in a marker file ("srcs: net:NAME ..." lines)
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  foreach line [split [exec cat $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

# Instance names in a marker file ("srcs: inst:NAME ..."), unescaped as the database keeps them
proc marker_insts {report} {
  set insts {}
  if {![file exists $report]} {
    return $insts
  }
  foreach line [split [exec cat $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^inst:(.+)$} $src -> name]} {
        dict set insts $name 1
      }
    }
  }
  return [dict keys $insts]
}

# Violations in a marker file; a missing file is an error, never a zero.
proc marker_count {report} {
  if {![file exists $report]} {
    error "route: no marker file $report"
  }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

# Detailed route of whatever has no wires, with the others kept. On a routed database the router
# can stop with DRT-1231 (a pin without access point) on a net that was not touched; that net then
# loses its wires too and the router runs again, at most four times. Any other error, or a fifth
# DRT-1231, stops the stage.
proc route_unrouted {report end_iter} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    # The router's messages are copied to a string as well, since the error itself carries only
    # the message number.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$try > 4 || ![regexp {DRT-1231} $message]} {
      error "detailed route: $message"
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "detailed route: DRT-1231 without a pin name"
    }
    # The database keeps the escapes of bus bits in instance names, as the message prints them.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route: DRT-1231 on $pin, which has no net"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "detailed route: DRT-1231 on $pin, net [$net getName] loses its wires, try [expr {$try + 1}]"
  }
}

# Every net named in a marker loses its wires and the router runs again with the others kept,
# for at most the given rounds; a round that does not lower the count ends the mending. Each
# round keeps its input markers as NAME_ROUND.rpt and its database as SAVE. Returns the
# violations left.
proc mend_routes {report rounds end_iter save} {
  set block [ord::get_db_block]
  set violations [marker_count $report]
  for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
    set ripped 0
    # A marker can name a cell instead of a second net (a held wire against a cell's pin): the
    # regular nets on that cell's pins lose their wires too.
    foreach name [marker_insts $report] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr ripped
        }
      }
    }
    foreach name [marker_nets $report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    if {$ripped == 0} {
      puts "mend round $round: no routed signal net named in the markers"
      break
    }
    file rename -force $report "[file rootname $report]_$round.rpt"
    route_unrouted $report $end_iter
    set before $violations
    set violations [marker_count $report]
    puts "mend round $round: $ripped nets routed again, violations $before -> $violations"
    write_db $save
    if {$violations >= $before} break
  }
  return $violations
}
