// Clock that changes in every formal step

module clock_steps (input clk);
  reg last = 1'b0;

  // Give each half period one step, so that a proof depth counts clock edges
  always @($global_clock) last <= clk;
  always @* assume (clk != last);
endmodule
