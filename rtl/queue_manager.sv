// Per-adapter packet queues

module queue_manager
  import ramie_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         commit_valid,
  input  logic                         commit_first,
  input  logic                         commit_last,
  input  logic [BEAT_W-1:0]            commit_data,
  input  logic [SLOT_W-1:0]            commit_slot,
  input  logic [BEATS_W-1:0]           commit_beats,
  input  logic                         reserve_valid,
  input  logic [2:0]                   reserve_blocks,
  output logic [7:0]                   blocks_available,
  output logic [1:0]                   write_pop_count,
  input  logic                         drop_credit_valid,
  input  logic [HOPID_W-1:0]           drop_credit_hopid,

  input  logic                         grant_valid,
  input  logic [SLOT_W-1:0]            grant_slot,
  output logic                         enq_known,
  output logic                         enq_end,
  output logic [SLOT_W-1:0]            enq_end_slot,
  output logic                         head_valid,
  output logic [SLOT_W-1:0]            head_slot,
  output logic [BEATS_W-1:0]           head_beats,
  output logic                         xbi_valid,
  output logic [BEAT_W-1:0]            xbi_data,
  output logic                         xbi_last,
  output logic                         xbi_end,
  output logic [BEATS_W-1:0]           xbi_remain,

  output logic                         rx_crd_valid,
  output logic [HOPID_W-1:0]           rx_crd_hopid,

  input  logic                         owner_set_valid,
  input  logic [SLOT_W-1:0]            owner_set_slot,
  input  logic [HOPID_W-1:0]           owner_set_hopid,
  input  logic                         owner_clear_valid,
  input  logic [SLOT_W-1:0]            owner_clear_slot,
  output logic [PATH_SLOTS-1:0]        slot_owner_valid,
  output logic [PATH_SLOTS*HOPID_W-1:0] slot_owner_hopid,
  output logic [PATH_SLOTS*BEATS_W-1:0] slot_count,
  output logic [PATH_SLOTS-1:0]        slot_busy,
  output logic                         idle
);

  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int QUEUE_PTR_W = $clog2(WRITE_QUEUE_DEPTH);
  localparam int CREDIT_FIFO_DEPTH = 32;
  localparam int CREDIT_PTR_W = $clog2(CREDIT_FIFO_DEPTH);
  localparam int ROW_W = BANK_ADDR_W;

  // Free list and reservations
  logic [BLOCKS-1:0]  free_map;
  logic               spare_valid;
  logic [BLOCK_W-1:0] spare_block;
  logic [7:0]         unreserved;
  logic               release_valid;
  logic [BLOCK_W-1:0] release_block;
  logic               release_first_valid;
  logic [BLOCK_W-1:0] release_first_block;
  logic               take_block;
  logic               free_any;
  logic [BLOCK_W-1:0] free_first;

  // Find the lowest free block in two levels of eight and sixteen
  logic [15:0]        group_any;
  logic [2:0]         group_first [16];
  logic [3:0]         group_pick;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      group_first[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (free_map[8*g + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    group_pick = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 4'(g);
      end
    end
  end

  assign free_any = |group_any;
  assign free_first = {group_pick, group_first[group_pick]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= 1'b0;
    end else begin
      if ((!spare_valid || take_block) && free_any) begin
        free_map[free_first] <= 1'b0;
        spare_block <= free_first;
        spare_valid <= 1'b1;
      end else if (take_block) begin
        spare_valid <= 1'b0;
      end
      if (release_valid) begin
        free_map[release_block] <= 1'b1;
      end
      if (release_first_valid) begin
        free_map[release_first_block] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreserved <= 8'(BLOCKS);
    end else begin
      unreserved <= unreserved - (reserve_valid ? 8'(reserve_blocks) : 8'd0) + 8'(release_valid) + 8'(release_first_valid);
    end
  end

  assign blocks_available = unreserved;

  // Place committed beats in blocks and banks
  logic [BEATS_W-1:0] next_index;
  logic [BLOCK_W-1:0] current_block;
  logic [BLOCK_W-1:0] packet_block;
  logic               packet_start;
  logic               last_bank;
  logic [BEATS_W-1:0] place_index;
  logic [BLOCK_W-1:0] place_block;
  logic [BLOCK_W-1:0] place_packet;
  logic               place_start;
  logic               place_bank;
  logic [ROW_W-1:0]   place_row;

  assign place_index = commit_first ? '0 : next_index;
  assign take_block = commit_valid && place_index[1:0] == 2'd0;
  assign place_block = take_block ? spare_block : current_block;
  assign place_packet = commit_first ? spare_block : packet_block;
  assign place_start = commit_first ? !last_bank : packet_start;
  assign place_bank = place_index[0] ^ place_start;
  assign place_row = {place_block, place_index[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      last_bank <= 1'b1;
    end else if (commit_valid) begin
      next_index <= place_index + BEATS_W'(1);
      last_bank <= place_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      current_block <= place_block;
      packet_block <= place_packet;
      packet_start <= place_start;
    end
  end

  // Link the blocks of a packet
  logic [BLOCK_W-1:0] block_link [BLOCKS];

  always_ff @(posedge clk) begin
    if (take_block && !commit_first) begin
      block_link[current_block] <= spare_block;
    end
  end

  // Write queue
  logic [BEAT_W-1:0]      queue_data [WRITE_QUEUE_DEPTH];
  logic                   queue_bank [WRITE_QUEUE_DEPTH];
  logic [ROW_W-1:0]       queue_row [WRITE_QUEUE_DEPTH];
  logic [BLOCK_W-1:0]     queue_packet [WRITE_QUEUE_DEPTH];
  logic [BEATS_W-1:0]     queue_index [WRITE_QUEUE_DEPTH];
  logic                   queue_last [WRITE_QUEUE_DEPTH];
  logic [SLOT_W-1:0]      queue_slot [WRITE_QUEUE_DEPTH];
  logic [SLOT_W-1:0]      packet_slot;
  logic [SLOT_W-1:0]      place_slot;
  logic [QUEUE_PTR_W-1:0] queue_head;
  logic [QUEUE_PTR_W-1:0] queue_tail;
  logic [QUEUE_PTR_W:0]   queue_count;
  logic [QUEUE_PTR_W-1:0] queue_second;

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      queue_data[queue_tail] <= commit_data;
      queue_bank[queue_tail] <= place_bank;
      queue_row[queue_tail] <= place_row;
      queue_packet[queue_tail] <= place_packet;
      queue_index[queue_tail] <= place_index;
      queue_last[queue_tail] <= commit_last;
      queue_slot[queue_tail] <= place_slot;
    end
  end

  // Keep the slot of the packet being committed
  assign place_slot = commit_first ? commit_slot : packet_slot;

  always_ff @(posedge clk) begin
    if (commit_valid && commit_first) begin
      packet_slot <= commit_slot;
    end
  end

  assign queue_second = queue_head + QUEUE_PTR_W'(1);

  // Give reads the bank and fill the free bank from the write queue
  logic                read_valid;
  logic                read_bank;
  logic [ROW_W-1:0]    read_row;
  logic [1:0]          bank_read;
  logic                write_first;
  logic                write_second;
  logic [1:0]          bank_write;
  logic [1:0]          bank_ce;
  logic [1:0]          bank_we;
  logic [ROW_W-1:0]    bank_addr [2];
  logic [BEAT_W-1:0]   bank_wdata [2];
  logic [BEAT_W-1:0]   bank_rdata [2];

  assign bank_read[0] = read_valid && !read_bank;
  assign bank_read[1] = read_valid && read_bank;

  assign write_first = queue_count != '0 && !bank_read[queue_bank[queue_head]];
  assign write_second = write_first && queue_count > (QUEUE_PTR_W + 1)'(1)
    && queue_bank[queue_second] != queue_bank[queue_head] && !bank_read[queue_bank[queue_second]];
  assign write_pop_count = 2'(write_first) + 2'(write_second);

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic first_here;
    logic second_here;

    assign first_here = write_first && queue_bank[queue_head] == 1'(k);
    assign second_here = write_second && queue_bank[queue_second] == 1'(k);
    assign bank_write[k] = first_here || second_here;
    assign bank_ce[k] = bank_read[k] || bank_write[k];
    assign bank_we[k] = !bank_read[k] && bank_write[k];
    assign bank_wdata[k] = first_here ? queue_data[queue_head] : queue_data[queue_second];

    always_comb begin
      if (bank_read[k]) begin
        bank_addr[k] = read_row;
      end else if (first_here) begin
        bank_addr[k] = queue_row[queue_head];
      end else begin
        bank_addr[k] = queue_row[queue_second];
      end
    end

    bank_ram u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_PTR_W'(write_pop_count);
      if (commit_valid) begin
        queue_tail <= queue_tail + QUEUE_PTR_W'(1);
      end
      queue_count <= queue_count + (QUEUE_PTR_W + 1)'(commit_valid) - (QUEUE_PTR_W + 1)'(write_pop_count);
    end
  end

  // Track how far the banks hold each packet
  logic [BLOCKS-1:0]  packet_complete;
  logic               writer_valid;
  logic [BLOCK_W-1:0] writer_packet;
  logic [BEATS_W-1:0] writer_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_valid <= 1'b0;
      writer_packet <= '0;
      writer_count <= '0;
    end else if (write_second) begin
      writer_valid <= 1'b1;
      writer_packet <= queue_packet[queue_second];
      writer_count <= queue_index[queue_second] + BEATS_W'(1);
    end else if (write_first) begin
      writer_valid <= 1'b1;
      writer_packet <= queue_packet[queue_head];
      writer_count <= queue_index[queue_head] + BEATS_W'(1);
    end else if (commit_valid && commit_first && spare_block == writer_packet) begin
      writer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_complete <= '0;
    end else begin
      if (commit_valid && commit_first) begin
        packet_complete[spare_block] <= 1'b0;
      end
      if (write_first && queue_last[queue_head]) begin
        packet_complete[queue_packet[queue_head]] <= 1'b1;
      end
      if (write_second && queue_last[queue_second]) begin
        packet_complete[queue_packet[queue_second]] <= 1'b1;
      end
    end
  end

  // Tell the top, in write order, when a packet's last beat is in its bank
  // Two packets can end in one cycle and one end leaves a cycle, so the ends wait in a FIFO. While it holds an
  // end, the FIFO and the write queue together never grow, because the queue takes at most one beat a cycle,
  // so they hold at most one more than the queue's depth.
  localparam int END_FIFO_DEPTH = 2 * WRITE_QUEUE_DEPTH;
  localparam int END_PTR_W = $clog2(END_FIFO_DEPTH);

  logic                 end_first;
  logic                 end_second;
  logic [SLOT_W-1:0]    end_fifo [END_FIFO_DEPTH];
  logic [END_PTR_W-1:0] end_head;
  logic [END_PTR_W-1:0] end_tail;
  logic [END_PTR_W:0]   end_count;
  logic                 end_pop;
  logic [1:0]           end_push_count;

  assign end_first = write_first && queue_last[queue_head];
  assign end_second = write_second && queue_last[queue_second];
  assign end_push_count = 2'(end_first) + 2'(end_second);
  assign end_pop = end_count != '0;

  always_ff @(posedge clk) begin
    if (end_first) begin
      end_fifo[end_tail] <= queue_slot[queue_head];
    end
    if (end_second) begin
      end_fifo[end_tail + END_PTR_W'(end_first)] <= queue_slot[queue_second];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_head <= '0;
      end_tail <= '0;
      end_count <= '0;
      enq_end <= 1'b0;
      enq_end_slot <= '0;
    end else begin
      end_tail <= end_tail + END_PTR_W'(end_push_count);
      end_head <= end_head + END_PTR_W'(end_pop);
      end_count <= end_count + (END_PTR_W + 1)'(end_push_count) - (END_PTR_W + 1)'(end_pop);
      enq_end <= end_pop;
      if (end_pop) begin
        enq_end_slot <= end_fifo[end_head];
      end
    end
  end

  // Slot and packet records
  logic [BLOCK_W-1:0] head_block [PATH_SLOTS];
  logic [BEATS_W-1:0] head_size [PATH_SLOTS];
  logic               head_start [PATH_SLOTS];
  logic [BLOCK_W-1:0] tail_block [PATH_SLOTS];
  logic [BEATS_W-1:0] packets [PATH_SLOTS];
  logic               busy [PATH_SLOTS];
  logic [HOPID_W-1:0] owner_hopid [PATH_SLOTS];
  logic               owner_valid [PATH_SLOTS];
  logic [BLOCK_W-1:0] next_block [BLOCKS];
  logic [BLOCK_W-1:0] list_block [PATH_SLOTS];
  logic [BEATS_W-1:0] next_beats [BLOCKS];
  logic               next_start [BLOCKS];

  // Register the grant at the east edge
  logic              grant_hold;
  logic [SLOT_W-1:0] grant_hold_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_hold <= 1'b0;
      grant_hold_slot <= '0;
    end else begin
      grant_hold <= grant_valid;
      grant_hold_slot <= grant_slot;
    end
  end

  // Look up the granted slot
  logic               grant_nonempty;
  logic [BLOCK_W-1:0] grant_block;
  logic [BEATS_W-1:0] grant_beats;
  logic               grant_start;

  assign grant_nonempty = grant_hold && packets[grant_hold_slot] != '0;
  assign grant_block = head_block[grant_hold_slot];
  assign grant_beats = head_size[grant_hold_slot];
  assign grant_start = head_start[grant_hold_slot];

  // Dequeue stage
  logic               dequeue_valid;
  logic               dequeue_nonempty;
  logic [SLOT_W-1:0]  dequeue_slot;
  logic [BLOCK_W-1:0] dequeue_block;
  logic [BEATS_W-1:0] dequeue_rest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_valid <= 1'b0;
      dequeue_nonempty <= 1'b0;
      dequeue_slot <= '0;
    end else begin
      dequeue_valid <= grant_hold;
      dequeue_nonempty <= grant_nonempty;
      dequeue_slot <= grant_hold_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_hold) begin
      dequeue_block <= grant_block;
    end
  end

  assign dequeue_rest = packets[dequeue_slot] - BEATS_W'(1);

  // Share one read of the packet links
  // A dequeue follows the granted packet's link in the cycle after its grant, and listing follows the granted
  // slot's oldest unlisted packet in the grant's own cycle. The top never grants one side in consecutive
  // cycles, so the two never meet.
  logic [BLOCK_W-1:0] link_index;
  logic [BLOCK_W-1:0] link_block;
  logic [BEATS_W-1:0] link_beats;
  logic               link_start;

  assign link_index = dequeue_valid ? dequeue_block : list_block[grant_hold_slot];
  assign link_block = next_block[link_index];
  assign link_beats = next_beats[link_index];
  assign link_start = next_start[link_index];

  // Link a committed packet behind its slot's tail
  logic enqueue;

  assign enqueue = commit_valid && commit_first;

  always_ff @(posedge clk) begin
    if (enqueue && packets[commit_slot] != '0) begin
      next_block[tail_block[commit_slot]] <= spare_block;
      next_beats[tail_block[commit_slot]] <= commit_beats;
      next_start[tail_block[commit_slot]] <= place_start;
    end
  end

  // Read engine state
  logic               read_gated_clk;
  logic               read_active;
  logic [BLOCK_W-1:0] read_packet;
  logic [BEATS_W-1:0] read_beats;
  logic               read_start;
  logic [SLOT_W-1:0]  read_slot;
  logic [BEATS_W-1:0] read_index;
  logic [BLOCK_W-1:0] read_block;
  logic [BLOCK_W-1:0] read_link;
  logic [BEATS_W-1:0] read_avail;
  logic               read_probe;
  logic               read_end_sent;
  logic               pending_valid;
  logic [BLOCK_W-1:0] pending_packet;
  logic [BEATS_W-1:0] pending_beats;
  logic               pending_start;
  logic [SLOT_W-1:0]  pending_slot;
  logic               confirm_valid;
  logic               confirm_probe;
  logic [BEATS_W-1:0] confirm_index;
  logic               confirm_bank;
  logic [BLOCK_W-1:0] confirm_block;
  logic               confirm_last;
  logic               confirm_free;
  logic               confirm_free_first;
  logic [BLOCK_W-1:0] confirm_packet;
  logic [SLOT_W-1:0]  confirm_slot;

  // Choose what the read engine does this cycle
  logic               source_valid;
  logic [BLOCK_W-1:0] source_packet;
  logic [BEATS_W-1:0] source_beats;
  logic               source_start;
  logic [SLOT_W-1:0]  source_slot;
  logic [BEATS_W-1:0] issue_index;
  logic               engine_free;
  logic               start_read;
  logic               issue_read;
  logic               park_grant;
  logic               enter_block;
  logic [BLOCK_W-1:0] issue_block;

  assign source_valid = pending_valid || grant_nonempty;
  assign source_packet = pending_valid ? pending_packet : grant_block;
  assign source_beats = pending_valid ? pending_beats : grant_beats;
  assign source_start = pending_valid ? pending_start : grant_start;
  assign source_slot = pending_valid ? pending_slot : grant_hold_slot;

  // Take the header back when the probe found it not yet written
  assign issue_index = (read_probe && read_avail == '0) ? '0 : read_index;
  assign engine_free = !read_active || issue_index == read_beats;
  assign start_read = source_valid && engine_free;
  assign issue_read = !start_read && read_active && issue_index != read_beats && issue_index < read_avail;
  assign park_grant = grant_nonempty && (pending_valid || !engine_free);

  // Move to the next block on its first beat
  // The link is taken only then, because the writer links a block when it commits the beat after it,
  // and a beat is issued only once it is in its bank.
  assign enter_block = read_index[1:0] == 2'd0 && read_index != '0;
  assign issue_block = enter_block ? read_link : read_block;

  // Issue the header of a new packet before its write progress is known
  assign read_valid = start_read || issue_read;
  assign read_bank = start_read ? source_start : (issue_index[0] ^ read_start);
  assign read_row = start_read ? {source_packet, 1'b0} : {issue_block, issue_index[1]};

  // Count the beats of the packet that the banks already hold
  logic [BLOCK_W-1:0] avail_packet;
  logic [BEATS_W-1:0] avail_beats;
  logic [BEATS_W-1:0] avail_next;

  assign avail_packet = start_read ? source_packet : read_packet;
  assign avail_beats = start_read ? source_beats : read_beats;

  always_comb begin
    if (packet_complete[avail_packet]) begin
      avail_next = avail_beats;
    end else if (writer_valid && writer_packet == avail_packet) begin
      avail_next = writer_count;
    end else begin
      avail_next = '0;
    end
  end

  // Gate the read engine while no grant is open
  logic read_engine_active;

  assign read_engine_active = grant_hold || pending_valid || read_active || confirm_valid || !rst_n;

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_engine_active),
    .test_enable (scan_en),
    .clk_out     (read_gated_clk)
  );

  // Advance the read engine
  logic confirm_ok;
  logic end_now;

  always_ff @(posedge read_gated_clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_probe <= 1'b0;
      read_end_sent <= 1'b0;
      read_index <= '0;
      read_avail <= '0;
    end else begin
      read_avail <= avail_next;
      if (start_read) begin
        read_active <= 1'b1;
        read_probe <= 1'b1;
        read_end_sent <= 1'b0;
        read_index <= BEATS_W'(1);
      end else begin
        read_probe <= 1'b0;
        if (end_now) begin
          read_end_sent <= 1'b1;
        end
        if (issue_read) begin
          read_index <= issue_index + BEATS_W'(1);
        end else begin
          read_index <= issue_index;
        end
        if (engine_free) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (start_read) begin
      read_packet <= source_packet;
      read_beats <= source_beats;
      read_start <= source_start;
      read_slot <= source_slot;
      read_block <= source_packet;
    end else if (issue_read && enter_block) begin
      read_block <= read_link;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    read_link <= block_link[read_block];
  end

  // Hold a grant that arrives before the previous packet is issued
  always_ff @(posedge read_gated_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (park_grant) begin
      pending_valid <= 1'b1;
    end else if (start_read) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (park_grant) begin
      pending_packet <= grant_block;
      pending_beats <= grant_beats;
      pending_start <= grant_start;
      pending_slot <= grant_hold_slot;
    end
  end

  // Confirm each read one cycle after it was issued
  always_ff @(posedge read_gated_clk) begin
    if (!rst_n) begin
      confirm_valid <= 1'b0;
      confirm_probe <= 1'b0;
    end else begin
      confirm_valid <= read_valid;
      confirm_probe <= start_read;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (read_valid) begin
      confirm_index <= start_read ? '0 : issue_index;
      confirm_bank <= read_bank;
      confirm_block <= start_read ? source_packet : issue_block;
      confirm_slot <= start_read ? source_slot : read_slot;
      confirm_packet <= start_read ? source_packet : read_packet;
      if (start_read) begin
        confirm_last <= source_beats == BEATS_W'(1);
        confirm_free <= source_beats == BEATS_W'(1);
        confirm_free_first <= 1'b0;
      end else begin
        confirm_last <= issue_index == read_beats - BEATS_W'(1);
        confirm_free <= issue_index == read_beats - BEATS_W'(1) || (issue_index[1:0] == 2'd3 && issue_index != BEATS_W'(3));
        confirm_free_first <= issue_index == read_beats - BEATS_W'(1) && issue_index > BEATS_W'(3);
      end
    end
  end

  // Drop a probe read whose header was not yet in the bank
  assign confirm_ok = confirm_valid && (!confirm_probe || read_avail != '0);
  assign end_now = confirm_ok && !read_end_sent && read_avail == read_beats;
  assign release_valid = confirm_ok && confirm_free;
  assign release_block = confirm_block;

  // Free the first block with the last beat
  // The packet's record, completion flag and write progress are kept under its first block, so that block
  // must not name a newer packet while this one is still being written or read.
  assign release_first_valid = confirm_ok && confirm_free_first;
  assign release_first_block = confirm_packet;

  // Register the crossbar beat at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbi_valid <= 1'b0;
      xbi_data <= '0;
      xbi_last <= 1'b0;
      xbi_end <= 1'b0;
      xbi_remain <= '0;
    end else begin
      xbi_valid <= confirm_ok;
      if (confirm_ok) begin
        xbi_data <= bank_rdata[confirm_bank];
        xbi_last <= confirm_last;
        xbi_end <= end_now;
        xbi_remain <= end_now ? read_beats - BEATS_W'(1) - confirm_index : '0;
      end
    end
  end

  // Update slot records
  logic [PATH_SLOTS-1:0] enqueue_hit;
  logic [PATH_SLOTS-1:0] dequeue_hit;
  logic [PATH_SLOTS-1:0] start_hit;
  logic [PATH_SLOTS-1:0] finish_hit;

  for (genvar s = 0; s < PATH_SLOTS; s++) begin : g_slot
    assign enqueue_hit[s] = enqueue && commit_slot == SLOT_W'(s);
    assign dequeue_hit[s] = dequeue_valid && dequeue_nonempty && dequeue_slot == SLOT_W'(s);
    assign start_hit[s] = grant_nonempty && grant_hold_slot == SLOT_W'(s);
    assign finish_hit[s] = confirm_ok && confirm_last && confirm_slot == SLOT_W'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        packets[s] <= '0;
        busy[s] <= 1'b0;
        owner_valid[s] <= 1'b0;
        owner_hopid[s] <= '0;
      end else begin
        packets[s] <= packets[s] + BEATS_W'(enqueue_hit[s]) - BEATS_W'(dequeue_hit[s]);
        if (start_hit[s]) begin
          busy[s] <= 1'b1;
        end else if (finish_hit[s]) begin
          busy[s] <= 1'b0;
        end
        if (owner_set_valid && owner_set_slot == SLOT_W'(s)) begin
          owner_valid[s] <= 1'b1;
          owner_hopid[s] <= owner_set_hopid;
        end else if (owner_clear_valid && owner_clear_slot == SLOT_W'(s)) begin
          owner_valid[s] <= 1'b0;
        end
      end
    end

    // Move the head on a dequeue, or set it when a packet enters an empty slot
    always_ff @(posedge clk) begin
      if (dequeue_hit[s] && dequeue_rest != '0) begin
        head_block[s] <= link_block;
        head_size[s] <= link_beats;
        head_start[s] <= link_start;
      end else if (enqueue_hit[s] && (packets[s] == '0 || dequeue_hit[s])) begin
        head_block[s] <= spare_block;
        head_size[s] <= commit_beats;
        head_start[s] <= place_start;
      end
      if (enqueue_hit[s]) begin
        tail_block[s] <= spare_block;
      end
    end

    assign slot_owner_valid[s] = owner_valid[s];
    assign slot_owner_hopid[s*HOPID_W +: HOPID_W] = owner_hopid[s];
    assign slot_count[s*BEATS_W +: BEATS_W] = packets[s];
    assign slot_busy[s] = busy[s];
  end

  // List packets to the top in queue order
  // A packet is listed by its enqueue message while the slot has no unlisted packet and room in the top's
  // list, and otherwise by a head message when a grant to the slot frees an entry.
  logic [LIST_W-1:0]     listed [PATH_SLOTS];
  logic [BEATS_W-1:0]    unlisted [PATH_SLOTS];
  logic [BEATS_W-1:0]    list_beats [PATH_SLOTS];
  logic [PATH_SLOTS-1:0] list_by_head;
  logic [PATH_SLOTS-1:0] list_by_enqueue;

  for (genvar s = 0; s < PATH_SLOTS; s++) begin : g_list
    assign list_by_head[s] = start_hit[s] && unlisted[s] != '0;
    assign list_by_enqueue[s] = enqueue_hit[s] && unlisted[s] == '0
      && (LIST_W + 1)'(listed[s]) < (LIST_W + 1)'(LIST_DEPTH) + (LIST_W + 1)'(start_hit[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        listed[s] <= '0;
        unlisted[s] <= '0;
      end else begin
        listed[s] <= listed[s] - LIST_W'(start_hit[s]) + LIST_W'(list_by_head[s]) + LIST_W'(list_by_enqueue[s]);
        unlisted[s] <= unlisted[s] - BEATS_W'(list_by_head[s]) + BEATS_W'(enqueue_hit[s] && !list_by_enqueue[s]);
      end
    end

    // Follow the oldest unlisted packet
    always_ff @(posedge clk) begin
      if (list_by_head[s] && unlisted[s] != BEATS_W'(1)) begin
        list_block[s] <= link_block;
        list_beats[s] <= link_beats;
      end else if (enqueue_hit[s] && !list_by_enqueue[s] && (unlisted[s] == '0 || list_by_head[s])) begin
        list_block[s] <= spare_block;
        list_beats[s] <= commit_beats;
      end
    end
  end

  // Register the listing messages at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_known <= 1'b0;
      head_valid <= 1'b0;
      head_slot <= '0;
      head_beats <= '0;
    end else begin
      enq_known <= |list_by_enqueue;
      head_valid <= |list_by_head;
      head_slot <= grant_hold_slot;
      head_beats <= list_beats[grant_hold_slot];
    end
  end

  // Credit FIFO toward rx_crd
  logic [HOPID_W-1:0]      credit_fifo [CREDIT_FIFO_DEPTH];
  logic [CREDIT_PTR_W-1:0] credit_head;
  logic [CREDIT_PTR_W-1:0] credit_tail;
  logic [CREDIT_PTR_W:0]   credit_count;
  logic                    read_credit_valid;
  logic [HOPID_W-1:0]      read_credit_hopid;
  logic                    credit_pop;
  logic [1:0]              credit_push_count;

  assign read_credit_valid = confirm_ok && confirm_last;
  assign read_credit_hopid = owner_hopid[confirm_slot];
  assign credit_pop = credit_count != '0;
  assign credit_push_count = 2'(drop_credit_valid) + 2'(read_credit_valid);

  always_ff @(posedge clk) begin
    if (drop_credit_valid) begin
      credit_fifo[credit_tail] <= drop_credit_hopid;
    end
    if (read_credit_valid) begin
      credit_fifo[credit_tail + CREDIT_PTR_W'(drop_credit_valid)] <= read_credit_hopid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_head <= '0;
      credit_tail <= '0;
      credit_count <= '0;
      rx_crd_valid <= 1'b0;
      rx_crd_hopid <= '0;
    end else begin
      credit_tail <= credit_tail + CREDIT_PTR_W'(credit_push_count);
      credit_head <= credit_head + CREDIT_PTR_W'(credit_pop);
      credit_count <= credit_count + (CREDIT_PTR_W + 1)'(credit_push_count) - (CREDIT_PTR_W + 1)'(credit_pop);
      rx_crd_valid <= credit_pop;
      if (credit_pop) begin
        rx_crd_hopid <= credit_fifo[credit_head];
      end
    end
  end

  // Report empty queues and nothing in flight
  logic [PATH_SLOTS-1:0] slot_holds;

  for (genvar s = 0; s < PATH_SLOTS; s++) begin : g_holds
    assign slot_holds[s] = packets[s] != '0 || busy[s];
  end

  assign idle = queue_count == '0 && slot_holds == '0 && !grant_hold && !dequeue_valid && !head_valid && !enq_known
    && end_count == '0 && !enq_end
    && !read_active && !pending_valid && !confirm_valid && !xbi_valid && credit_count == '0 && !rx_crd_valid
    && (spare_valid || !free_any);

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

  // Mark the bank rows that hold a beat not yet read
  bit [1:0][(1 << ROW_W)-1:0] row_full;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      row_full <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (bank_we[k] === 1'b1) begin
          row_full[k][bank_addr[k]] <= 1'b1;
        end
      end
      if (confirm_ok === 1'b1) begin
        row_full[confirm_bank][{confirm_block, confirm_index[1]}] <= 1'b0;
      end
    end
  end

  // Follow the end notice to the last beat
  bit [BEATS_W-1:0] end_left;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      end_left <= '0;
    end else if (xbi_valid && xbi_end) begin
      end_left <= xbi_remain;
    end else if (end_left != '0) begin
      end_left <= end_left - BEATS_W'(1);
    end
  end

  // Invariants
  write_queue_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    !(commit_valid && queue_count == (QUEUE_PTR_W + 1)'(WRITE_QUEUE_DEPTH) && write_pop_count == 2'd0));

  credit_fifo_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    (credit_count + (CREDIT_PTR_W + 1)'(credit_push_count) - (CREDIT_PTR_W + 1)'(credit_pop))
      <= (CREDIT_PTR_W + 1)'(CREDIT_FIFO_DEPTH));

  grant_to_empty_slot: assert property (@(posedge clk) disable iff (!checks_on)
    !(grant_hold && packets[grant_hold_slot] == '0));

  block_without_spare: assert property (@(posedge clk) disable iff (!checks_on)
    !(take_block && !spare_valid));

  grant_during_dequeue: assert property (@(posedge clk) disable iff (!checks_on)
    !(grant_hold && dequeue_valid));

  grant_while_parked: assert property (@(posedge clk) disable iff (!checks_on)
    !(grant_nonempty && pending_valid));

  slot_count_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    !(enqueue && packets[commit_slot] == '1));

  read_of_unwritten_beat: assert property (@(posedge clk) disable iff (!checks_on)
    confirm_ok |-> row_full[confirm_bank][{confirm_block, confirm_index[1]}]);

  stored_count_fell: assert property (@(posedge clk) disable iff (!checks_on)
    read_active && !start_read |=> read_avail >= $past(read_avail));

  end_notice_broken: assert property (@(posedge clk) disable iff (!checks_on)
    end_left != '0 |-> xbi_valid && !xbi_end && xbi_last == (end_left == BEATS_W'(1)));

  last_without_end_notice: assert property (@(posedge clk) disable iff (!checks_on)
    xbi_valid && xbi_last |-> (xbi_end && xbi_remain == '0) || end_left == BEATS_W'(1));

  grant_of_unlisted_packet: assert property (@(posedge clk) disable iff (!checks_on)
    !(grant_nonempty && listed[grant_hold_slot] == '0));

  for (genvar s = 0; s < PATH_SLOTS; s++) begin : g_list_check
    list_overflow: assert property (@(posedge clk) disable iff (!checks_on)
      listed[s] <= LIST_W'(LIST_DEPTH));

    list_count_broken: assert property (@(posedge clk) disable iff (!checks_on)
      packets[s] == BEATS_W'(listed[s]) + unlisted[s] + BEATS_W'(dequeue_hit[s]));
  end

  end_fifo_overflow: assert property (@(posedge clk) disable iff (!checks_on)
    end_count + (END_PTR_W + 1)'(end_push_count) - (END_PTR_W + 1)'(end_pop) <= (END_PTR_W + 1)'(END_FIFO_DEPTH));

  release_of_free_block: assert property (@(posedge clk) disable iff (!checks_on)
    !(release_valid && free_map[release_block]) && !(release_first_valid && free_map[release_first_block]));

  for (genvar k = 0; k < 2; k++) begin : g_row_check
    write_over_unread_beat: assert property (@(posedge clk) disable iff (!checks_on)
      bank_we[k] |-> !row_full[k][bank_addr[k]]);
  end
`endif

endmodule
