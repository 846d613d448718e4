// Formal clock, one phase of core_clk per solver step
module age_formal_clock (
  output reg clk,
  output reg first
);

  initial clk = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk <= ~clk;
    first <= 1'b0;
  end

endmodule
