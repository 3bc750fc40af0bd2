// Crossbar slice for one egress

module crossbar_slice
  import ramie_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ADAPTER_W-1:0]          egress_index,

  input  logic [ADAPTERS-1:0]           in_valid,
  input  logic [ADAPTERS*BEAT_W-1:0]    in_data,
  input  logic [ADAPTERS-1:0]           in_last,
  input  logic [ADAPTERS*ADAPTER_W-1:0] in_destination,

  output logic                          out_valid,
  output logic [BEAT_W-1:0]             out_data,
  output logic                          out_last
);

  logic [ADAPTERS-1:0] select;
  logic                selected;
  logic [BEAT_W-1:0]   data_or;
  logic                last_or;
  logic                gated_clk;

  // Pick the inputs headed here
  always_comb begin
    for (int i = 0; i < ADAPTERS; i++) begin
      select[i] = in_valid[i] && in_destination[i*ADAPTER_W +: ADAPTER_W] == egress_index;
    end
    selected = |select;
  end

  // Merge by AND-OR
  always_comb begin
    data_or = '0;
    last_or = 1'b0;
    for (int i = 0; i < ADAPTERS; i++) begin
      data_or = data_or | ({BEAT_W{select[i]}} & in_data[i*BEAT_W +: BEAT_W]);
      last_or = last_or | (select[i] & in_last[i]);
    end
  end

  // Run the slice clock only around a beat
  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (!rst_n || selected || out_valid),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= selected;
    end
    if (selected) begin
      out_data <= data_or;
      out_last <= last_or;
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

  // Check one beat per cycle into the slice
  assert property (@(posedge clk) disable iff (!checks_on) $onehot0(select));
`endif

endmodule
