[tasks]
control             prove full_equal
reset_count         prove full_equal
reset_flag          prove full_equal
pulse_assume        prove full_assume
pulse_exact         prove full_exact
limit_equal         prove full_equal limit rejected
limit_assume        prove full_assume limit rejected
limit_exact         prove full_exact limit rejected
limit_equal_trace   trace urgent_equal limit
limit_assume_trace  trace urgent_assume limit
limit_exact_trace   trace urgent_exact limit
pulse_cover         cover pulse
reset_count_cover   cover state
reset_flag_cover    cover state

[options]
prove: mode prove
prove: depth 1
trace: mode bmc
trace: depth 40
cover: mode cover
pulse: depth 44
state: depth 8
rejected: expect unknown
trace: expect fail
multiclock on
timeout 1800

[engines]
smtbmc yices

[script]
read_verilog -formal eco1_formal_clock.v
read_slang --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
prep -top eco1_mutant_miter
script eco1_mutant_cone.ys
design -reset

read_verilog -formal eco1_formal_clock.v
full_equal: read_slang --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
full_assume: read_slang -D PULSE_ASSUME --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
full_exact: read_slang -D PULSE_EXACT --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
urgent_equal: read_slang -D URGENT_ONLY --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
urgent_assume: read_slang -D URGENT_ONLY -D PULSE_ASSUME --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
urgent_exact: read_slang -D URGENT_ONLY -D PULSE_EXACT --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
pulse: read_slang -D URGENT_ONLY -D PULSE_COVER --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
state: read_slang -D URGENT_ONLY -D STATE_COVER --top eco1_mutant_miter rf_wb_buffer.v rf_wb_buffer_mutant.v rf_clock_gate.v cell_models.v eco1_mutant_miter.sv
prep -top eco1_mutant_miter

[files]
eco1_formal_clock.v
eco1_mutant_miter.sv
eco1_mutant_cone.ys
rf_wb_buffer.v
rf_clock_gate.v
cell_models.v
control: rf_wb_buffer_mutant.v mutant_none.v
reset_count: rf_wb_buffer_mutant.v mutant_reset_count.v
reset_count_cover: rf_wb_buffer_mutant.v mutant_reset_count.v
reset_flag: rf_wb_buffer_mutant.v mutant_reset_flag.v
reset_flag_cover: rf_wb_buffer_mutant.v mutant_reset_flag.v
pulse_assume: rf_wb_buffer_mutant.v mutant_flag_pulse.v
pulse_exact: rf_wb_buffer_mutant.v mutant_flag_pulse.v
pulse_cover: rf_wb_buffer_mutant.v mutant_flag_pulse.v
limit: rf_wb_buffer_mutant.v mutant_limit.v
