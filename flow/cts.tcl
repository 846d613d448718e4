# Clock tree: core_clk tree built by hand, apb_clk tree, timing repair
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/4_place.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

source [file join [file dirname [info script]] clock_arrival.tcl]

# core_clk: clock gate copies and the hand-built tree
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# apb_clk: 45 registers in the south band, left to the tree builder
clock_tree_synthesis \
  -clk_nets {apb_clk} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL} \
  -apply_ndr none \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so the SDC is read a second time. A third read in one session
# fails on the ports whose delays already have a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
puts "after the tree: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
set arrivals [lmap times [dict values [dict get [::tree_arrival::latencies] core_clk]] {expr {[dict get $times late] * 1e12}}]
puts [format "core_clk late arrival at SS: %.1f to %.1f ps over %d sinks" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]

# timing repair
# The clock gate copies share their enable nets, which now reach up to 17 gates, so slew and
# load are repaired first.
repair_design -verbose
estimate_parasitics -placement
# Setup repair is bounded: the placement it starts from has not closed timing, and past a few
# hundred moves it only trades TNS on the clock gate enables, which the gates' early clock binds.
repair_timing -setup -repair_tns 50 -max_iterations 400 -verbose
estimate_parasitics -placement

# Hold is repaired with the kit's longest delay cell, HB4xp67 (34 ps at FF against 13 ps for a
# BUFx2, at 1.4 times its area), so a path short of one delay takes one cell and not three. The xp
# cells are kept out of every other repair. The first pass keeps setup, and the second repairs
# what is left even where setup gets worse, because hold cannot be recovered by the clock.
# The margin is the ECO's 5 ps and not 10, since global route repairs again on better parasitics:
# 10 ps here left 2,807 cells against 1,297, and 1,413 of the 12,685 scan inputs sit between 5 and
# 10 ps at FF once the tree is built.
set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
set hold_margin 5
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $hold_margin -verbose
estimate_parasitics -placement
if {[sta::endpoint_violation_count min] > 0} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
}
set_dont_use $hold_cell
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# non-default rule on the trunk
# Double spacing on the trunk and the first three levels of the H-tree, which are long and shared
# by thousands of registers (flow/trunk_rule.tcl). The last level and the leaves stay on the
# default rule, where the channels are crowded.
source [file join [file dirname [info script]] trunk_rule.tcl]
set trunk_nets [llength [apply_trunk_rule clock_trunk]]
puts "clock trunk nets with the non-default rule: $trunk_nets"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_design_area

# spare cells, after both trees
source [file join [file dirname [info script]] spares.tcl]

write_db $build/5_cts.odb
