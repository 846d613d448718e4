# Placement: electrical and setup repair, then legalization
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/3_gpl.odb
source [file join [file dirname [info script]] timing.tcl]

# The platform bars these cells for pin access, and flops and clock gates keep their size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# port buffers
# Every input and output port gets a buffer of its own beside its pin, so that the block's port
# load and drive are one known cell, as chip integration expects. This comes after scan stitching
# (flow/gpl.tcl), which joins the scan ports, and the tree builder buffers the clock ports.
buffer_ports -inputs -outputs
estimate_parasitics -placement
report_design_area

# electrical repair
repair_design
report_design_area

# setup repair
# Paths are repaired to 20 ps above zero, which the clock tree's skew and the routed wires can
# take back, so that placement ends near the slack that routing will see.
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin 20 -max_utilization 60
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# legalization
detailed_placement
check_placement -verbose
global_connect

write_db $build/4_place.odb
