# Power of a simulated workload at SS, split by group of cells

proc fail {message} {
    puts "power groups FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set database [setting POWER_DB]
set spef [setting POWER_SPEF]
set activity [setting POWER_ACTIVITY]
set from_ns [setting POWER_FROM_NS]
set to_ns [setting POWER_TO_NS]
set macro_mw [setting POWER_MACRO_MW]
# A bad input for the consistency check below: the named group's cells are left out of the groups'
# sum (POWER_GROUPS_DROP=macros, for instance), which the check must catch.
set drop [expr {[info exists ::env(POWER_GROUPS_DROP)] ? $::env(POWER_GROUPS_DROP) : ""}]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
foreach file [list $database $spef $activity] {
    if {![file isfile $file]} {
        fail "no file at $file"
    }
}
if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
    fail "the window $from_ns to $to_ns ns is not a time span"
}

# The trace must cover the window, from its first to its last time stamp. An activity script
# carries its own window, which is taken as given.
if {[string match *.vcd $activity]} {
    set first ""
    set last ""
    set vcd [open $activity]
    set scale 1e-9
    while {[gets $vcd line] >= 0} {
        if {[regexp {\$timescale\s+(\d+)\s*([munpf]?s)} $line -> number unit]} {
            set scale [expr {$number * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
        }
        if {[regexp {^#(\d+)} $line -> first]} {
            break
        }
    }
    # last time stamp, read backwards in steps of 1 MB
    set end [file size $activity]
    while {$last eq "" && $end > 0} {
        set begin [expr {max(0, $end - 1048576)}]
        seek $vcd $begin
        set stamps [regexp -all -inline -line {^#(\d+)$} [read $vcd [expr {$end - $begin + 32}]]]
        if {[llength $stamps]} {
            set last [lindex $stamps end]
        }
        set end $begin
    }
    close $vcd
    if {$first eq "" || $last eq ""} {
        fail "no time stamps in $activity"
    }
    set first_ns [expr {$first * $scale * 1e9}]
    set last_ns [expr {$last * $scale * 1e9}]
    if {abs($first_ns - $from_ns) > 0.002 || abs($last_ns - $to_ns) > 0.002} {
        fail [format "the trace spans %.3f to %.3f ns, not the window %.3f to %.3f ns" $first_ns $last_ns $from_ns $to_ns]
    }
} elseif {![string match *.tcl $activity]} {
    fail "the activity must be a .vcd trace or a .tcl script"
}

# libraries at SS
suppress_message STA 1212
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "not one $group $vt library at SS in $platform/lib/NLDM"
        }
        lappend libraries {*}$found
    }
}
foreach library $libraries {
    read_liberty $library
}

# The SRAM's read data leaves on clocked arcs, and the timer then drops the simulated activity of
# the 6,144 pins that the read data reaches. A copy of its Liberty with those arcs made
# combinational keeps it, as sign-off's power run does.
set macro_source [open $platform/lib/NLDM/fakeram7_256x256.lib]
set macro_text [read $macro_source]
close $macro_source
set arcs [regsub -all {timing_type\s*:\s*"?rising_edge"?} $macro_text {timing_type : combinational} macro_text]
if {$arcs == 0} {
    fail "no clocked arc in the SRAM's Liberty"
}
set macro_copy [file tempfile macro_library fakeram7_256x256.lib]
puts -nonewline $macro_copy $macro_text
close $macro_copy
read_liberty $macro_library
file delete $macro_library

read_db $database
read_spef $spef

# ports as the constraints drive and load them (constraints/common.sdc)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# activity
# read_vcd needs the clocks defined. They are removed again, since an SDC clock would run the
# tree at its own rate wherever the simulation gave none.
if {[string match *.vcd $activity]} {
    create_clock -name core_clk -period 943 [get_ports core_clk]
    create_clock -name apb_clk -period 5000 [get_ports apb_clk]
    read_vcd -scope [setting POWER_VCD_SCOPE] $activity
    delete_clock [all_clocks]
} else {
    # An activity script sets every pin's density and duty over the window. Sign-off's own keeps
    # its table in the namespace ::so.
    namespace eval ::so {}
    source $activity
}

# Every signal pin must carry simulated activity, or its power would rest on a default rate.
set pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
            lappend missing [get_full_name $pin]
        }
    }
}
puts "pins with simulated activity: [expr {$pins - [llength $missing]}] of $pins"
if {[llength $missing]} {
    fail "[llength $missing] pins have no simulated activity, e.g. [lrange $missing 0 4]"
}

