// Head message wake FIFO proof

module head_message_check
  import ramie_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_in_n,

  input  logic [1:0]           pair_head_valid,
  input  logic [2*SLOT_W-1:0]  pair_head_slot,
  input  logic [2*BEATS_W-1:0] pair_head_beats,

  input  logic                 other_wake,
  input  logic                 busy_next,
  input  logic [1:0]           accept_next,
  input  logic [2*SLOT_W-1:0]  accept_slot_next
);

  logic                rst_n;
  logic                center_on;
  logic                center_clk;
  logic                interface_wake;
  logic                held_busy;
  logic [1:0]          accept_valid;
  logic [2*SLOT_W-1:0] accept_slot;
  logic [1:0]          pair_grant_valid;

  reset_pipe u_reset (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .reset_out_n (rst_n)
  );

  // Allocator section with its registers left free
  // A register may take any value at a section edge, except at the edge that ends the last idle cycle, where
  // the section keeps its values.
  section_control u_center (
    .clk             (clk),
    .rst_n           (rst_n),
    .wake            (interface_wake || other_wake),
    .quiet           (!held_busy && accept_valid == '0),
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
      accept_valid <= '0;
    end else if (!u_center.last_idle) begin
      held_busy <= busy_next;
      accept_valid <= accept_next;
      accept_slot <= accept_slot_next;
    end
  end

  // Boundary registers of partition 0, with its other messages held off
  pair_interface u_pif (
    .clk                  (clk),
    .rst_n                (rst_n),
    .center_on            (center_on),
    .stripe_on            (1'b1),
    .pair_enq_valid       ('0),
    .pair_enq_slot        ('0),
    .pair_enq_egress      ('0),
    .pair_enq_priority    ('0),
    .pair_enq_weight      ('0),
    .pair_enq_beats       ('0),
    .pair_enq_known       ('0),
    .pair_enq_end         ('0),
    .pair_enq_end_slot    ('0),
    .pair_head_valid      (pair_head_valid),
    .pair_head_slot       (pair_head_slot),
    .pair_head_beats      (pair_head_beats),
    .pair_xbi_valid       ('0),
    .pair_xbi_data        ('0),
    .pair_xbi_last        ('0),
    .pair_xbi_end         ('0),
    .pair_xbi_remain      ('0),
    .pair_egr_ready       ('0),
    .pair_ecrd_valid      ('0),
    .pair_ecrd_path       ('0),
    .pair_ecrd_sent       ('0),
    .pair_rx_wake         ('0),
    .pair_grant_valid     (pair_grant_valid),
    .pair_grant_slot      (),
    .pair_egr_valid       (),
    .pair_egr_data        (),
    .pair_egr_last        (),
    .pair_egr_wake        (),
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
    .spine_egr_ready      (),
    .spine_ecrd_valid     (),
    .spine_ecrd_path      (),
    .spine_ecrd_sent      (),
    .spine_destination    ('0),
    .spine_end_valid      (),
    .spine_end_remain     (),
    .spine_end_egress     (),
    .spine_grant_valid    (accept_valid),
    .spine_grant_slot     (accept_slot),
    .spine_egr_valid      ('0),
    .spine_egr_data       ('0),
    .spine_egr_last       ('0),
    .egress_connect       ('0),
    .egress_sent          ('0),
    .egress_release_valid ('0),
    .egress_release_beats ('0),
    .spine_sent_valid     (),
    .spine_release_valid  (),
    .spine_release_beats  (),
    .center_wake          (interface_wake),
    .stripe_wake          ()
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

  // Note the grants at the partition port one and two cycles back
  logic [1:0] grant_before;
  logic [1:0] grant_two_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_before <= '0;
      grant_two_before <= '0;
    end else begin
      grant_before <= pair_grant_valid;
      grant_two_before <= grant_before;
    end
  end

  always_comb begin
    if (started) begin
`ifndef BROKEN
      // A head message comes only in the cycle after a grant arrives, two cycles after S_grant_valid at the
      // partition port (Ramie-XSW specification, Ports, and Partition units, East port timing)
      for (int k = 0; k < 2; k++) begin
        if (pair_head_valid[k]) begin
          assume (grant_two_before[k]);
        end
      end
`endif
      // Check that no head message is stored
      if (rst_n) begin
        assert (!u_pif.g_side[0].head_push);
        assert (!u_pif.g_side[1].head_push);
      end
    end
  end

`ifdef COVER
  // Reach a head message after the allocator section has slept, so that the rule leaves the path open
  logic slept = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !center_on) begin
      slept <= 1'b1;
    end
  end

  always_comb begin
    cover (slept && u_pif.edge_head_valid[0]);
  end
`endif

  // Check the invariants that carry the induction, also in a reset once two edges have reset every register
`ifndef BROKEN
  always_comb begin
    if (started && (rst_n || reset_edges >= 2'd2)) begin
      assert (center_on || (!held_busy && accept_valid == '0));
      assert (!u_pif.g_side[0].head_pending);
      assert (!u_pif.g_side[1].head_pending);
    end
  end
`endif

endmodule
