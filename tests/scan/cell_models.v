// Cells that read_liberty leaves out of the kit's Liberty

// clock gates
// The latch is open while CLK is low, as in the kit's model. Shift holds SE at 1, so GCLK
// follows CLK. The tree stage sizes its gate copies x1, x2 or x4.
`define VESOUL_ICG_MODEL(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`VESOUL_ICG_MODEL(ICGx1_ASAP7_75t_L)
`VESOUL_ICG_MODEL(ICGx1_ASAP7_75t_R)
`VESOUL_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`VESOUL_ICG_MODEL(ICGx2_ASAP7_75t_L)
`VESOUL_ICG_MODEL(ICGx2_ASAP7_75t_R)
`VESOUL_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`VESOUL_ICG_MODEL(ICGx4_ASAP7_75t_L)
`VESOUL_ICG_MODEL(ICGx4_ASAP7_75t_R)
`VESOUL_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`undef VESOUL_ICG_MODEL

// well taps
module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule
