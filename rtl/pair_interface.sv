// Partition boundary registers

module pair_interface
  import ramie_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      center_on,
  input  logic                      stripe_on,

  input  logic [1:0]                pair_enq_valid,
  input  logic [2*SLOT_W-1:0]       pair_enq_slot,
  input  logic [2*ADAPTER_W-1:0]    pair_enq_egress,
  input  logic [2*PRIORITY_W-1:0]   pair_enq_priority,
  input  logic [2*WEIGHT_W-1:0]     pair_enq_weight,
  input  logic [2*BEATS_W-1:0]      pair_enq_beats,
  input  logic [1:0]                pair_enq_known,
  input  logic [1:0]                pair_enq_end,
  input  logic [2*SLOT_W-1:0]       pair_enq_end_slot,
  input  logic [1:0]                pair_head_valid,
  input  logic [2*SLOT_W-1:0]       pair_head_slot,
  input  logic [2*BEATS_W-1:0]      pair_head_beats,
  input  logic [1:0]                pair_xbi_valid,
  input  logic [2*BEAT_W-1:0]       pair_xbi_data,
  input  logic [1:0]                pair_xbi_last,
  input  logic [1:0]                pair_xbi_end,
  input  logic [2*BEATS_W-1:0]      pair_xbi_remain,
  input  logic [1:0]                pair_egr_ready,
  input  logic [1:0]                pair_ecrd_valid,
  input  logic [2*PATH_W-1:0]       pair_ecrd_path,
  input  logic [1:0]                pair_ecrd_sent,
  input  logic [1:0]                pair_rx_wake,
  output logic [1:0]                pair_grant_valid,
  output logic [2*SLOT_W-1:0]       pair_grant_slot,
  output logic [1:0]                pair_egr_valid,
  output logic [2*BEAT_W-1:0]       pair_egr_data,
  output logic [1:0]                pair_egr_last,
  output logic [1:0]                pair_egr_wake,

  output logic [1:0]                spine_enq_valid,
  output logic [2*SLOT_W-1:0]       spine_enq_slot,
  output logic [2*ADAPTER_W-1:0]    spine_enq_egress,
  output logic [2*PRIORITY_W-1:0]   spine_enq_priority,
  output logic [2*WEIGHT_W-1:0]     spine_enq_weight,
  output logic [2*BEATS_W-1:0]      spine_enq_beats,
  output logic [1:0]                spine_enq_known,
  output logic [1:0]                spine_enq_end,
  output logic [2*SLOT_W-1:0]       spine_enq_end_slot,
  output logic [1:0]                spine_head_valid,
  output logic [2*SLOT_W-1:0]       spine_head_slot,
  output logic [2*BEATS_W-1:0]      spine_head_beats,
  output logic [1:0]                spine_xbi_valid,
  output logic [2*BEAT_W-1:0]       spine_xbi_data,
  output logic [1:0]                spine_xbi_last,
  output logic [1:0]                spine_xbi_end,
  output logic [2*BEATS_W-1:0]      spine_xbi_remain,
  output logic [1:0]                spine_egr_ready,
  output logic [1:0]                spine_ecrd_valid,
  output logic [2*PATH_W-1:0]       spine_ecrd_path,
  output logic [1:0]                spine_ecrd_sent,
  input  logic [2*ADAPTER_W-1:0]    spine_destination,
  output logic [1:0]                spine_end_valid,
  output logic [2*BEATS_W-1:0]      spine_end_remain,
  output logic [2*ADAPTER_W-1:0]    spine_end_egress,
  input  logic [1:0]                spine_grant_valid,
  input  logic [2*SLOT_W-1:0]       spine_grant_slot,
  input  logic [1:0]                spine_egr_valid,
  input  logic [2*BEAT_W-1:0]       spine_egr_data,
  input  logic [1:0]                spine_egr_last,

  input  logic [1:0]                egress_connect,
  input  logic [1:0]                egress_sent,
  input  logic [1:0]                egress_release_valid,
  input  logic [2*BEATS_W-1:0]      egress_release_beats,
  output logic [1:0]                spine_sent_valid,
  output logic [1:0]                spine_release_valid,
  output logic [2*BEATS_W-1:0]      spine_release_beats,

  output logic                      center_wake,
  output logic                      stripe_wake
);

  // Boundary registers of the messages, read through wake FIFOs
  logic [1:0]                edge_enq_valid;
  logic [2*SLOT_W-1:0]       edge_enq_slot;
  logic [2*ADAPTER_W-1:0]    edge_enq_egress;
  logic [2*PRIORITY_W-1:0]   edge_enq_priority;
  logic [2*WEIGHT_W-1:0]     edge_enq_weight;
  logic [2*BEATS_W-1:0]      edge_enq_beats;
  logic [1:0]                edge_enq_known;
  logic [1:0]                edge_enq_end;
  logic [2*SLOT_W-1:0]       edge_enq_end_slot;
  logic [1:0]                edge_head_valid;
  logic [2*SLOT_W-1:0]       edge_head_slot;
  logic [2*BEATS_W-1:0]      edge_head_beats;
  logic [1:0]                edge_egr_ready;
  logic [1:0]                edge_ecrd_valid;
  logic [2*PATH_W-1:0]       edge_ecrd_path;
  logic [1:0]                edge_ecrd_sent;
  logic [1:0]                rx_wake;
  logic [1:0]                connect_held;

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_enq_valid <= '0;
      edge_enq_known <= '0;
      edge_enq_end <= '0;
      edge_head_valid <= '0;
      spine_xbi_valid <= '0;
      edge_egr_ready <= '0;
      edge_ecrd_valid <= '0;
      edge_ecrd_sent <= '0;
      pair_grant_valid <= '0;
      pair_egr_valid <= '0;
      rx_wake <= '0;
      connect_held <= '0;
      pair_egr_wake <= '0;
    end else begin
      edge_enq_valid <= pair_enq_valid;
      edge_enq_known <= pair_enq_known;
      edge_enq_end <= pair_enq_end;
      edge_head_valid <= pair_head_valid;
      spine_xbi_valid <= pair_xbi_valid;
      edge_egr_ready <= pair_egr_ready;
      edge_ecrd_valid <= pair_ecrd_valid;
      edge_ecrd_sent <= pair_ecrd_sent;
      pair_grant_valid <= spine_grant_valid;
      pair_egr_valid <= spine_egr_valid;
      rx_wake <= pair_rx_wake;
      connect_held <= egress_connect;
      pair_egr_wake <= connect_held;
    end
  end

  // Load message fields with their valid
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (pair_enq_valid[s]) begin
        edge_enq_slot[s*SLOT_W +: SLOT_W] <= pair_enq_slot[s*SLOT_W +: SLOT_W];
        edge_enq_egress[s*ADAPTER_W +: ADAPTER_W] <= pair_enq_egress[s*ADAPTER_W +: ADAPTER_W];
        edge_enq_priority[s*PRIORITY_W +: PRIORITY_W] <= pair_enq_priority[s*PRIORITY_W +: PRIORITY_W];
        edge_enq_weight[s*WEIGHT_W +: WEIGHT_W] <= pair_enq_weight[s*WEIGHT_W +: WEIGHT_W];
        edge_enq_beats[s*BEATS_W +: BEATS_W] <= pair_enq_beats[s*BEATS_W +: BEATS_W];
      end
      if (pair_enq_end[s]) begin
        edge_enq_end_slot[s*SLOT_W +: SLOT_W] <= pair_enq_end_slot[s*SLOT_W +: SLOT_W];
      end
      if (pair_head_valid[s]) begin
        edge_head_slot[s*SLOT_W +: SLOT_W] <= pair_head_slot[s*SLOT_W +: SLOT_W];
        edge_head_beats[s*BEATS_W +: BEATS_W] <= pair_head_beats[s*BEATS_W +: BEATS_W];
      end
      if (pair_xbi_valid[s]) begin
        spine_xbi_data[s*BEAT_W +: BEAT_W] <= pair_xbi_data[s*BEAT_W +: BEAT_W];
        spine_xbi_last[s] <= pair_xbi_last[s];
        spine_xbi_end[s] <= pair_xbi_end[s];
        spine_xbi_remain[s*BEATS_W +: BEATS_W] <= pair_xbi_remain[s*BEATS_W +: BEATS_W];
      end
      if (pair_ecrd_valid[s]) begin
        edge_ecrd_path[s*PATH_W +: PATH_W] <= pair_ecrd_path[s*PATH_W +: PATH_W];
      end
      if (spine_grant_valid[s]) begin
        pair_grant_slot[s*SLOT_W +: SLOT_W] <= spine_grant_slot[s*SLOT_W +: SLOT_W];
      end
      if (spine_egr_valid[s]) begin
        pair_egr_data[s*BEAT_W +: BEAT_W] <= spine_egr_data[s*BEAT_W +: BEAT_W];
        pair_egr_last[s] <= spine_egr_last[s];
      end
    end
  end

  // Wake FIFOs into the allocator section, per ingress
  logic [1:0] enq_wake;
  logic [1:0] head_wake;
  logic [1:0] ecrd_wake;
  logic [1:0] departure_wake;
  logic [1:0] end_wake;
  logic [1:0] sent_wake;
  logic [1:0] release_wake;
  logic [1:0] space_wake;

  for (genvar k = 0; k < 2; k++) begin : g_side
    localparam int ENQ_W = 3 + 2*SLOT_W + ADAPTER_W + PRIORITY_W + WEIGHT_W + BEATS_W;
    localparam int HEAD_W = SLOT_W + BEATS_W;
    localparam int END_W = BEATS_W + ADAPTER_W;

    logic                  enq_in_valid;
    logic                  enq_out_valid;
    logic                  enq_pending;
    logic                  enq_push;
    logic [WAKE_PTR_W-1:0] enq_write;
    logic [WAKE_PTR_W-1:0] enq_read;
    logic [ENQ_W-1:0]      enq_in;
    logic [ENQ_W-1:0]      enq_out;
    logic [2:0]            enq_message;
    logic [ENQ_W-1:0]      enq_entry [WAKE_FIFO_DEPTH];
    logic                  head_pending;
    logic                  head_push;
    logic [WAKE_PTR_W-1:0] head_write;
    logic [WAKE_PTR_W-1:0] head_read;
    logic [HEAD_W-1:0]     head_in;
    logic [HEAD_W-1:0]     head_out;
    logic [HEAD_W-1:0]     head_entry [WAKE_FIFO_DEPTH];
    logic                  ecrd_pending;
    logic                  ecrd_push;
    logic [WAKE_PTR_W-1:0] ecrd_write;
    logic [WAKE_PTR_W-1:0] ecrd_read;
    logic [PATH_W-1:0]     ecrd_entry [WAKE_FIFO_DEPTH];
    logic                  departure_pending;
    logic                  departure_push;
    logic [WAKE_PTR_W-1:0] departure_write;
    logic [WAKE_PTR_W-1:0] departure_read;
    logic                  end_in_valid;
    logic                  end_pending;
    logic                  end_push;
    logic [WAKE_PTR_W-1:0] end_write;
    logic [WAKE_PTR_W-1:0] end_read;
    logic [END_W-1:0]      end_in;
    logic [END_W-1:0]      end_out;
    logic [END_W-1:0]      end_entry [WAKE_FIFO_DEPTH];
    logic                  release_pending;
    logic                  release_push;
    logic [WAKE_PTR_W-1:0] release_write;
    logic [WAKE_PTR_W-1:0] release_read;
    logic [BEATS_W-1:0]    release_entry [WAKE_FIFO_DEPTH];
    logic                  sent_pending;
    logic                  sent_push;
    logic [WAKE_PTR_W-1:0] sent_write;
    logic [WAKE_PTR_W-1:0] sent_read;
    logic                  space_pending;
    logic                  space_push;
    logic [WAKE_PTR_W-1:0] space_write;
    logic [WAKE_PTR_W-1:0] space_read;

    // Enqueue messages, with an end of a packet's writes in the same entry or one of its own
    assign enq_in_valid = edge_enq_valid[k] || edge_enq_end[k];
    assign enq_in = {edge_enq_valid[k], edge_enq_known[k], edge_enq_end[k], edge_enq_end_slot[k*SLOT_W +: SLOT_W],
                     edge_enq_slot[k*SLOT_W +: SLOT_W], edge_enq_egress[k*ADAPTER_W +: ADAPTER_W],
                     edge_enq_priority[k*PRIORITY_W +: PRIORITY_W], edge_enq_weight[k*WEIGHT_W +: WEIGHT_W],
                     edge_enq_beats[k*BEATS_W +: BEATS_W]};

    wake_fifo u_enq_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (enq_in_valid),
      .consume     (center_on),
      .out_valid   (enq_out_valid),
      .pending     (enq_pending),
      .wake        (enq_wake[k]),
      .push        (enq_push),
      .write_index (enq_write),
      .read_index  (enq_read)
    );

    always_ff @(posedge clk) begin
      if (enq_push) begin
        enq_entry[enq_write] <= enq_in;
      end
    end

    assign enq_out = enq_pending ? enq_entry[enq_read] : enq_in;
    assign spine_enq_valid[k] = enq_out_valid && enq_message[2];
    assign spine_enq_known[k] = enq_out_valid && enq_message[1];
    assign spine_enq_end[k] = enq_out_valid && enq_message[0];
    assign {enq_message, spine_enq_end_slot[k*SLOT_W +: SLOT_W], spine_enq_slot[k*SLOT_W +: SLOT_W], spine_enq_egress[k*ADAPTER_W +: ADAPTER_W],
            spine_enq_priority[k*PRIORITY_W +: PRIORITY_W], spine_enq_weight[k*WEIGHT_W +: WEIGHT_W],
            spine_enq_beats[k*BEATS_W +: BEATS_W]} = enq_out;

    // Head messages
    assign head_in = {edge_head_slot[k*SLOT_W +: SLOT_W], edge_head_beats[k*BEATS_W +: BEATS_W]};

    wake_fifo u_head_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (edge_head_valid[k]),
      .consume     (center_on),
      .out_valid   (spine_head_valid[k]),
      .pending     (head_pending),
      .wake        (head_wake[k]),
      .push        (head_push),
      .write_index (head_write),
      .read_index  (head_read)
    );

    always_ff @(posedge clk) begin
      if (head_push) begin
        head_entry[head_write] <= head_in;
      end
    end

    assign head_out = head_pending ? head_entry[head_read] : head_in;
    assign {spine_head_slot[k*SLOT_W +: SLOT_W], spine_head_beats[k*BEATS_W +: BEATS_W]} = head_out;

    // Egress credit messages
    wake_fifo u_ecrd_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (edge_ecrd_valid[k]),
      .consume     (center_on),
      .out_valid   (spine_ecrd_valid[k]),
      .pending     (ecrd_pending),
      .wake        (ecrd_wake[k]),
      .push        (ecrd_push),
      .write_index (ecrd_write),
      .read_index  (ecrd_read)
    );

    always_ff @(posedge clk) begin
      if (ecrd_push) begin
        ecrd_entry[ecrd_write] <= edge_ecrd_path[k*PATH_W +: PATH_W];
      end
    end

    assign spine_ecrd_path[k*PATH_W +: PATH_W] = ecrd_pending ? ecrd_entry[ecrd_read] : edge_ecrd_path[k*PATH_W +: PATH_W];

    // Packets gone from the tx port (a count)
    wake_fifo u_departure_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (edge_ecrd_sent[k]),
      .consume     (center_on),
      .out_valid   (spine_ecrd_sent[k]),
      .pending     (departure_pending),
      .wake        (departure_wake[k]),
      .push        (departure_push),
      .write_index (departure_write),
      .read_index  (departure_read)
    );

    // End notices, kept with their egress because the destination queue pops on the last beat
    assign end_in_valid = spine_xbi_valid[k] && spine_xbi_end[k];
    assign end_in = {spine_xbi_remain[k*BEATS_W +: BEATS_W], spine_destination[k*ADAPTER_W +: ADAPTER_W]};

    wake_fifo u_end_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (end_in_valid),
      .consume     (center_on),
      .out_valid   (spine_end_valid[k]),
      .pending     (end_pending),
      .wake        (end_wake[k]),
      .push        (end_push),
      .write_index (end_write),
      .read_index  (end_read)
    );

    always_ff @(posedge clk) begin
      if (end_push) begin
        end_entry[end_write] <= end_in;
      end
    end

    assign end_out = end_pending ? end_entry[end_read] : end_in;
    assign {spine_end_remain[k*BEATS_W +: BEATS_W], spine_end_egress[k*ADAPTER_W +: ADAPTER_W]} = end_out;

    // Sent beats and reservation releases of the egress buffers
    wake_fifo u_sent_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (egress_sent[k]),
      .consume     (center_on),
      .out_valid   (spine_sent_valid[k]),
      .pending     (sent_pending),
      .wake        (sent_wake[k]),
      .push        (sent_push),
      .write_index (sent_write),
      .read_index  (sent_read)
    );

    wake_fifo u_release_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (egress_release_valid[k]),
      .consume     (center_on),
      .out_valid   (spine_release_valid[k]),
      .pending     (release_pending),
      .wake        (release_wake[k]),
      .push        (release_push),
      .write_index (release_write),
      .read_index  (release_read)
    );

    always_ff @(posedge clk) begin
      if (release_push) begin
        release_entry[release_write] <= egress_release_beats[k*BEATS_W +: BEATS_W];
      end
    end

    assign spine_release_beats[k*BEATS_W +: BEATS_W] = release_pending ? release_entry[release_read]
                                                                         : egress_release_beats[k*BEATS_W +: BEATS_W];

    // Space returns into the egress stripe
    wake_fifo u_space_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (edge_egr_ready[k]),
      .consume     (stripe_on),
      .out_valid   (spine_egr_ready[k]),
      .pending     (space_pending),
      .wake        (space_wake[k]),
      .push        (space_push),
      .write_index (space_write),
      .read_index  (space_read)
    );
  end

  assign center_wake = |rx_wake || |enq_wake || |head_wake || |ecrd_wake || |departure_wake || |end_wake || |sent_wake
                       || |release_wake;
  assign stripe_wake = |connect_held || |space_wake;

endmodule
