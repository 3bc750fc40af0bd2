// Egress buffer for one adapter

module egress_buffer
  import ramie_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [BEAT_W-1:0]  in_data,
  input  logic               in_last,

  input  logic               space_return,

  output logic               out_valid,
  output logic [BEAT_W-1:0]  out_data,
  output logic               out_last,

  output logic               sent_valid,
  output logic               release_valid,
  output logic [BEATS_W-1:0] release_beats,
  output logic [9:0]         stored_beats,
  output logic               idle
);

  localparam int QUEUE_DEPTH = 2;
  localparam logic [3:0] SPACE_CREDITS = 4'(EGRESS_SKID);

  logic              gated_clk;

  logic [9:0]        write_pointer;
  logic [9:0]        written_pointer;
  logic [9:0]        read_pointer;
  logic [9:0]        queued;
  logic [9:0]        banked;
  logic [3:0]        space;

  logic [BEAT_W-1:0] queue_data [QUEUE_DEPTH];

  logic              read_issue;
  logic              read_bank;
  logic              read_pending;
  logic              read_pending_bank;
  logic              bypass;
  logic              to_fifo;
  logic              head_bank;
  logic              write_head;
  logic              write_next;
  logic [1:0]        bank_write;
  logic [BEAT_W-1:0] bank_wdata [2];
  logic [7:0]        bank_row   [2];
  logic [7:0]        next_row;
  logic [BEAT_W-1:0] bank_rdata [2];
  logic [BEATS_W-1:0] packet_beats;
  logic              at_header;
  logic [BEATS_W-1:0] beats_after;
  logic [BEATS_W-1:0] beats_left;
  logic              busy;

  assign queued = write_pointer - written_pointer;
  assign banked = written_pointer - read_pointer;
  assign stored_beats = write_pointer - read_pointer;

  // Read when a written beat and a space credit are both there
  assign read_issue = banked != '0 && space != '0;
  assign read_bank = read_pointer[0];

  // Bypass the banks when nothing is stored or being read
  assign bypass = in_valid && stored_beats == '0 && !read_pending && space != '0;
  assign to_fifo = in_valid && !bypass;

  // Write the queue head, then the next entry, on banks the read leaves free
  always_comb begin
    head_bank = written_pointer[0];
    next_row = 8'((written_pointer[8:0] + 9'd1) >> 1);
    write_head = (queued + 10'(to_fifo)) >= 10'd1 && !(read_issue && read_bank == head_bank);
    write_next = write_head && (queued + 10'(to_fifo)) >= 10'd2 && !(read_issue && read_bank != head_bank);
    for (int b = 0; b < 2; b++) begin
      logic is_head;
      logic from_queue;

      is_head = head_bank == 1'(b);
      bank_write[b] = is_head ? write_head : write_next;
      from_queue = is_head ? queued >= 10'd1 : queued >= 10'd2;
      bank_wdata[b] = from_queue ? queue_data[b] : in_data;
      if (bank_write[b]) begin
        bank_row[b] = is_head ? written_pointer[8:1] : next_row;
      end else begin
        bank_row[b] = read_pointer[8:1];
      end
    end
  end

  // Keep the clock while beats are stored or in flight
  assign busy = queued != '0 || (banked != '0 && space != '0) || read_pending || release_valid;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (!rst_n || in_valid || space_return || busy),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // Stripe the banks by the low address bit
  for (genvar b = 0; b < 2; b++) begin : g_bank
    bank_ram u_bank_ram (
      .clk   (gated_clk),
      .ce    (bank_write[b] || (read_issue && read_bank == 1'(b))),
      .we    (bank_write[b]),
      .addr  (bank_row[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Advance the pointers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      written_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 10'(to_fifo);
      written_pointer <= written_pointer + 10'(write_head) + 10'(write_next);
      read_pointer <= read_pointer + 10'(read_issue);
      read_pending <= read_issue;
    end
    if (to_fifo) begin
      queue_data[write_pointer[0]] <= in_data;
    end
    if (read_issue) begin
      read_pending_bank <= read_bank;
    end
  end

  // Count space credits toward the partition
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      space <= SPACE_CREDITS;
    end else begin
      space <= space + 4'(space_return) - 4'(read_issue || bypass);
    end
  end

  // Release the unused part of the reservation at the last beat
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      packet_beats <= '0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= in_valid && in_last;
      if (in_valid) begin
        packet_beats <= in_last ? '0 : packet_beats + 1'b1;
      end
    end
    if (in_valid && in_last) begin
      release_beats <= BEATS_W'(MAX_BEATS - 1) - packet_beats;
    end
  end

  // Drive the boundary register
  always_comb begin
    out_valid = read_pending || bypass;
    out_data = read_pending ? bank_rdata[read_pending_bank] : in_data;
    beats_after = BEATS_W'(({1'b0, out_data[20:12]} + 10'd15) >> 4);
    out_last = at_header ? beats_after == '0 : beats_left == BEATS_W'(1);
    sent_valid = out_valid;
  end

  // Frame the output by the header's length, so last needs no storage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      at_header <= 1'b1;
      beats_left <= '0;
    end else if (out_valid) begin
      if (at_header) begin
        at_header <= beats_after == '0;
        beats_left <= beats_after;
      end else begin
        at_header <= beats_left == BEATS_W'(1);
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // Report an empty buffer with every space credit home and no packet open
  assign idle = stored_beats == '0 && !read_pending && !release_valid && space == SPACE_CREDITS && at_header
    && packet_beats == '0;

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

  // Check the buffer limits
  assert property (@(posedge clk) disable iff (!checks_on) queued + 10'(to_fifo) - 10'(write_head) - 10'(write_next) <= 10'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!checks_on) stored_beats + 10'(to_fifo) <= 10'(EGRESS_BUFFER_BEATS));
  assert property (@(posedge clk) disable iff (!checks_on) space + 4'(space_return) <= SPACE_CREDITS);
  assert property (@(posedge clk) disable iff (!checks_on) !(bypass && out_last != in_last));
`endif

endmodule
