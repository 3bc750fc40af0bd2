// Destination queue of one ingress

module destination_queue
  import ramie_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 push_valid,
  input  logic [ADAPTER_W-1:0] push_egress,
  input  logic                 pop,

  output logic [ADAPTER_W-1:0] head_egress,
  output logic                 empty
);

  localparam int DEPTH = 4;

  logic [ADAPTER_W-1:0] entry [DEPTH];
  logic [1:0]           write_index;
  logic [1:0]           read_index;
  logic [2:0]           fill;

  assign head_egress = entry[read_index];
  assign empty = fill == '0;

  // Push on accept, pop on the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill + 3'(push_valid) - 3'(pop);
    end
    if (push_valid) begin
      entry[write_index] <= push_egress;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been applied
  // In a four-state or random start the staged reset is unknown or toggles before the pin reset
  // reaches it, so only a reset seen low for 8 edges counts.
  int reset_low_edges = 0;
  bit reset_applied = 1'b0;
  bit checks_on;

  always @(posedge clk) begin
    reset_low_edges <= rst_n === 1'b0 ? reset_low_edges + 1 : 0;
    if (reset_low_edges >= 8) begin
      reset_applied <= 1'b1;
    end
  end

  assign checks_on = reset_applied && rst_n === 1'b1;

  // Check the queue limits
  assert property (@(posedge clk) disable iff (!checks_on) !(push_valid && !pop && fill == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!checks_on) !(pop && empty));
`endif

endmodule
