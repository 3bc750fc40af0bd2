// Egress skid and transmit port

module egress_stage
  import ramie_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 egr_valid,
  input  logic [BEAT_W-1:0]    egr_data,
  input  logic                 egr_last,
  output logic                 egr_ready,

  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic                 tx_last,
  output logic [BEAT_W-1:0]    tx_data,
  input  logic                 tx_crd_valid,
  input  logic [HOPID_W-1:0]   tx_crd_hopid,

  output logic                 ecrd_valid,
  output logic [PATH_W-1:0]    ecrd_path,
  output logic                 ecrd_sent,

  input  logic                 rmap_write,
  input  logic [HOPID_W-1:0]   rmap_addr,
  input  logic                 rmap_wvalid,
  input  logic [2:0]           rmap_wadapter,
  input  logic [4:0]           rmap_wslot,
  output logic                 rmap_rvalid,
  output logic [2:0]           rmap_radapter,
  output logic [4:0]           rmap_rslot,

  output logic                 unmapped_event,
  output logic                 idle
);

  localparam int SKID_PTR_W = $clog2(EGRESS_SKID);

  // Input register at the east edge
  logic              in_valid;
  logic [BEAT_W-1:0] in_data;
  logic              in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= egr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (egr_valid) begin
      in_data <= egr_data;
      in_last <= egr_last;
    end
  end

  // Track a packet open between its first and last beat
  logic packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (in_valid) begin
      packet_open <= !in_last;
    end
  end

  // Skid buffer
  logic                  skid_clk;
  logic [BEAT_W-1:0]     skid_data [EGRESS_SKID];
  logic                  skid_last [EGRESS_SKID];
  logic [SKID_PTR_W-1:0] skid_head;
  logic [SKID_PTR_W-1:0] skid_tail;
  logic [SKID_PTR_W:0]   skid_count;
  logic                  skid_empty;
  logic                  tx_open;
  logic                  move;
  logic                  bypass;
  logic                  skid_pop;
  logic                  skid_push;

  assign skid_empty = skid_count == '0;
  assign tx_open = !tx_valid || tx_ready;
  assign move = tx_open && (!skid_empty || in_valid);
  assign bypass = move && skid_empty;
  assign skid_pop = move && !skid_empty;
  assign skid_push = in_valid && !bypass;

  // Gate the skid buffer while it is empty and nothing arrives
  logic skid_active;

  assign skid_active = in_valid || !skid_empty || !rst_n;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (skid_active),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= in_data;
      skid_last[skid_tail] <= in_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + SKID_PTR_W'(1);
      end
      if (skid_pop) begin
        skid_head <= skid_head + SKID_PTR_W'(1);
      end
      skid_count <= skid_count + (SKID_PTR_W + 1)'(skid_push) - (SKID_PTR_W + 1)'(skid_pop);
    end
  end

  // Transmit port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_data <= '0;
      egr_ready <= 1'b0;
    end else begin
      egr_ready <= move;
      if (move) begin
        tx_valid <= 1'b1;
        tx_last <= skid_empty ? in_last : skid_last[skid_head];
        tx_data <= skid_empty ? in_data : skid_data[skid_head];
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  // Mark each packet whose last beat leaves the tx port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecrd_sent <= 1'b0;
    end else begin
      ecrd_sent <= tx_valid && tx_ready && tx_last;
    end
  end

  // Reverse map from egress HopID to path
  logic [HOPIDS-1:0] map_valid;
  logic [2:0]        map_adapter [HOPIDS];
  logic [4:0]        map_slot [HOPIDS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= '0;
      for (int h = 0; h < HOPIDS; h++) begin
        map_adapter[h] <= '0;
        map_slot[h] <= '0;
      end
    end else if (rmap_write) begin
      map_valid[rmap_addr] <= rmap_wvalid;
      map_adapter[rmap_addr] <= rmap_wadapter;
      map_slot[rmap_addr] <= rmap_wslot;
    end
  end

  assign rmap_rvalid = map_valid[rmap_addr];
  assign rmap_radapter = map_adapter[rmap_addr];
  assign rmap_rslot = map_slot[rmap_addr];

  // Register returned credits on entry
  logic               credit_valid;
  logic [HOPID_W-1:0] credit_hopid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_hopid <= '0;
    end else begin
      credit_valid <= tx_crd_valid;
      if (tx_crd_valid) begin
        credit_hopid <= tx_crd_hopid;
      end
    end
  end

  // Turn a mapped credit into an egress credit message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecrd_valid <= 1'b0;
      ecrd_path <= '0;
      unmapped_event <= 1'b0;
    end else begin
      ecrd_valid <= credit_valid && map_valid[credit_hopid];
      unmapped_event <= credit_valid && !map_valid[credit_hopid];
      if (credit_valid && map_valid[credit_hopid]) begin
        ecrd_path <= {map_adapter[credit_hopid], map_slot[credit_hopid][SLOT_W-1:0]};
      end
    end
  end

  // Report an empty stage with no packet open
  assign idle = !in_valid && skid_empty && !tx_valid && !egr_ready && !ecrd_sent && !credit_valid && !ecrd_valid
    && !unmapped_event && !packet_open;

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been applied
  // In a four-state or random start rst_n is unknown or toggles while the reset stages ahead of the
  // partition flush, so only a reset held low for 8 edges counts (the specification asks for 64).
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

  // Invariants
  skid_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    !(skid_push && !skid_pop && skid_count == (SKID_PTR_W + 1)'(EGRESS_SKID)));
`endif

endmodule
