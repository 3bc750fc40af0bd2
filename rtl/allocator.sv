// Request-grant-accept allocator

module allocator
  import ramie_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [PATHS-1:0]               path_ready,
  input  logic [PATHS*ADAPTER_W-1:0]     path_egress,
  input  logic [PATHS*PRIORITY_W-1:0]    path_priority,
  input  logic [PATHS*WEIGHT_W-1:0]      path_weight,
  input  logic [PATHS-1:0]               path_whole,
  input  logic [PATHS*BEATS_W-1:0]       path_beats,

  output logic [PATHS-1:0]               grant_path,
  output logic [PATHS-1:0]               refund_path,
  output logic [PATHS-1:0]               accept_path,

  input  logic [ADAPTERS-1:0]            end_valid,
  input  logic [ADAPTERS*BEATS_W-1:0]    end_remain,
  input  logic [ADAPTERS*ADAPTER_W-1:0]  end_egress,

  input  logic [ADAPTERS-1:0]            sent_valid,
  input  logic [ADAPTERS-1:0]            release_valid,
  input  logic [ADAPTERS*BEATS_W-1:0]    release_beats,
  input  logic [ADAPTERS-1:0]            departed_valid,

  input  logic                           drain_load,
  input  logic [ADAPTER_W-1:0]           drain_egress,

  output logic [ADAPTERS-1:0]            accept_valid,
  output logic [ADAPTERS*SLOT_W-1:0]     accept_slot,
  output logic [ADAPTERS*ADAPTER_W-1:0]  accept_egress,

  output logic [ADAPTERS*10-1:0]         reserved_beats,
  output logic [ADAPTERS*10-1:0]         drain_count,
  output logic [ADAPTERS-1:0]            egress_connect,
  output logic                           busy
);

  // The first beat of a packet granted in cycle G sits in the crossbar input register in cycle
  // G + GRANT_TO_BEAT. A connection may take a new grant while at most GRANT_TO_BEAT - 1 beats of
  // its current packet are still to come, so the new first beat lands right behind the last one.
  localparam int GRANT_TO_BEAT = 7;
  localparam logic [BEATS_W-1:0] COUNTDOWN_LIMIT = BEATS_W'(GRANT_TO_BEAT - 1);

  // A whole packet is read without a gap, so its accept sets the countdown that its end notice would set
  localparam logic [BEATS_W-1:0] WHOLE_LEFT = BEATS_W'(GRANT_TO_BEAT - 3);
  localparam int WHOLE_W = 3;
  localparam logic [9:0] ROOM_LIMIT = 10'(EGRESS_BUFFER_BEATS - MAX_BEATS);
  localparam int LEVELS = 1 << PRIORITY_W;

  logic [ADAPTERS-1:0]   head_valid    [ADAPTERS];
  logic [SLOT_W-1:0]     head_slot     [ADAPTERS][ADAPTERS];
  logic [PRIORITY_W-1:0] head_priority [ADAPTERS][ADAPTERS];
  logic [ADAPTERS*SLOT_W-1:0]     head_slot_flat     [ADAPTERS];
  logic [ADAPTERS*PRIORITY_W-1:0] head_priority_flat [ADAPTERS];

  logic [ADAPTERS-1:0]   ingress_pending;
  logic [ADAPTERS-1:0]   ingress_open;
  logic [BEATS_W-1:0]    ingress_left [ADAPTERS];
  logic [ADAPTERS-1:0]   egress_open;
  logic [BEATS_W-1:0]    egress_left  [ADAPTERS];
  logic [9:0]            reserved     [ADAPTERS];
  logic [9:0]            reserve_added   [ADAPTERS];
  logic [9:0]            reserve_removed [ADAPTERS];
  logic [9:0]            in_flight    [ADAPTERS];
  logic [9:0]            drain        [ADAPTERS];
  logic [ADAPTER_W-1:0]  wrr_pointer  [ADAPTERS];
  logic [ADAPTERS-1:0]   wrr_mask     [ADAPTERS];
  logic [WEIGHT_W-1:0]   wrr_count    [ADAPTERS];
  logic [ADAPTER_W-1:0]  accept_pointer [ADAPTERS];

  logic [ADAPTERS-1:0]   ingress_free;
  logic [ADAPTERS-1:0]   egress_free;
  logic [ADAPTERS-1:0]   grant_onehot [ADAPTERS];
  logic [ADAPTERS-1:0]   grant_any;
  logic [ADAPTER_W-1:0]  grant_ingress [ADAPTERS];
  logic [SLOT_W-1:0]     grant_slot    [ADAPTERS];

  logic [ADAPTERS-1:0]   offer_valid;
  logic [ADAPTER_W-1:0]  offer_ingress [ADAPTERS];
  logic [SLOT_W-1:0]     offer_slot    [ADAPTERS];
  logic [PATHS-1:0]      offer_path;

  logic [ADAPTERS-1:0]   take_valid;
  logic [ADAPTER_W-1:0]  take_egress [ADAPTERS];
  logic [SLOT_W-1:0]     take_slot   [ADAPTERS];
  logic [WEIGHT_W-1:0]   take_weight [ADAPTERS];
  logic [ADAPTERS-1:0]   take_whole;
  logic [BEATS_W-1:0]    take_beats  [ADAPTERS];
  logic [WHOLE_W-1:0]    whole_ahead [ADAPTERS];
  logic [ADAPTERS-1:0]   end_apply;
  logic [ADAPTERS-1:0]   offer_taken;

  logic [ADAPTERS-1:0]   end_to_egress;
  logic [BEATS_W-1:0]    end_remain_egress [ADAPTERS];

  // Select head paths a cycle ahead
  for (genvar i = 0; i < ADAPTERS; i++) begin : g_head
    head_select u_head_select (
      .clk           (clk),
      .rst_n         (rst_n),
      .slot_ready    (path_ready[i*PATH_SLOTS +: PATH_SLOTS]),
      .slot_egress   (path_egress[i*PATH_SLOTS*ADAPTER_W +: PATH_SLOTS*ADAPTER_W]),
      .slot_priority (path_priority[i*PATH_SLOTS*PRIORITY_W +: PATH_SLOTS*PRIORITY_W]),
      .accept_valid  (take_valid[i]),
      .accept_egress (take_egress[i]),
      .accept_slot   (take_slot[i]),
      .head_valid    (head_valid[i]),
      .head_slot     (head_slot_flat[i]),
      .head_priority (head_priority_flat[i])
    );

    for (genvar e = 0; e < ADAPTERS; e++) begin : g_unpack
      assign head_slot[i][e] = head_slot_flat[i][e*SLOT_W +: SLOT_W];
      assign head_priority[i][e] = head_priority_flat[i][e*PRIORITY_W +: PRIORITY_W];
    end
  end

  // Form the connection state seen by the grant stage
  always_comb begin
    for (int k = 0; k < ADAPTERS; k++) begin
      ingress_free[k] = !ingress_pending[k] && !ingress_open[k] && ingress_left[k] <= COUNTDOWN_LIMIT;
      egress_free[k] = !offer_valid[k] && !egress_open[k] && egress_left[k] <= COUNTDOWN_LIMIT
                       && reserved[k] <= ROOM_LIMIT;
    end
  end

  // Grant once per egress; this closes the credit loop in one cycle
  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      logic [ADAPTERS-1:0]   eligible;
      logic [LEVELS-1:0]     level_present;
      logic [PRIORITY_W-1:0] top_level;
      logic [ADAPTERS-1:0]   finalist;
      logic [2*ADAPTERS-1:0] ordered;
      logic [2*ADAPTERS-1:0] first;

      for (int i = 0; i < ADAPTERS; i++) begin
        eligible[i] = egress_free[e] && ingress_free[i] && head_valid[i][e]
                      && path_ready[i*PATH_SLOTS + int'(head_slot[i][e])];
      end

      level_present = '0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (eligible[i]) begin
          level_present[head_priority[i][e]] = 1'b1;
        end
      end
      top_level = '0;
      for (int l = 0; l < LEVELS; l++) begin
        if (level_present[l]) begin
          top_level = PRIORITY_W'(l);
        end
      end
      for (int i = 0; i < ADAPTERS; i++) begin
        finalist[i] = eligible[i] && head_priority[i][e] == top_level;
      end

      // Start the weighted round robin at the pointer itself
      // The finalists at or above the pointer sit below a second copy of all finalists, so the lowest
      // set bit of the pair is the next one in round-robin order.
      ordered = {finalist, finalist & wrr_mask[e]};
      first = ordered & ~(ordered - 1'b1);
      grant_onehot[e] = first[2*ADAPTERS-1:ADAPTERS] | first[ADAPTERS-1:0];
      grant_any[e] = |finalist;

      // Encode the granted ingress and its slot
      grant_ingress[e] = '0;
      grant_slot[e] = '0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (grant_onehot[e][i]) begin
          grant_ingress[e] = grant_ingress[e] | ADAPTER_W'(i);
          grant_slot[e] = grant_slot[e] | head_slot[i][e];
        end
      end
    end
  end

  // Take the credit of each granted path
  always_comb begin
    grant_path = '0;
    for (int e = 0; e < ADAPTERS; e++) begin
      for (int i = 0; i < ADAPTERS; i++) begin
        for (int s = 0; s < PATH_SLOTS; s++) begin
          if (grant_onehot[e][i] && head_slot[i][e] == SLOT_W'(s)) begin
            grant_path[i*PATH_SLOTS+s] = 1'b1;
          end
        end
      end
    end
  end

  // Register the grants as offers to the ingresses
  always_ff @(posedge clk) begin
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        offer_valid[e] <= 1'b0;
      end else begin
        offer_valid[e] <= grant_any[e];
      end
      offer_ingress[e] <= grant_ingress[e];
      offer_slot[e] <= grant_slot[e];
    end
    if (!rst_n) begin
      offer_path <= '0;
    end else begin
      offer_path <= grant_path;
    end
    for (int i = 0; i < ADAPTERS; i++) begin
      if (!rst_n) begin
        ingress_pending[i] <= 1'b0;
      end else begin
        ingress_pending[i] <= 1'b0;
        for (int e = 0; e < ADAPTERS; e++) begin
          if (grant_onehot[e][i]) begin
            ingress_pending[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Accept one offer per ingress by round robin
  always_comb begin
    offer_taken = '0;
    for (int i = 0; i < ADAPTERS; i++) begin
      logic [ADAPTERS-1:0]   offered;
      logic [ADAPTERS-1:0]   mask;
      logic [2*ADAPTERS-1:0] ordered;
      logic [2*ADAPTERS-1:0] first;
      logic [ADAPTERS-1:0]   taken;

      for (int e = 0; e < ADAPTERS; e++) begin
        offered[e] = offer_valid[e] && offer_ingress[e] == ADAPTER_W'(i);
        mask[e] = ADAPTER_W'(e) >= accept_pointer[i];
      end

      ordered = {offered, offered & mask};
      first = ordered & ~(ordered - 1'b1);
      taken = first[2*ADAPTERS-1:ADAPTERS] | first[ADAPTERS-1:0];
      take_valid[i] = |offered;
      offer_taken = offer_taken | taken;

      take_egress[i] = '0;
      take_slot[i] = '0;
      for (int e = 0; e < ADAPTERS; e++) begin
        if (taken[e]) begin
          take_egress[i] = take_egress[i] | ADAPTER_W'(e);
          take_slot[i] = take_slot[i] | offer_slot[e];
        end
      end

      // Look up the weight, whole flag and beat count of the accepted path
      take_weight[i] = path_weight[(i*PATH_SLOTS + int'(take_slot[i]))*WEIGHT_W +: WEIGHT_W];
      take_whole[i] = path_whole[i*PATH_SLOTS + int'(take_slot[i])];
      take_beats[i] = path_beats[(i*PATH_SLOTS + int'(take_slot[i]))*BEATS_W +: BEATS_W];
    end
  end

  // Mark accepted and refunded paths
  // A path has one egress, so it has at most one offer and the registered grants mark them all.
  always_comb begin
    for (int i = 0; i < ADAPTERS; i++) begin
      for (int s = 0; s < PATH_SLOTS; s++) begin
        accept_path[i*PATH_SLOTS+s] = take_valid[i] && take_slot[i] == SLOT_W'(s);
      end
    end
    refund_path = offer_path & ~accept_path;
  end

  // Send accepted grants to the partitions and destination queues
  always_ff @(posedge clk) begin
    for (int i = 0; i < ADAPTERS; i++) begin
      if (!rst_n) begin
        accept_valid[i] <= 1'b0;
      end else begin
        accept_valid[i] <= take_valid[i];
      end
      accept_slot[i*SLOT_W +: SLOT_W] <= take_slot[i];
      accept_egress[i*ADAPTER_W +: ADAPTER_W] <= take_egress[i];
    end
  end

  // Advance the accept and weighted round-robin pointers
  always_ff @(posedge clk) begin
    for (int i = 0; i < ADAPTERS; i++) begin
      if (!rst_n) begin
        accept_pointer[i] <= '0;
      end else if (take_valid[i]) begin
        accept_pointer[i] <= take_egress[i] + 1'b1;
      end
    end
    for (int e = 0; e < ADAPTERS; e++) begin
      logic [WEIGHT_W-1:0]  weight;
      logic [WEIGHT_W-1:0]  served;
      logic [WEIGHT_W-1:0]  quota;
      logic [ADAPTER_W-1:0] next_pointer;

      weight = take_weight[offer_ingress[e]];
      served = (offer_ingress[e] == wrr_pointer[e]) ? wrr_count[e] + 1'b1 : WEIGHT_W'(1);
      quota = (weight == '0) ? WEIGHT_W'(1) : weight;
      next_pointer = (served >= quota) ? offer_ingress[e] + 1'b1 : offer_ingress[e];
      if (!rst_n) begin
        wrr_pointer[e] <= '0;
        wrr_count[e] <= '0;
        wrr_mask[e] <= '1;
      end else if (offer_taken[e]) begin
        wrr_pointer[e] <= next_pointer;
        wrr_count[e] <= (served >= quota) ? '0 : served;
        for (int i = 0; i < ADAPTERS; i++) begin
          wrr_mask[e][i] <= ADAPTER_W'(i) >= next_pointer;
        end
      end
    end
  end

  // Pass over the end notices of whole packets
  // The read engine serves an ingress's grants in order, so while whole packets are ahead the next end notice
  // is one of theirs.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ADAPTERS; i++) begin
      if (!rst_n) begin
        whole_ahead[i] <= '0;
      end else begin
        whole_ahead[i] <= whole_ahead[i] + WHOLE_W'(take_valid[i] && take_whole[i])
                          - WHOLE_W'(end_valid[i] && whole_ahead[i] != '0);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ADAPTERS; i++) begin
      end_apply[i] = end_valid[i] && whole_ahead[i] == '0;
    end
  end

  // Find the egress of each end notice
  always_comb begin
    end_to_egress = '0;
    for (int e = 0; e < ADAPTERS; e++) begin
      end_remain_egress[e] = '0;
      for (int i = 0; i < ADAPTERS; i++) begin
        if (end_apply[i] && end_egress[i*ADAPTER_W +: ADAPTER_W] == ADAPTER_W'(e)) begin
          end_to_egress[e] = 1'b1;
          end_remain_egress[e] = end_remain[i*BEATS_W +: BEATS_W];
        end
      end
    end
  end

  // Count down from the accept of a whole packet, or open until the end notice of one still written
  always_ff @(posedge clk) begin
    for (int i = 0; i < ADAPTERS; i++) begin
      if (!rst_n) begin
        ingress_open[i] <= 1'b0;
        ingress_left[i] <= '0;
      end else begin
        if (take_valid[i] && !take_whole[i]) begin
          ingress_open[i] <= 1'b1;
        end else if (end_apply[i]) begin
          ingress_open[i] <= 1'b0;
        end
        if (take_valid[i] && take_whole[i]) begin
          ingress_left[i] <= take_beats[i] + WHOLE_LEFT;
        end else if (end_apply[i]) begin
          ingress_left[i] <= (end_remain[i*BEATS_W +: BEATS_W] == '0) ? '0 : end_remain[i*BEATS_W +: BEATS_W] - 1'b1;
        end else if (ingress_left[i] != '0) begin
          ingress_left[i] <= ingress_left[i] - 1'b1;
        end
      end
    end
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        egress_open[e] <= 1'b0;
        egress_left[e] <= '0;
      end else begin
        if (offer_taken[e] && !take_whole[offer_ingress[e]]) begin
          egress_open[e] <= 1'b1;
        end else if (end_to_egress[e]) begin
          egress_open[e] <= 1'b0;
        end
        if (offer_taken[e] && take_whole[offer_ingress[e]]) begin
          egress_left[e] <= take_beats[offer_ingress[e]] + WHOLE_LEFT;
        end else if (end_to_egress[e]) begin
          egress_left[e] <= (end_remain_egress[e] == '0) ? '0 : end_remain_egress[e] - 1'b1;
        end else if (egress_left[e] != '0) begin
          egress_left[e] <= egress_left[e] - 1'b1;
        end
      end
    end
  end

  // Reserve a whole packet of egress buffer at accept
  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      reserve_added[e] = offer_taken[e] ? 10'(MAX_BEATS) : '0;
      reserve_removed[e] = 10'(sent_valid[e]) + (release_valid[e] ? 10'(release_beats[e*BEATS_W +: BEATS_W]) : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        reserved[e] <= '0;
      end else begin
        reserved[e] <= reserved[e] + reserve_added[e] - reserve_removed[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      reserved_beats[e*10 +: 10] = reserved[e];
    end
  end

  // Count the packets accepted for each egress whose last beat has not left its port
  always_ff @(posedge clk) begin
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        in_flight[e] <= '0;
      end else begin
        in_flight[e] <= in_flight[e] + 10'(offer_taken[e]) - 10'(departed_valid[e]);
      end
    end
  end

  // Load a drain count from the packets in flight and count it down on departures
  // Packets leave an egress in the order of their accepts, so the departures after the load are first those
  // of the packets that it counted.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ADAPTERS; e++) begin
      if (!rst_n) begin
        drain[e] <= '0;
      end else if (drain_load && drain_egress == ADAPTER_W'(e)) begin
        drain[e] <= in_flight[e] - 10'(departed_valid[e]);
      end else if (departed_valid[e] && drain[e] != '0) begin
        drain[e] <= drain[e] - 10'(1);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      drain_count[e*10 +: 10] = drain[e];
    end
  end

  // Tell each egress stripe and side that a packet is on its way, from the accept to its last beat
  always_comb begin
    for (int e = 0; e < ADAPTERS; e++) begin
      egress_connect[e] = egress_open[e] || egress_left[e] != '0;
    end
  end

  // Keep the clock while anything is in flight
  always_comb begin
    busy = |path_ready || |offer_valid || |accept_valid || |ingress_pending || |ingress_open || |egress_open;
    for (int k = 0; k < ADAPTERS; k++) begin
      if (ingress_left[k] != '0 || egress_left[k] != '0 || whole_ahead[k] != '0) begin
        busy = 1'b1;
      end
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

  // Check the connection rules
  for (genvar e = 0; e < ADAPTERS; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on) $onehot0(grant_onehot[e]));
    assert property (@(posedge clk) disable iff (!checks_on)
      11'(reserved[e]) + 11'(reserve_added[e]) <= 11'(EGRESS_BUFFER_BEATS) + 11'(reserve_removed[e]));
    assert property (@(posedge clk) disable iff (!checks_on)
      11'(reserved[e]) + 11'(reserve_added[e]) >= 11'(reserve_removed[e]));
    assert property (@(posedge clk) disable iff (!checks_on) !(offer_taken[e] && end_to_egress[e]));
    assert property (@(posedge clk) disable iff (!checks_on) !(departed_valid[e] && in_flight[e] == '0));
    assert property (@(posedge clk) disable iff (!checks_on)
      !(offer_taken[e] && !departed_valid[e] && in_flight[e] == '1));
    assert property (@(posedge clk) disable iff (!checks_on)
      !(take_valid[e] && take_whole[e] && whole_ahead[e] == '1));
    assert property (@(posedge clk) disable iff (!checks_on) !(take_valid[e] && (take_beats[e] == '0 || take_beats[e] > BEATS_W'(MAX_BEATS))));
    for (genvar i = 0; i < ADAPTERS; i++) begin : g_mask
      assert property (@(posedge clk) disable iff (!checks_on)
        wrr_mask[e][i] == (ADAPTER_W'(i) >= wrr_pointer[e]));
    end
  end
`endif

endmodule
