// Parked grant proof

module parked_grant_check
  import ramie_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_in_n,

  input  logic                  rx_valid,
  input  logic                  rx_last,
  input  logic [BEAT_W-1:0]     rx_data,
  input  logic                  grant_valid,
  input  logic [SLOT_W-1:0]     grant_slot,
  input  logic                  egr_wake,
  input  logic                  tx_crd_valid,
  input  logic [HOPID_W-1:0]    tx_crd_hopid,
  input  logic                  ring_wake,
  input  logic                  egress_idle,

  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [HOPID_W-1:0]    tbl_addr,
  input  logic [TABLE_W-1:0]    tbl_wdata,
  input  logic                  tbl_wvalid,
  input  logic                  owner_set_valid,
  input  logic [SLOT_W-1:0]     owner_set_slot,
  input  logic [HOPID_W-1:0]    owner_set_hopid,
  input  logic                  owner_clear_valid,
  input  logic [SLOT_W-1:0]     owner_clear_slot
);

  logic                  rst_n;
  logic                  side_on;
  logic                  side_clk;
  logic                  side_wake;
  logic                  rx_ready;
  logic                  rx_idle;
  logic                  queue_idle;
  logic                  ready_request;
  logic                  egr_wake_held;
  logic                  fifo_wake;
  logic                  rx_wake;
  logic                  section_grant_valid;
  logic [SLOT_W-1:0]     section_grant_slot;
  logic                  reserve_valid;
  logic [2:0]            reserve_blocks;
  logic [7:0]            blocks_available;
  logic [1:0]            write_pop_count;
  logic                  commit_valid;
  logic                  commit_first;
  logic                  commit_last;
  logic [BEAT_W-1:0]     commit_data;
  logic [SLOT_W-1:0]     commit_slot;
  logic [BEATS_W-1:0]    commit_beats;
  logic                  drop_credit_valid;
  logic [HOPID_W-1:0]    drop_credit_hopid;
  logic                  enq_valid;
  logic [SLOT_W-1:0]     enq_slot;
  logic                  rx_crd_valid;
  logic                  xbi_valid;
  logic                  xbi_last;

  reset_pipe u_reset (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .reset_out_n (rst_n)
  );

  // Lane side of the partition, as port_pair wires it, with the egress stage's idle flag left free
  side_ports u_ports (
    .clk             (clk),
    .rst_n           (rst_n),
    .consume         (side_on),
    .rx_valid        (rx_valid),
    .rx_wake         (rx_wake),
    .egr_wake_in     (egr_wake),
    .egr_wake        (egr_wake_held),
    .tx_crd_valid_in (tx_crd_valid),
    .tx_crd_hopid_in (tx_crd_hopid),
    .tx_crd_valid    (),
    .tx_crd_hopid    (),
    .grant_valid_in  (grant_valid),
    .grant_slot_in   (grant_slot),
    .grant_valid     (section_grant_valid),
    .grant_slot      (section_grant_slot),
    .fifo_wake       (fifo_wake)
  );

  assign side_wake = rx_valid || egr_wake_held || fifo_wake || ring_wake;

  section_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .wake            (side_wake),
    .quiet           (rx_idle && queue_idle && egress_idle),
    .ready_request   (ready_request),
    .unguarded_valid (1'b0),
    .clock_on        (side_on),
    .ready           (rx_ready)
  );

  clock_gate u_root (
    .clk_in      (clk),
    .enable      (side_on),
    .test_enable (1'b0),
    .clk_out     (side_clk)
  );

  rx_front u_rx (
    .clk               (side_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .ready_request     (ready_request),
    .rx_last           (rx_last),
    .rx_data           (rx_data),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_wvalid        (tbl_wvalid),
    .tbl_done          (),
    .tbl_rdata         (),
    .tbl_rvalid        (),
    .tbl_in_flight     (),
    .write_pop_count   (write_pop_count),
    .blocks_available  (blocks_available),
    .reserve_valid     (reserve_valid),
    .reserve_blocks    (reserve_blocks),
    .commit_valid      (commit_valid),
    .commit_first      (commit_first),
    .commit_last       (commit_last),
    .commit_data       (commit_data),
    .commit_slot       (commit_slot),
    .commit_beats      (commit_beats),
    .drop_credit_valid (drop_credit_valid),
    .drop_credit_hopid (drop_credit_hopid),
    .enq_valid         (enq_valid),
    .enq_slot          (enq_slot),
    .enq_egress        (),
    .enq_priority      (),
    .enq_weight        (),
    .enq_beats         (),
    .count_events      (),
    .idle              (rx_idle)
  );

  queue_manager u_queue (
    .clk               (side_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .commit_valid      (commit_valid),
    .commit_first      (commit_first),
    .commit_last       (commit_last),
    .commit_data       (commit_data),
    .commit_slot       (commit_slot),
    .commit_beats      (commit_beats),
    .reserve_valid     (reserve_valid),
    .reserve_blocks    (reserve_blocks),
    .blocks_available  (blocks_available),
    .write_pop_count   (write_pop_count),
    .drop_credit_valid (drop_credit_valid),
    .drop_credit_hopid (drop_credit_hopid),
    .grant_valid       (section_grant_valid),
    .grant_slot        (section_grant_slot),
    .enq_known         (),
    .enq_end           (),
    .enq_end_slot      (),
    .head_valid        (),
    .head_slot         (),
    .head_beats        (),
    .xbi_valid         (xbi_valid),
    .xbi_data          (),
    .xbi_last          (xbi_last),
    .xbi_end           (),
    .xbi_remain        (),
    .rx_crd_valid      (rx_crd_valid),
    .rx_crd_hopid      (),
    .owner_set_valid   (owner_set_valid),
    .owner_set_slot    (owner_set_slot),
    .owner_set_hopid   (owner_set_hopid),
    .owner_clear_valid (owner_clear_valid),
    .owner_clear_slot  (owner_clear_slot),
    .slot_owner_valid  (),
    .slot_owner_hopid  (),
    .slot_count        (),
    .slot_busy         (),
    .idle              (queue_idle)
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

  // Frame the adapter's packets by rx_last, and count the credits that they hold
  logic       header_taken;
  logic       adapter_open;
  logic [5:0] outstanding;

  assign header_taken = rx_valid && rx_ready && !adapter_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapter_open <= 1'b0;
      outstanding <= '0;
    end else begin
      if (rx_valid && rx_ready) begin
        adapter_open <= !rx_last;
      end
      outstanding <= outstanding + 6'(header_taken) - 6'(rx_crd_valid);
    end
  end

  // Count the granted packets whose S_xbi_last has not yet come, and follow each grant's two-cycle window
  logic       last_now;
  logic [2:0] unfinished;
  logic [1:0] owed_valid;
  logic [2:0] owed [2];
  logic       parked;

  assign last_now = xbi_valid && xbi_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfinished <= '0;
      owed_valid <= '0;
      parked <= 1'b0;
    end else begin
      unfinished <= unfinished + 3'(grant_valid) - 3'(last_now);
      owed_valid <= {owed_valid[0], grant_valid};
      owed[0] <= unfinished - 3'(last_now);
      owed[1] <= owed[0] - 3'(last_now && owed[0] != '0);
      parked <= u_queue.park_grant;
    end
  end

  // Count each slot's packets that the partition has announced and the top has not yet granted
  logic [5:0]            announced [PATH_SLOTS];
  logic [PATH_SLOTS-1:0] enqueue_now;
  logic [PATH_SLOTS-1:0] grant_now;
  logic                  grant_last;

  for (genvar s = 0; s < PATH_SLOTS; s++) begin : g_announced
    assign enqueue_now[s] = enq_valid && enq_slot == SLOT_W'(s);
    assign grant_now[s] = grant_valid && grant_slot == SLOT_W'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        announced[s] <= '0;
      end else begin
        announced[s] <= announced[s] + 6'(enqueue_now[s]) - 6'(grant_now[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last <= 1'b0;
    end else begin
      grant_last <= grant_valid;
    end
  end

  always_comb begin
    if (started && rst_n) begin
      // The adapter sends a packet only with a credit, and software gives an adapter at most 25 credits in
      // total (Ramie-XSW interface specification, Ingress credits).
      if (header_taken) begin
        assume (outstanding < 6'd25);
      end
      // A grant names the head packet of its slot (Ramie-XSW specification, Ports and Queue manager), so the
      // slot holds a packet that the partition has announced and no earlier grant took. The message may be
      // announced in the grant's own cycle, which allows more than the top can do.
      for (int s = 0; s < PATH_SLOTS; s++) begin
        if (grant_now[s]) begin
          assume (6'(announced[s]) + 6'(enqueue_now[s]) != '0);
        end
      end
      // A ring access to the side's HopID table wakes the side and waits for its first edge (Ramie-XSW
      // specification, Clock gating, Ring accesses). The register block is not in this model.
      if (tbl_req) begin
        assume (ring_wake);
      end
      // The top never grants one side in consecutive cycles (Ramie-XSW specification, Queue manager)
      if (grant_last) begin
        assume (!grant_valid);
      end

`ifndef BROKEN
      // The top grants an ingress only so that the new packet's first beat, at the crossbar input register in
      // cycle G+7 at the earliest, lands after the current last beat (Ramie-XSW specification, Allocator,
      // Connection timing). The grant reaches the partition in cycle G+3 and the crossbar input register is one
      // cycle behind S_xbi, so every packet granted earlier has its S_xbi_last at most 2 cycles after the grant.
      if (owed_valid[1]) begin
        assume (owed[1] <= 3'(last_now));
      end
`endif

      // Check that no grant was parked in the cycle before
      assert (!parked);
    end
  end


`ifdef COVER
  // Reach a grant that starts the read engine in the cycle it comes free, so that the rule leaves the
  // back-to-back case open
  always_comb begin
    cover (started && rst_n && u_queue.start_read && u_queue.read_active && !u_queue.pending_valid);
  end
`endif

  // Sum what the outstanding credits stand for: headers in the front, queued packets, packets being read and
  // credits on their way back
  // A packet in the dequeue stage is counted twice, in its slot and in the read engine.
  logic [9:0] queued_sum;
  logic [9:0] held_sum;
  logic       engine_holds;
  logic       engine_finishes;

  assign engine_holds = u_queue.read_active && u_queue.issue_index != u_queue.read_beats;
  assign engine_finishes = u_queue.confirm_ok && u_queue.confirm_last;

  always_comb begin
    queued_sum = '0;
    for (int s = 0; s < PATH_SLOTS; s++) begin
      queued_sum = queued_sum + 10'(u_queue.packets[s]);
    end
    held_sum = queued_sum
      + 10'(u_rx.port_valid && !u_rx.in_packet) + 10'(u_rx.t_valid && u_rx.t_header) + 10'(u_rx.l_valid && u_rx.l_header)
      + 10'(u_queue.pending_valid) + 10'(engine_holds) + 10'(engine_finishes)
      + 10'(u_queue.credit_count) + 10'(rx_crd_valid);
  end

  // Take the queue's idle terms that are held in registers, without the free list search, which is cut
  logic queue_held_idle;

  always_comb begin
    queue_held_idle = u_queue.queue_count == '0 && !u_queue.grant_hold && !u_queue.dequeue_valid && !u_queue.head_valid
      && !u_queue.enq_known && u_queue.end_count == '0 && !u_queue.enq_end && !u_queue.read_active
      && !u_queue.pending_valid && !u_queue.confirm_valid && !u_queue.xbi_valid && u_queue.credit_count == '0
      && !rx_crd_valid;
    for (int s = 0; s < PATH_SLOTS; s++) begin
      if (u_queue.packets[s] != '0 || u_queue.busy[s]) begin
        queue_held_idle = 1'b0;
      end
    end
  end

  // Check the invariants that carry the induction, also in a reset once two edges have reset every register
`ifndef BROKEN
  always_comb begin
    if (started && (rst_n || reset_edges >= 2'd2)) begin
      assert (!u_ports.grant_pending);
      assert (!u_ports.grant_push);
      assert (owed_valid != 2'b11);
      assert (!owed_valid[0] || unfinished == owed[0] + 3'd1);
      assert (!owed_valid[1] || unfinished <= owed[1] + 3'd1);
      assert (owed_valid != '0 || unfinished <= 3'd1);
      assert (!owed_valid[0] || owed[0] <= 3'd1);
      assert (!owed_valid[1] || owed[1] <= 3'd1);
      assert (unfinished >= 3'(u_queue.grant_hold) + 3'(u_queue.pending_valid) + 3'(engine_holds) + 3'(engine_finishes)
        + 3'(last_now));
      assert (outstanding <= 6'd25);
      assert (10'(outstanding) + 10'(u_queue.dequeue_valid && u_queue.dequeue_nonempty) >= held_sum);
      assert (adapter_open == (u_rx.port_valid ? !u_rx.port_last : u_rx.in_packet));
      assert (side_on || (rx_idle && queue_held_idle));
      for (int s = 0; s < PATH_SLOTS; s++) begin
        assert (announced[s] <= 6'd25);
        assert (6'(u_queue.packets[s]) == announced[s] + 6'(enqueue_now[s])
          + 6'(u_queue.grant_hold && u_queue.grant_hold_slot == SLOT_W'(s))
          + 6'(u_queue.dequeue_valid && u_queue.dequeue_nonempty && u_queue.dequeue_slot == SLOT_W'(s)));
      end
    end
  end
`endif

endmodule
