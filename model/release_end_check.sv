// Release and end notice wake FIFO proof

module release_end_check
  import ramie_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_in_n,

  input  logic [1:0]                    pair_xbi_valid,
  input  logic [2*BEAT_W-1:0]           pair_xbi_data,
  input  logic [1:0]                    pair_xbi_last,
  input  logic [1:0]                    pair_xbi_end,
  input  logic [2*BEATS_W-1:0]          pair_xbi_remain,
  input  logic [ADAPTERS-1:2]           other_xbi_valid,
  input  logic [(ADAPTERS-2)*BEAT_W-1:0] other_xbi_data,
  input  logic [ADAPTERS-1:2]           other_xbi_last,
  input  logic [ADAPTERS*ADAPTER_W-1:0] destination,
  input  logic [1:0]                    pair_egr_ready,

  input  logic                          other_wake,
  input  logic                          busy_next,
  input  logic [ADAPTERS-1:0]           connect_next
);

  logic                       rst_n;
  logic [ADAPTERS-1:0]        xbi_valid;
  logic [ADAPTERS*BEAT_W-1:0] xbi_data;
  logic [ADAPTERS-1:0]        xbi_last;
  logic [1:0]                 spine_xbi_valid;
  logic [2*BEAT_W-1:0]        spine_xbi_data;
  logic [1:0]                 spine_xbi_last;
  logic                       stripe_beat;
  logic                       stripe_on;
  logic                       stripe_clk;
  logic                       stripe_wake;
  logic                       stripe_quiet;
  logic [1:0]                 slice_valid;
  logic [BEAT_W-1:0]          slice_data [2];
  logic [1:0]                 slice_last;
  logic [1:0]                 buffer_idle;
  logic [1:0]                 buffer_sent;
  logic [1:0]                 buffer_release_valid;
  logic [2*BEATS_W-1:0]       buffer_release_beats;
  logic [1:0]                 spine_egr_ready;
  logic [1:0]                 spine_egr_valid;
  logic [1:0]                 spine_egr_last;
  logic [BEAT_W-1:0]          spine_egr_data [2];
  logic [1:0]                 pair_egr_wake;
  logic                       center_on;
  logic                       center_clk;
  logic                       interface_wake;
  logic                       center_busy;
  logic                       held_busy;
  logic [ADAPTERS-1:0]        connect;

  reset_pipe u_reset (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .reset_out_n (rst_n)
  );

  // Crossbar inputs: partition 0's two ingresses through their boundary registers, the rest free
  assign xbi_valid = {other_xbi_valid, spine_xbi_valid};
  assign xbi_data = {other_xbi_data, spine_xbi_data};
  assign xbi_last = {other_xbi_last, spine_xbi_last};

  // Allocator section with its registers left free
  // A register may take any value at a section edge, except at the edge that ends the last idle cycle, where
  // the section keeps its values.
  section_control u_center (
    .clk             (clk),
    .rst_n           (rst_n),
    .wake            (interface_wake || other_wake),
    .quiet           (!center_busy),
    .ready_request   (1'b0),
    .unguarded_valid (1'b0),
    .clock_on        (center_on),
    .ready           ()
  );

  clock_gate u_center_root (
    .clk_in      (clk),
    .enable      (center_on),
    .test_enable (1'b0),
    .clk_out     (center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (!rst_n) begin
      held_busy <= 1'b0;
      connect <= '0;
    end else if (!u_center.last_idle) begin
      held_busy <= busy_next;
      connect <= connect_next;
    end
  end

  // An open or counting connection keeps the allocator busy
  assign center_busy = held_busy || |connect;

  // Stripe 0 section, as the top wires it
  always_comb begin
    stripe_beat = 1'b0;
    for (int i = 0; i < ADAPTERS; i++) begin
      if (xbi_valid[i] && destination[i*ADAPTER_W + 1 +: 2] == 2'd0) begin
        stripe_beat = 1'b1;
      end
    end
  end

  assign stripe_quiet = !slice_valid[0] && !slice_valid[1] && buffer_idle[0] && buffer_idle[1];

  section_control u_stripe (
    .clk             (clk),
    .rst_n           (rst_n),
    .wake            (stripe_wake),
    .quiet           (stripe_quiet),
    .ready_request   (1'b0),
    .unguarded_valid (stripe_beat),
    .clock_on        (stripe_on),
    .ready           ()
  );

  clock_gate u_stripe_root (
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
      .in_destination (destination),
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

  // Boundary registers of partition 0, with its other messages held off
  pair_interface u_pif (
    .clk                  (clk),
    .rst_n                (rst_n),
    .center_on            (center_on),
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
    .pair_xbi_valid       (pair_xbi_valid),
    .pair_xbi_data        (pair_xbi_data),
    .pair_xbi_last        (pair_xbi_last),
    .pair_xbi_end         (pair_xbi_end),
    .pair_xbi_remain      (pair_xbi_remain),
    .pair_egr_ready       (pair_egr_ready),
    .pair_ecrd_valid      ('0),
    .pair_ecrd_path       ('0),
    .pair_ecrd_sent       ('0),
    .pair_rx_wake         ('0),
    .pair_grant_valid     (),
    .pair_grant_slot      (),
    .pair_egr_valid       (),
    .pair_egr_data        (),
    .pair_egr_last        (),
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
    .spine_xbi_valid      (spine_xbi_valid),
    .spine_xbi_data       (spine_xbi_data),
    .spine_xbi_last       (spine_xbi_last),
    .spine_xbi_end        (),
    .spine_xbi_remain     (),
    .spine_egr_ready      (spine_egr_ready),
    .spine_ecrd_valid     (),
    .spine_ecrd_path      (),
    .spine_ecrd_sent      (),
    .spine_destination    (destination[0 +: 2*ADAPTER_W]),
    .spine_end_valid      (),
    .spine_end_remain     (),
    .spine_end_egress     (),
    .spine_grant_valid    ('0),
    .spine_grant_slot     ('0),
    .spine_egr_valid      (spine_egr_valid),
    .spine_egr_data       ({spine_egr_data[1], spine_egr_data[0]}),
    .spine_egr_last       (spine_egr_last),
    .egress_connect       (connect[1:0]),
    .egress_sent          (buffer_sent),
    .egress_release_valid (buffer_release_valid),
    .egress_release_beats (buffer_release_beats),
    .spine_sent_valid     (),
    .spine_release_valid  (),
    .spine_release_beats  (),
    .center_wake          (interface_wake),
    .stripe_wake          (stripe_wake)
  );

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

  // Carry each egress's connection to S_egr_wake through two registers, as every pair_interface does
  logic [ADAPTERS-1:0] connect_held;
  logic [ADAPTERS-1:0] egr_wake;
  logic [ADAPTERS-1:0] beat_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      connect_held <= '0;
      egr_wake <= '0;
    end else begin
      connect_held <= connect;
      egr_wake <= connect_held;
    end
  end

  // Note each beat at the crossbar input by its egress
  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      beat_next[e] = 1'b0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (xbi_valid[i] && destination[i*ADAPTER_W +: ADAPTER_W] == ADAPTER_W'(e)) begin
          beat_next[e] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (started) begin
`ifndef BROKEN
      // S_egr_wake is high from two cycles after the accept to two cycles after the last beat at the crossbar
      // input (Ramie-XSW interface specification, Ports between partition and top), so it is high at least in
      // the cycle after every beat that the crossbar input holds for that egress. S_egr_wake is the connection
      // delayed by two registers, so the rule is taken here as the connection one cycle before the beat, which
      // keeps the assumption inside the cycles that the induction sees.
      for (int e = 0; e < ADAPTERS; e++) begin
        if (rst_n && beat_next[e]) begin
          assume (connect_held[e]);
        end
      end
`endif
      // Check that no release or end notice is stored
      if (rst_n) begin
        assert (!u_pif.g_side[0].release_push);
        assert (!u_pif.g_side[1].release_push);
        assert (!u_pif.g_side[0].end_push);
        assert (!u_pif.g_side[1].end_push);
      end
    end
  end

`ifdef COVER
  // Reach a release and an end notice after the allocator section has slept, so that the assumptions leave
  // the wake path open
  logic slept = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !center_on) begin
      slept <= 1'b1;
    end
  end

  always_comb begin
    cover (slept && buffer_release_valid[0]);
    cover (slept && u_pif.g_side[0].end_in_valid);
  end
`endif

  // Check the invariants that carry the induction, also in a reset once two edges have reset every register
  // The broken variant leaves them out, so that its trace ends at a stored message.
`ifndef BROKEN
  always_comb begin
    if (started && (rst_n || reset_edges >= 2'd2)) begin
      assert (egr_wake[1:0] == pair_egr_wake || !rst_n);
      assert (center_on || !center_busy);
      assert (stripe_on || stripe_quiet);
      assert (!u_pif.g_side[0].release_pending);
      assert (!u_pif.g_side[1].release_pending);
      assert (!u_pif.g_side[0].end_pending);
      assert (!u_pif.g_side[1].end_pending);
    end
  end
`endif

endmodule