# SRAMs
set block [ord::get_db_block]
set macro_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_cells [string map {\\ {}} [$inst getName]] 1
    }
}

# clock network
# Every buffer, inverter and clock gate that a clock port reaches through buffers, inverters and
# the gates' clock pins.
set clock_cells [dict create]
set nets {}
foreach port {core_clk apb_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    lappend nets [$term getNet]
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $clock_cells $name]} {
            continue
        }
        if {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && [[$term getMTerm] getName] eq "CLK")} {
            dict set clock_cells $name 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# groups
# A net's switching power belongs to the cell that drives it, so the clock group holds the clock
# nets and the hold group the nets that the hold cells drive.
set groups {clock registers hold ports other macros}
set titles {
    clock "clock tree and clock gates"
    registers "registers"
    hold "hold cells"
    ports "port buffers"
    other "other logic"
    macros "SRAMs (Liberty)"
}
foreach group $groups {
    dict set count $group 0
    foreach part {internal switching leakage total} {
        dict set power $group $part 0.0
    }
}
set scene [sta::cmd_scene]
set physical 0
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        incr physical
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_cells $name]} {
        set group macros
    } elseif {[regexp {^hold\d+$} $name]} {
        set group hold
    } elseif {[dict exists $clock_cells $name]} {
        set group clock
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        set group registers
    } elseif {[regexp {^(input|output)\d+$} $name]} {
        set group ports
    } else {
        set group other
    }
    dict incr count $group
    foreach part {internal switching leakage total} value [sta::instance_power $inst $scene] {
        dict set power $group $part [expr {[dict get $power $group $part] + $value}]
    }
}

# table
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set sum 0.0
foreach group $groups {
    if {$group eq $drop} {
        puts "power groups: $group left out of the sum (POWER_GROUPS_DROP)"
        continue
    }
    set sum [expr {$sum + [dict get $power $group total]}]
}
set macros [dict get $count macros]
set estimate [expr {$macros * $macro_mw * 1e-3}]
puts [format "%-30s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
foreach group $groups {
    set row [dict get $power $group]
    puts [format "%-30s %7d %10.3f %10.3f %10.3f %10.3f" [dict get $titles $group] [dict get $count $group] \
        [expr {[dict get $row internal] * 1e3}] [expr {[dict get $row switching] * 1e3}] \
        [expr {[dict get $row leakage] * 1e3}] [expr {[dict get $row total] * 1e3}]]
}
puts [format "%-30s %7s %10.3f %10.3f %10.3f %10.3f" "total (report_power)" "" \
    [expr {[lindex $design 0] * 1e3}] [expr {[lindex $design 1] * 1e3}] [expr {[lindex $design 2] * 1e3}] \
    [expr {$design_total * 1e3}]]
puts [format "%-30s %7d %43.3f" "SRAM estimate, $macro_mw mW each" $macros [expr {$estimate * 1e3}]]
puts [format "%-30s %7s %43.3f" "power as signed off" "" [expr {($design_total + $estimate) * 1e3}]]
puts "window $from_ns to $to_ns ns, $physical cells without Liberty (fill and taps)"
# The timer adds its design total in single precision over every cell (OpenSTA's PowerResult keeps
# float sums), so it differs from the groups' sum, which Tcl adds in double precision, by rounding:
# 1.8 uW of 74.3 mW (2.4e-5) on run route-11's final database, where each of its three parts is a
# float sum over 67,908 cells. The check allows 1e-4 of the total, well below any group's power.
set tolerance [expr {1e-4 * abs($design_total)}]
if {abs($sum - $design_total) > $tolerance} {
    fail [format "the groups add to %.4f mW, report_power gives %.4f mW (tolerance %.4f mW)" [expr {$sum * 1e3}] \
        [expr {$design_total * 1e3}] [expr {$tolerance * 1e3}]]
}
report_power
puts [format "power: %.3f mW" [expr {($design_total + $estimate) * 1e3}]]
