// Path state and credit counters

module path_state
  import ramie_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [ADAPTERS-1:0]            enq_valid,
  input  logic [ADAPTERS*SLOT_W-1:0]     enq_slot,
  input  logic [ADAPTERS*ADAPTER_W-1:0]  enq_egress,
  input  logic [ADAPTERS*PRIORITY_W-1:0] enq_priority,
  input  logic [ADAPTERS*WEIGHT_W-1:0]   enq_weight,
  input  logic [ADAPTERS*BEATS_W-1:0]    enq_beats,
  input  logic [ADAPTERS-1:0]            enq_known,
  input  logic [ADAPTERS-1:0]            enq_end,
  input  logic [ADAPTERS*SLOT_W-1:0]     enq_end_slot,

  input  logic [ADAPTERS-1:0]            head_valid,
  input  logic [ADAPTERS*SLOT_W-1:0]     head_slot,
  input  logic [ADAPTERS*BEATS_W-1:0]    head_beats,

  input  logic [ADAPTERS-1:0]            ecrd_valid,
  input  logic [ADAPTERS*PATH_W-1:0]     ecrd_path,

  input  logic [PATHS-1:0]               grant_path,
  input  logic [PATHS-1:0]               refund_path,
  input  logic [PATHS-1:0]               accept_path,

  input  logic                           credit_load,
  input  logic [PATH_W-1:0]              credit_load_path,
  input  logic [CREDIT_W-1:0]            credit_load_value,

  output logic [PATHS-1:0]               path_ready,
  output logic [PATHS*ADAPTER_W-1:0]     path_egress,
  output logic [PATHS*PRIORITY_W-1:0]    path_priority,
  output logic [PATHS*WEIGHT_W-1:0]      path_weight,
  output logic [PATHS-1:0]               path_whole,
  output logic [PATHS*BEATS_W-1:0]       path_beats,

  input  logic [PATH_W-1:0]              read_path,
  output logic [CREDIT_W-1:0]            read_credit,
  output logic [BEATS_W-1:0]             read_count,
  output logic [BEATS_W-1:0]             read_head_beats,
  output logic                           read_head_known,
  output logic [ADAPTER_W-1:0]           read_egress,

  input  logic                           discard_clear,
  output logic [15:0]                    discard_count
);

  localparam logic [CREDIT_W-1:0] CREDIT_MAX = '1;
  localparam int WRITING_W = 4;

  logic [BEATS_W-1:0]    count      [PATHS];
  logic [ADAPTER_W-1:0]  egress     [PATHS];
  logic [PRIORITY_W-1:0] rank   [PATHS];
  logic [WEIGHT_W-1:0]   weight     [PATHS];
  logic [BEATS_W-1:0]    list       [PATHS][LIST_DEPTH];
  logic [LIST_W-1:0]     fill       [PATHS];
  logic [WRITING_W-1:0]  writing    [PATHS];
  logic [CREDIT_W-1:0]   credit     [PATHS];
  logic                  ready      [PATHS];

  logic [PATHS-1:0]      enq_hit;
  logic [PATHS-1:0]      head_hit;
  logic [PATHS-1:0]      list_push;
  logic [PATHS-1:0]      end_hit;
  logic [BEATS_W-1:0]    list_beats [PATHS];
  logic [PATHS-1:0]      return_hit;
  logic [BEATS_W-1:0]    enq_beats_path  [PATHS];
  logic [BEATS_W-1:0]    head_beats_path [PATHS];
  logic [PATHS-1:0]      return_onehot [ADAPTERS];
  logic [3:0]            discard_sum;

  // Decode messages per path
  always_comb begin
    enq_hit = '0;
    head_hit = '0;
    end_hit = '0;
    for (int p = 0; p < PATHS; p++) begin
      enq_beats_path[p] = '0;
      head_beats_path[p] = '0;
    end
    for (int i = 0; i < ADAPTERS; i++) begin
      for (int s = 0; s < PATH_SLOTS; s++) begin
        if (enq_valid[i] && enq_slot[i*SLOT_W +: SLOT_W] == SLOT_W'(s)) begin
          enq_hit[i*PATH_SLOTS+s] = 1'b1;
          enq_beats_path[i*PATH_SLOTS+s] = enq_beats[i*BEATS_W +: BEATS_W];
        end
        end_hit[i*PATH_SLOTS+s] = enq_end[i] && enq_end_slot[i*SLOT_W +: SLOT_W] == SLOT_W'(s);
        if (head_valid[i] && head_slot[i*SLOT_W +: SLOT_W] == SLOT_W'(s)) begin
          head_hit[i*PATH_SLOTS+s] = 1'b1;
          head_beats_path[i*PATH_SLOTS+s] = head_beats[i*BEATS_W +: BEATS_W];
        end
      end
    end

    // Append a listed packet's beat count
    // The partition lists at most one packet of a slot in a cycle.
    for (int p = 0; p < PATHS; p++) begin
      list_push[p] = head_hit[p] || (enq_hit[p] && enq_known[p / PATH_SLOTS]);
      list_beats[p] = head_hit[p] ? head_beats_path[p] : enq_beats_path[p];
    end

    // Decode each credit return once
    for (int a = 0; a < ADAPTERS; a++) begin
      return_onehot[a] = '0;
      if (ecrd_valid[a]) begin
        return_onehot[a][ecrd_path[a*PATH_W +: PATH_W]] = 1'b1;
      end
    end

    // Keep only credit returns from the path's own egress
    for (int p = 0; p < PATHS; p++) begin
      return_hit[p] = return_onehot[egress[p]][p];
    end
  end

  // Update every path
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      logic                  head_known_next;
      logic [LIST_W-1:0]     fill_next;
      logic [CREDIT_W-1:0]   credit_next;
      logic [CREDIT_W:0]     credit_raised;
      logic [CREDIT_W:0]     credit_lowered;
      logic                  ready_next;
      logic                  load;

      load = credit_load && credit_load_path == {ADAPTER_W'(p / PATH_SLOTS), SLOT_W'(p % PATH_SLOTS)};

      // Track the count mirror
      if (!rst_n) begin
        count[p] <= '0;
      end else if (enq_hit[p] && !accept_path[p]) begin
        count[p] <= count[p] + 1'b1;
      end else if (accept_path[p] && !enq_hit[p]) begin
        count[p] <= count[p] - 1'b1;
      end

      // Keep the latest enqueue attributes
      // Priority and weight are read only while the path is ready, so they need no reset.
      if (!rst_n) begin
        egress[p] <= '0;
      end else if (enq_hit[p]) begin
        egress[p] <= enq_egress[(p/PATH_SLOTS)*ADAPTER_W +: ADAPTER_W];
      end
      if (enq_hit[p]) begin
        rank[p] <= enq_priority[(p/PATH_SLOTS)*PRIORITY_W +: PRIORITY_W];
        weight[p] <= enq_weight[(p/PATH_SLOTS)*WEIGHT_W +: WEIGHT_W];
      end

      // Keep the path's list, oldest first
      fill_next = fill[p] - LIST_W'(accept_path[p]) + LIST_W'(list_push[p]);
      head_known_next = fill_next != '0;
      if (!rst_n) begin
        fill[p] <= '0;
      end else begin
        fill[p] <= fill_next;
      end
      for (int j = 0; j < LIST_DEPTH; j++) begin
        if (list_push[p] && LIST_W'(j) == fill[p] - LIST_W'(accept_path[p])) begin
          list[p][j] <= list_beats[p];
        end else if (accept_path[p] && j < LIST_DEPTH - 1) begin
          list[p][j] <= list[p][(j < LIST_DEPTH - 1) ? j + 1 : j];
        end
      end

      // Update the credit counter, a ring load wins
      credit_raised = {1'b0, credit[p]} + (CREDIT_W+1)'(refund_path[p]) + (CREDIT_W+1)'(return_hit[p]);
      credit_lowered = grant_path[p] ? credit_raised - 1'b1 : credit_raised;
      if (load) begin
        credit_next = credit_load_value;
      end else if (credit_lowered[CREDIT_W]) begin
        credit_next = CREDIT_MAX;
      end else begin
        credit_next = credit_lowered[CREDIT_W-1:0];
      end

      // Keep the grant late in the ready term
      if (load) begin
        ready_next = head_known_next && credit_load_value != '0;
      end else if (grant_path[p]) begin
        ready_next = head_known_next && credit_raised > (CREDIT_W+1)'(1);
      end else begin
        ready_next = head_known_next && credit_raised != '0;
      end

      if (!rst_n) begin
        credit[p] <= '0;
        ready[p] <= 1'b0;
      end else begin
        credit[p] <= credit_next;
        ready[p] <= ready_next;
      end
    end
  end

  // Count each path's packets whose last beat is not yet in its bank
  // An ingress writes its packets in order, so these are the path's newest, and the head is whole while the
  // count mirror holds more packets than this count.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst_n) begin
        writing[p] <= '0;
      end else begin
        writing[p] <= writing[p] + WRITING_W'(enq_hit[p]) - WRITING_W'(end_hit[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_whole[p] = count[p] > BEATS_W'(writing[p]);
      path_beats[p*BEATS_W +: BEATS_W] = list[p][0];
    end
  end

  // Count discarded credit returns
  // A path takes returns from one egress only, so each hit accounts for exactly one return.
  always_comb begin
    discard_sum = '0;
    for (int a = 0; a < ADAPTERS; a++) begin
      discard_sum = discard_sum + 4'(ecrd_valid[a]);
    end
    for (int p = 0; p < PATHS; p++) begin
      discard_sum = discard_sum - 4'(return_hit[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard_clear) begin
      discard_count <= '0;
    end else if (discard_sum != '0) begin
      if (discard_count > 16'hFFFF - 16'(discard_sum)) begin
        discard_count <= 16'hFFFF;
      end else begin
        discard_count <= discard_count + 16'(discard_sum);
      end
    end
  end

  // Flatten for the allocator
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      path_ready[p] = ready[p];
      path_egress[p*ADAPTER_W +: ADAPTER_W] = egress[p];
      path_priority[p*PRIORITY_W +: PRIORITY_W] = rank[p];
      path_weight[p*WEIGHT_W +: WEIGHT_W] = weight[p];
    end
  end

  // Read a path for the ring
  always_comb begin
    read_credit = '0;
    read_count = '0;
    read_head_beats = '0;
    read_head_known = 1'b0;
    read_egress = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (read_path == {ADAPTER_W'(p / PATH_SLOTS), SLOT_W'(p % PATH_SLOTS)}) begin
        read_credit = credit[p];
        read_count = count[p];
        read_head_beats = fill[p] != '0 ? list[p][0] : '0;
        read_head_known = fill[p] != '0;
        read_egress = egress[p];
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

  // Check the credit rules
  for (genvar p = 0; p < PATHS; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on) !(grant_path[p] && credit[p] == '0));
    assert property (@(posedge clk) disable iff (!checks_on) !(grant_path[p] && refund_path[p]));
    assert property (@(posedge clk) disable iff (!checks_on) !(accept_path[p] && count[p] == '0));
    assert property (@(posedge clk) disable iff (!checks_on) !(accept_path[p] && fill[p] == '0));
    assert property (@(posedge clk) disable iff (!checks_on)
      !(list_push[p] && !accept_path[p] && fill[p] == LIST_W'(LIST_DEPTH)));
    assert property (@(posedge clk) disable iff (!checks_on) !(head_hit[p] && enq_hit[p] && enq_known[p / PATH_SLOTS]));
    assert property (@(posedge clk) disable iff (!checks_on) BEATS_W'(fill[p]) <= count[p]);
    assert property (@(posedge clk) disable iff (!checks_on) !(end_hit[p] && !enq_hit[p] && writing[p] == '0));
    assert property (@(posedge clk) disable iff (!checks_on) !(enq_hit[p] && !end_hit[p] && writing[p] == '1));
  end
`endif

endmodule
