# Clock arrival at the sinks of each clock port, for the tree stage and the clock report.
# Only one corner should be loaded: the early arrival is the least over all corners.
namespace eval tree_arrival {

  # Early and late arrival of one edge at a vertex, in seconds
  proc at_vertex {vertex rf} {
    set times {}
    foreach min_max {min max} key {early late} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
      if {$path eq "NULL" || $path eq ""} {
        error "no $key arrival at [sta::vertex_path_name $vertex]"
      }
      dict set times $key [$path arrival]
    }
    return $times
  }

  # Sinks of a clock net: register and macro clock pins, reached through buffers, inverters
  # and clock gates
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend found {*}[sinks $gated]
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend found $iterm
      }
    }
    return $found
  }

  # Latency of every sink of every clock port: {clock {pin {early e late l}} ...}, in seconds
  proc latencies {} {
    set block [ord::get_db_block]
    sta::find_timing
    set result {}
    foreach clock [sta::all_clocks] {
      set name [get_property $clock name]
      set port [$block findBTerm $name]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
      }
      foreach iterm [sinks [$port getNet]] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          error "no timing pin for [[$iterm getInst] getName]"
        }
        set vertex [lindex [$pin vertices] 0]
        dict set result $name $pin [at_vertex $vertex rise]
      }
    }
    return $result
  }
}
