// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Leave both flops without reset so the synchronized level is already valid when a reset ends
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
