// Ingress front end

module rx_front
  import ramie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  rx_valid,
  input  logic                  rx_ready,
  output logic                  ready_request,
  input  logic                  rx_last,
  input  logic [BEAT_W-1:0]     rx_data,

  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [HOPID_W-1:0]    tbl_addr,
  input  logic [TABLE_W-1:0]    tbl_wdata,
  input  logic                  tbl_wvalid,
  output logic                  tbl_done,
  output logic [TABLE_W-1:0]    tbl_rdata,
  output logic                  tbl_rvalid,
  output logic                  tbl_in_flight,

  input  logic [1:0]            write_pop_count,
  input  logic [7:0]            blocks_available,
  output logic                  reserve_valid,
  output logic [2:0]            reserve_blocks,
  output logic                  commit_valid,
  output logic                  commit_first,
  output logic                  commit_last,
  output logic [BEAT_W-1:0]     commit_data,
  output logic [SLOT_W-1:0]     commit_slot,
  output logic [BEATS_W-1:0]    commit_beats,
  output logic                  drop_credit_valid,
  output logic [HOPID_W-1:0]    drop_credit_hopid,

  output logic                  enq_valid,
  output logic [SLOT_W-1:0]     enq_slot,
  output logic [2:0]            enq_egress,
  output logic [PRIORITY_W-1:0] enq_priority,
  output logic [WEIGHT_W-1:0]   enq_weight,
  output logic [BEATS_W-1:0]    enq_beats,

  output logic [5:0]            count_events,
  output logic                  idle
);

  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int RESERVE_W = $clog2(WRITE_QUEUE_DEPTH + 1);

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_HEC = 3'd1;
  localparam logic [2:0] CAUSE_HOPID = 3'd2;
  localparam logic [2:0] CAUSE_UNCONFIGURED = 3'd3;
  localparam logic [2:0] CAUSE_LENGTH = 3'd4;
  localparam logic [2:0] CAUSE_ROOM = 3'd5;

  function automatic logic [7:0] header_crc(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Port register
  logic              port_valid;
  logic              port_last;
  logic [BEAT_W-1:0] port_data;

  // Framing state
  logic               in_packet;
  logic [BEATS_W-1:0] beat_index;
  logic [BEATS_W-1:0] packet_beats;
  logic               packet_drop;
  logic               mismatch_seen;
  logic               padding;
  logic [BEATS_W-1:0] pad_left;
  logic [RESERVE_W-1:0] reserved;

  // Table state
  logic [HOPIDS-1:0] entry_valid;
  logic [HOPIDS-1:0] entry_written;
  logic              table_busy;
  logic              table_read_wait;
  logic [TABLE_W-1:0] table_rdata;

  // Lookup and rewrite stages
  logic               gated_clk;
  logic               t_valid;
  logic               t_header;
  logic               t_last;
  logic [BEAT_W-1:0]  t_data;
  logic [2:0]         t_cause;
  logic [BEATS_W-1:0] t_beats;
  logic               packet_keep;
  logic               l_valid;
  logic               l_header;
  logic               l_last;
  logic [BEAT_W-1:0]  l_data;
  logic [24:0]        l_entry;
  logic [BEATS_W-1:0] l_beats;

  // Decode the beat in the port register
  logic [10:0]        header_hopid;
  logic [8:0]         header_length;
  logic [BEATS_W-1:0] length_blocks;
  logic [BEATS_W-1:0] header_beats;
  logic [2:0]         header_cause;
  logic               port_header;
  logic               port_move;
  logic [BEATS_W-1:0] current_index;
  logic [BEATS_W-1:0] current_beats;
  logic               current_drop;
  logic               port_excess;
  logic               port_early;
  logic               port_pass;
  logic               port_discard;
  logic               pad_emit;
  logic               padding_next;
  logic               mismatch_event;

  assign header_hopid = port_data[31:21];
  assign header_length = port_data[20:12];
  assign length_blocks = BEATS_W'((10'(header_length) + 10'd15) >> 4);
  assign header_beats = BEATS_W'(length_blocks) + BEATS_W'(1);

  always_comb begin
    if (header_crc(port_data[31:8]) != port_data[7:0]) begin
      header_cause = CAUSE_HEC;
    end else if (header_hopid[10:6] != '0) begin
      header_cause = CAUSE_HOPID;
    end else if (!entry_valid[header_hopid[5:0]]) begin
      header_cause = CAUSE_UNCONFIGURED;
    end else if (header_length > 9'd256) begin
      header_cause = CAUSE_LENGTH;
    end else begin
      header_cause = CAUSE_NONE;
    end
  end

  assign port_header = !in_packet;
  assign port_move = port_valid && !padding;
  assign current_index = port_header ? '0 : beat_index;
  assign current_beats = port_header ? header_beats : packet_beats;
  assign current_drop = port_header ? (header_cause != CAUSE_NONE) : packet_drop;
  assign port_excess = !port_header && !current_drop && (current_index >= current_beats);
  assign port_early = !current_drop && port_last && (current_index < current_beats - BEATS_W'(1));

  // Pass headers on even when dropped so that every drop is settled in one place
  assign port_pass = port_move && (port_header || (!packet_drop && !port_excess));
  assign port_discard = port_move && !port_pass;

  assign pad_emit = padding && (reserved < RESERVE_W'(WRITE_QUEUE_DEPTH));
  assign mismatch_event = port_move && (port_early || (port_excess && !mismatch_seen));

  always_comb begin
    if (padding) begin
      padding_next = !(pad_emit && pad_left == BEATS_W'(1));
    end else begin
      padding_next = port_move && port_early;
    end
  end

  // Accept beats into the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (rx_valid && rx_ready) begin
      port_valid <= 1'b1;
    end else if (port_move) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      port_last <= rx_last;
      port_data <= rx_data;
    end
  end

  // Track the packet frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      beat_index <= '0;
      packet_beats <= '0;
      packet_drop <= 1'b0;
      mismatch_seen <= 1'b0;
    end else if (port_move) begin
      in_packet <= !port_last;
      packet_beats <= current_beats;
      packet_drop <= current_drop;
      if (port_header) begin
        beat_index <= BEATS_W'(1);
        mismatch_seen <= 1'b0;
      end else begin
        if (beat_index != '1) begin
          beat_index <= beat_index + BEATS_W'(1);
        end
        if (port_excess) begin
          mismatch_seen <= 1'b1;
        end
      end
    end
  end

  // Pad a short packet to its declared length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      padding <= 1'b0;
      pad_left <= '0;
    end else begin
      padding <= padding_next;
      if (!padding && port_move && port_early) begin
        pad_left <= current_beats - current_index - BEATS_W'(1);
      end else if (pad_emit) begin
        pad_left <= pad_left - BEATS_W'(1);
      end
    end
  end

  // Count write queue entries held for accepted beats
  logic                 t_pass;
  logic                 t_discard;
  logic [RESERVE_W-1:0] reserved_next;
  logic [RESERVE_W-1:0] reserved_bound;

  always_comb begin
    reserved_next = reserved;
    if (rx_valid && rx_ready) begin
      reserved_next = reserved_next + RESERVE_W'(1);
    end
    if (pad_emit) begin
      reserved_next = reserved_next + RESERVE_W'(1);
    end
    if (port_discard) begin
      reserved_next = reserved_next - RESERVE_W'(1);
    end
    if (t_discard) begin
      reserved_next = reserved_next - RESERVE_W'(1);
    end
    reserved_next = reserved_next - RESERVE_W'(write_pop_count);
  end

  // Bound the count as if this cycle's ready were taken, so that rx_ready ignores rx_valid
  assign reserved_bound = reserved + RESERVE_W'(rx_ready) + RESERVE_W'(pad_emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // The section's controller holds the rx_ready register, low while the side sleeps
  assign ready_request = !padding_next && (reserved_bound < RESERVE_W'(WRITE_QUEUE_DEPTH));

  // Share the table port between lookups and ring accesses
  logic               lookup;
  logic               table_grant;
  logic               table_ce;
  logic               table_we;
  logic [HOPID_W-1:0] table_addr;
  logic [TABLE_W-1:0] table_rd_out;

  assign lookup = port_move && port_header;
  assign table_grant = tbl_req && !table_busy && !lookup;
  assign table_ce = lookup || table_grant;
  assign table_we = table_grant && tbl_write;
  assign table_addr = lookup ? header_hopid[5:0] : tbl_addr;

  table_ram u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (tbl_wdata),
    .rdata (table_rd_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (table_we) begin
      entry_valid[tbl_addr] <= tbl_wvalid;
    end
  end

  // Read an entry as zero until it is written after reset, because the SRAM starts unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_written <= '0;
    end else if (table_we) begin
      entry_written[tbl_addr] <= 1'b1;
    end
  end

  // Answer ring accesses to the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_read_wait <= 1'b0;
      tbl_done <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      table_read_wait <= table_grant && !tbl_write;
      tbl_done <= table_we || table_read_wait;
      if (table_grant) begin
        table_busy <= 1'b1;
      end else if (tbl_done) begin
        table_busy <= 1'b0;
      end
      if (table_read_wait) begin
        tbl_rvalid <= entry_valid[tbl_addr];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else if (table_read_wait) begin
      table_rdata <= entry_written[tbl_addr] ? table_rd_out : '0;
    end
  end

  assign tbl_rdata = table_rdata;

  // Gate the lookup pipeline while no beat is in flight
  logic pipeline_active;

  assign pipeline_active = port_valid || padding || t_valid || l_valid || !rst_n;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (pipeline_active),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // Load the table read stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= port_pass || pad_emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port_pass) begin
      t_header <= port_header;
      t_last <= current_index == current_beats - BEATS_W'(1);
      t_data <= port_data;
      t_cause <= header_cause;
      t_beats <= current_beats;
    end else if (pad_emit) begin
      t_header <= 1'b0;
      t_last <= (pad_left == BEATS_W'(1));
      t_data <= '0;
    end
  end

  // Settle drops once the header has its table entry
  logic [2:0] blocks_needed;
  logic [2:0] t_final_cause;
  logic       t_keep;

  assign blocks_needed = 3'((t_beats + BEATS_W'(3)) >> 2);

  always_comb begin
    if (t_cause != CAUSE_NONE) begin
      t_final_cause = t_cause;
    end else if (8'(blocks_needed) > blocks_available) begin
      t_final_cause = CAUSE_ROOM;
    end else begin
      t_final_cause = CAUSE_NONE;
    end
  end

  assign t_keep = t_final_cause == CAUSE_NONE;
  assign t_pass = t_valid && (t_header ? t_keep : packet_keep);
  assign t_discard = t_valid && !t_pass;

  assign reserve_valid = t_valid && t_header && t_keep;
  assign reserve_blocks = blocks_needed;

  assign drop_credit_valid = t_valid && t_header
    && (t_final_cause == CAUSE_UNCONFIGURED || t_final_cause == CAUSE_LENGTH || t_final_cause == CAUSE_ROOM);
  assign drop_credit_hopid = t_data[26:21];

  always_comb begin
    count_events = '0;
    if (t_valid && t_header) begin
      case (t_final_cause)
        CAUSE_HEC: count_events[0] = 1'b1;
        CAUSE_HOPID: count_events[1] = 1'b1;
        CAUSE_UNCONFIGURED: count_events[2] = 1'b1;
        CAUSE_LENGTH: count_events[3] = 1'b1;
        CAUSE_ROOM: count_events[4] = 1'b1;
        default: ;
      endcase
    end
    count_events[5] = mismatch_event;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      packet_keep <= 1'b0;
    end else if (t_valid && t_header) begin
      packet_keep <= t_keep;
    end
  end

  // Flag a header of the addressed entry on its way to its slot
  // The flag is loaded from the inputs of the table read stage and the lookup register, and tbl_addr is held through
  // a ring access, so from the access's second cycle it is exact, also while the gate is closed and both are empty.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tbl_in_flight <= 1'b0;
    end else begin
      tbl_in_flight <= (lookup && header_cause == CAUSE_NONE && header_hopid[5:0] == tbl_addr)
        || (reserve_valid && t_data[26:21] == tbl_addr);
    end
  end

  // Load the lookup register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= t_pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (t_pass) begin
      l_header <= t_header;
      l_last <= t_last;
      l_data <= t_data;
      l_beats <= t_beats;
    end
    if (reserve_valid) begin
      l_entry <= table_rd_out[24:0];
    end
  end

  // Rewrite the header for the egress HopID
  logic [23:0]        new_header_bits;
  logic [BEAT_W-1:0]  new_header;

  assign new_header_bits = {5'b0, l_entry[21:16], l_data[20:12], 4'b0};
  assign new_header = {96'b0, new_header_bits, header_crc(new_header_bits)};

  assign commit_valid = l_valid;
  assign commit_first = l_header;
  assign commit_last = l_last;
  assign commit_data = l_header ? new_header : l_data;
  assign commit_slot = l_entry[11 +: SLOT_W];
  assign commit_beats = l_beats;

  // Report an empty front with no packet open
  assign idle = !port_valid && !in_packet && !padding && !t_valid && !l_valid && reserved == '0
    && !table_busy && !table_read_wait && !tbl_done && !enq_valid;

  // Register the enqueue message at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      enq_slot <= '0;
      enq_egress <= '0;
      enq_priority <= '0;
      enq_weight <= '0;
      enq_beats <= '0;
    end else begin
      enq_valid <= l_valid && l_header;
      if (l_valid && l_header) begin
        enq_slot <= l_entry[11 +: SLOT_W];
        enq_egress <= l_entry[24:22];
        enq_priority <= l_entry[10:8];
        enq_weight <= l_entry[7:0];
        enq_beats <= l_beats;
      end
    end
  end

endmodule
