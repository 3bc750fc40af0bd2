// Space return wake FIFO proof

// A space return must never meet a sleeping egress stripe, so that its wake FIFO never stores. The wrapper holds
// stripe 0 with its crossbar slices and egress buffers, the boundary registers and the partition's two egress
// stages, with the queue bank read data left free. It assumes two guarantees of the top that the interface
// specification does not give as rules at the ports (S_egr_wake around every beat at the crossbar input, and
// no beat into a full egress buffer), so the proof alone does not show the FIFO unreachable.
module space_return_check
  import ramie_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_in_n,

  input  logic [ADAPTERS-1:0]           xbi_valid,
  input  logic [ADAPTERS*BEAT_W-1:0]    xbi_data,
  input  logic [ADAPTERS-1:0]           xbi_last,
  input  logic [ADAPTERS*ADAPTER_W-1:0] xbi_destination,
  input  logic [1:0]                    egress_connect,

  input  logic [1:0]                    tx_ready,
  input  logic [1:0]                    side_wake,
  input  logic [1:0]                    side_quiet
);

  logic              rst_n;
  logic [3:0]        stripe_beat;
  logic              stripe_on;
  logic              stripe_clk;
  logic              stripe_wake;
  logic              stripe_quiet;
  logic [1:0]        slice_valid;
  logic [BEAT_W-1:0] slice_data [2];
  logic [1:0]        slice_last;
  logic [1:0]        buffer_idle;
  logic [1:0]        spine_egr_ready;
  logic [1:0]        spine_egr_valid;
  logic [1:0]        spine_egr_last;
  logic [BEAT_W-1:0] spine_egr_data [2];
  logic [1:0]        buffer_sent;
  logic [1:0]        buffer_release_valid;
  logic [2*BEATS_W-1:0] buffer_release_beats;
  logic [1:0]        pair_egr_valid;
  logic [2*BEAT_W-1:0] pair_egr_data;
  logic [1:0]        pair_egr_last;
  logic [1:0]        pair_egr_ready;
  logic [1:0]        pair_egr_wake;

  // Take the reset from a register stage, as every section does
  reset_pipe u_reset (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .reset_out_n (rst_n)
  );

  // Stripe 0 section, as the top wires it
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stripe_beat[k] = 1'b0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (xbi_valid[i] && xbi_destination[i*ADAPTER_W + 1 +: 2] == 2'(k)) begin
          stripe_beat[k] = 1'b1;
        end
      end
    end
  end

  assign stripe_quiet = !slice_valid[0] && !slice_valid[1] && buffer_idle[0] && buffer_idle[1];

  section_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .wake            (stripe_wake),
    .quiet           (stripe_quiet),
    .ready_request   (1'b0),
    .unguarded_valid (stripe_beat[0]),
    .clock_on        (stripe_on),
    .ready           ()
  );

  clock_gate u_root (
    .clk_in      (clk),
    .enable      (stripe_on),
    .test_enable (1'b0),
    .clk_out     (stripe_clk)
  );

  for (genvar e = 0; e < 2; e++) begin : g_egress
    crossbar_slice u_xbar (
      .clk            (stripe_clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .egress_index   (ADAPTER_W'(e)),
      .in_valid       (xbi_valid),
      .in_data        (xbi_data),
      .in_last        (xbi_last),
      .in_destination (xbi_destination),
      .out_valid      (slice_valid[e]),
      .out_data       (slice_data[e]),
      .out_last       (slice_last[e])
    );

    egress_buffer u_egress_buffer (
      .clk           (stripe_clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .in_valid      (slice_valid[e]),
      .in_data       (slice_data[e]),
      .in_last       (slice_last[e]),
      .space_return  (spine_egr_ready[e]),
      .out_valid     (spine_egr_valid[e]),
      .out_data      (spine_egr_data[e]),
      .out_last      (spine_egr_last[e]),
      .sent_valid    (buffer_sent[e]),
      .release_valid (buffer_release_valid[e]),
      .release_beats (buffer_release_beats[e*BEATS_W +: BEATS_W]),
      .stored_beats  (),
      .idle          (buffer_idle[e])
    );
  end

  // Boundary registers, with the messages into the allocator section left free
  pair_interface u_pif (
    .clk                  (clk),
    .rst_n                (rst_n),
    .center_on            (1'b1),
    .stripe_on            (stripe_on),
    .pair_enq_valid       ('0),
    .pair_enq_slot        ('0),
    .pair_enq_egress      ('0),
    .pair_enq_priority    ('0),
    .pair_enq_weight      ('0),
    .pair_enq_beats       ('0),
    .pair_enq_known       ('0),
    .pair_enq_end         ('0),
    .pair_enq_end_slot    ('0),
    .pair_head_valid      ('0),
    .pair_head_slot       ('0),
    .pair_head_beats      ('0),
    .pair_xbi_valid       ('0),
    .pair_xbi_data        ('0),
    .pair_xbi_last        ('0),
    .pair_xbi_end         ('0),
    .pair_xbi_remain      ('0),
    .pair_egr_ready       (pair_egr_ready),
    .pair_ecrd_valid      ('0),
    .pair_ecrd_path       ('0),
    .pair_ecrd_sent       ('0),
    .pair_rx_wake         ('0),
    .pair_grant_valid     (),
    .pair_grant_slot      (),
    .pair_egr_valid       (pair_egr_valid),
    .pair_egr_data        (pair_egr_data),
    .pair_egr_last        (pair_egr_last),
    .pair_egr_wake        (pair_egr_wake),
    .spine_enq_valid      (),
    .spine_enq_slot       (),
    .spine_enq_egress     (),
    .spine_enq_priority   (),
    .spine_enq_weight     (),
    .spine_enq_beats      (),
    .spine_enq_known      (),
    .spine_enq_end        (),
    .spine_enq_end_slot   (),
    .spine_head_valid     (),
    .spine_head_slot      (),
    .spine_head_beats     (),
    .spine_xbi_valid      (),
    .spine_xbi_data       (),
    .spine_xbi_last       (),
    .spine_xbi_end        (),
    .spine_xbi_remain     (),
    .spine_egr_ready      (spine_egr_ready),
    .spine_ecrd_valid     (),
    .spine_ecrd_path      (),
    .spine_ecrd_sent      (),
    .spine_destination    ('0),
    .spine_end_valid      (),
    .spine_end_remain     (),
    .spine_end_egress     (),
    .spine_grant_valid    ('0),
    .spine_grant_slot     ('0),
    .spine_egr_valid      (spine_egr_valid),
    .spine_egr_data       ({spine_egr_data[1], spine_egr_data[0]}),
    .spine_egr_last       (spine_egr_last),
    .egress_connect       (egress_connect),
    .egress_sent          (buffer_sent),
    .egress_release_valid (buffer_release_valid),
    .egress_release_beats (buffer_release_beats),
    .spine_sent_valid     (),
    .spine_release_valid  (),
    .spine_release_beats  (),
    .center_wake          (),
    .stripe_wake          (stripe_wake)
  );

  // Egress stages of the partition's two sides, each in its own clock section
  // The sides' other work is free: any wake, and any idle state of their ingress and queues.
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic side_on;
    logic side_clk;
    logic egress_idle;

    section_control u_control (
      .clk             (clk),
      .rst_n           (rst_n),
      .wake            (side_wake[s]),
      .quiet           (side_quiet[s] && egress_idle),
      .ready_request   (1'b0),
      .unguarded_valid (pair_egr_valid[s]),
      .clock_on        (side_on),
      .ready           ()
    );

    clock_gate u_root (
      .clk_in      (clk),
      .enable      (side_on),
      .test_enable (1'b0),
      .clk_out     (side_clk)
    );

    egress_stage u_egress (
      .clk            (side_clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .egr_valid      (pair_egr_valid[s]),
      .egr_data       (pair_egr_data[s*BEAT_W +: BEAT_W]),
      .egr_last       (pair_egr_last[s]),
      .egr_ready      (pair_egr_ready[s]),
      .tx_valid       (),
      .tx_ready       (tx_ready[s]),
      .tx_last        (),
      .tx_data        (),
      .tx_crd_valid   (1'b0),
      .tx_crd_hopid   ('0),
      .ecrd_valid     (),
      .ecrd_path      (),
      .ecrd_sent      (),
      .rmap_write     (1'b0),
      .rmap_addr      ('0),
      .rmap_wvalid    (1'b0),
      .rmap_wadapter  ('0),
      .rmap_wslot     ('0),
      .rmap_rvalid    (),
      .rmap_radapter  (),
      .rmap_rslot     (),
      .unmapped_event (),
      .idle           (egress_idle)
    );
  end

  // Start from a reset, and hold every reset for 4 cycles
  // The interface asks for 64 cycles. Four are enough for every gated clock to pass a reset edge.
  logic [2:0] reset_age = '0;
  logic [1:0] reset_edges = '0;
  logic       started = 1'b0;

  clock_steps u_steps (.clk(clk));

  always_ff @(posedge clk) begin
    if (reset_in_n) begin
      reset_age <= '0;
    end else if (reset_age != 3'd4) begin
      reset_age <= reset_age + 3'd1;
    end
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (reset_age == 3'd4) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started || (reset_age != '0 && reset_age != 3'd4)) begin
      assume (!reset_in_n);
    end
  end

  // Note each beat that reaches the crossbar input for egress 0 or 1
  logic [1:0] beat_next;
  logic [1:0] beat_seen;
  logic [9:0] stored [2];

  assign stored[0] = g_egress[0].u_egress_buffer.stored_beats;
  assign stored[1] = g_egress[1].u_egress_buffer.stored_beats;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      beat_next[e] = 1'b0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (xbi_valid[i] && xbi_destination[i*ADAPTER_W +: ADAPTER_W] == ADAPTER_W'(e)) begin
          beat_next[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_seen <= beat_next;
  end

  always_comb begin
    if (started) begin
`ifndef BROKEN
      // S_egr_wake is high from two cycles after the accept to two cycles after the last beat at the crossbar
      // input (Ramie-XSW interface specification, Ports between partition and top), so it is high in the
      // cycle after every beat that the crossbar input holds for that egress.
      for (int e = 0; e < 2; e++) begin
        if (rst_n && beat_seen[e]) begin
          assume (pair_egr_wake[e]);
        end
      end
`endif
      // The allocator reserves a whole packet of egress buffer at the accept. This rule of the design is not
      // stated at the ports.
      for (int e = 0; e < 2; e++) begin
        if (rst_n && beat_next[e]) begin
          assume (11'(stored[e]) + 11'(slice_valid[e]) < 11'(EGRESS_BUFFER_BEATS));
        end
      end
      // Check that no space return meets a sleeping stripe, the first return that the FIFO would store
      for (int s = 0; s < 2; s++) begin
        assert (!(spine_egr_ready[s] && !stripe_on));
      end
    end
  end

`ifdef COVER
  // Reach a space return after the stripe has slept, so that the assumptions leave the wake path open
  logic slept = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !stripe_on) begin
      slept <= 1'b1;
    end
  end

  always_comb begin
    cover (slept && spine_egr_ready[0]);
  end
`endif

  // Count each egress's space credits, at home or out with a beat or a return
  // A beat that meets a stopped side is lost with its credit, so the sum can only fall below the credits.
  logic [5:0] credits [2];

  assign credits[0] = 6'(g_egress[0].u_egress_buffer.space) + 6'(g_egress[0].u_egress_buffer.read_pending) + 6'(u_pif.pair_egr_valid[0])
    + 6'(g_side[0].u_egress.in_valid) + 6'(g_side[0].u_egress.skid_count) + 6'(g_side[0].u_egress.egr_ready)
    + 6'(u_pif.edge_egr_ready[0]) + 6'(u_pif.g_side[0].u_space_fifo.count);
  assign credits[1] = 6'(g_egress[1].u_egress_buffer.space) + 6'(g_egress[1].u_egress_buffer.read_pending) + 6'(u_pif.pair_egr_valid[1])
    + 6'(g_side[1].u_egress.in_valid) + 6'(g_side[1].u_egress.skid_count) + 6'(g_side[1].u_egress.egr_ready)
    + 6'(u_pif.edge_egr_ready[1]) + 6'(u_pif.g_side[1].u_space_fifo.count);

  // Check the invariants that carry the induction, also in a reset once two edges have reset every register
  // The broken variant leaves them out, so that its trace ends at a stored space return.
`ifndef BROKEN
  always_comb begin
    if (started && (rst_n || reset_edges >= 2'd2)) begin
      for (int e = 0; e < 2; e++) begin
        assert (credits[e] <= 6'(EGRESS_SKID));
      end
      assert (u_pif.g_side[0].u_space_fifo.count == '0);
      assert (u_pif.g_side[1].u_space_fifo.count == '0);
      assert (stripe_on || stripe_quiet);
      assert (g_egress[0].u_egress_buffer.queued <= 10'd2);
      assert (g_egress[1].u_egress_buffer.queued <= 10'd2);
      assert (g_egress[0].u_egress_buffer.banked <= stored[0]);
      assert (g_egress[1].u_egress_buffer.banked <= stored[1]);
      assert (stored[0] <= 10'(EGRESS_BUFFER_BEATS));
      assert (stored[1] <= 10'(EGRESS_BUFFER_BEATS));
      assert (g_side[0].side_on || !g_side[0].u_egress.egr_ready);
      assert (g_side[1].side_on || !g_side[1].u_egress.egr_ready);
    end
  end
`endif

endmodule
