// Ramie-XSW testbench package

`timescale 1ns/1ps

package ramie_tb_pkg;

  import ramie_pkg::*;

  // Bench limits
  localparam int HOPS = 64;
  localparam int RESET_GRACE = 8;
  localparam int RESET_SETTLE = 8;
  localparam int RING_GRACE = 6;
  localparam int RING_SETTLE = 6;
  localparam int RING_SILENCE_LIMIT = 24;
  localparam int MAX_ERRORS = 10;

  // Clock sections as the interface gives them
  localparam bit [15:0] SECTIONS_ADDRESS = 16'hf100;
  localparam int SLEEP_CYCLES = 64;
  localparam int ALL_ASLEEP_CYCLES = 80;
  localparam int AFTER_IDLE_LATENCY_LIMIT = 20;

  // Stream packets must come in this long before their headers leave, which covers the 11 cycles from grant to tx,
  // the write pipeline and the longest wait in the write queue
  localparam int WHOLE_LEAD = 32;

  // Wake FIFO kinds: two in each partition side, seven per side in the top
  localparam int WAKE_KINDS = 9;
  localparam int SENT_KIND = 6;

  typedef int int_list[$];

  // Path as software configures it
  typedef struct {
    int ingress;
    int hop;
    int egress;
    int egress_hop;
    int slot;
    int priority_level;
    int weight;
    int rx_credits;
    int tx_credits;
  } path_t;

  // Drop causes and counter indices
  localparam int DELIVERED = -1;
  localparam int BAD_HEC = 0;
  localparam int UNSUPPORTED = 1;
  localparam int UNCONFIGURED = 2;
  localparam int OVER_LENGTH = 3;
  localparam int NO_ROOM = 4;
  localparam int MISMATCH = 5;
  localparam int UNMAPPED_CREDIT = 6;
  localparam int FREE_BLOCKS = 7;
  localparam int COUNTERS = 8;

  // Ring frame status
  localparam int ST_OK = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_NOT_TAKEN = 3;

  // Ring nodes
  localparam int TOP_HOP = 4;
  localparam int RING_NODES = 5;
  localparam bit [31:0] PAIR_IDENTITY = 32'h5258_0001;
  localparam bit [31:0] TOP_IDENTITY = 32'h5258_0000;

  // Partition hop and side base of an adapter
  function automatic int pair_hop(int a);
    return 3 - a / 2;
  endfunction

  function automatic bit [15:0] table_address(int a, int hop);
    return 16'((a % 2) * 16'h1000 + hop);
  endfunction

  function automatic bit [15:0] reverse_address(int e, int hop);
    return 16'(16'h2000 + (e % 2) * 16'h1000 + hop);
  endfunction

  function automatic bit [15:0] counter_address(int a, int k);
    return 16'(16'h4000 + (a % 2) * 16'h1000 + k);
  endfunction

  function automatic bit [15:0] slot_address(int a, int slot);
    return 16'(16'h4100 + (a % 2) * 16'h1000 + slot);
  endfunction

  function automatic bit [15:0] credit_address(int a, int slot);
    return 16'(a * 32 + slot);
  endfunction

  function automatic bit [15:0] path_status_address(int a, int slot);
    return 16'(16'h0100 + a * 32 + slot);
  endfunction

  // Header check sequence, CRC-8 x^8+x^2+x+1 over bits 31:8, bit 31 first
  function automatic bit [7:0] hec(bit [23:0] bits);
    bit [7:0] crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      bit feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [BEAT_W-1:0] header_beat(bit [10:0] hop, bit [8:0] length);
    logic [BEAT_W-1:0] beat = '0;
    beat[31:21] = hop;
    beat[20:12] = length;
    beat[7:0] = hec({hop, length, 4'h0});
    return beat;
  endfunction

  function automatic int beats_of(int length);
    return 1 + (length + 15) / 16;
  endfunction

  // Packet as sent and as expected
  class tb_packet;
    int ingress;
    int hop;
    int length;
    int serial;
    bit uses_credit = 1;
    logic [BEAT_W-1:0] beats[$];
    int gaps[$];
    int cause = DELIVERED;
    int egress = -1;
    int egress_hop = -1;
    logic [BEAT_W-1:0] expected[$];
    longint offer_cycle = -1;
    longint rx_cycle;
    longint rx_beat_cycles[$];
    longint tx_cycle;
    int latency = -1;
    bit delivered = 0;
    bit fate_open = 0;
  endclass

  // Ring access with its final result
  class ring_access;
    int node;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    int status = ST_NOT_TAKEN;
    bit [31:0] rdata;
    bit sent = 0;
    bit done = 0;
    int frames = 0;
    longint done_cycle = -1;
  endclass

  // Queues behind handles: queue methods are never called on an indexed array element, which one
  // simulator compiles wrongly
  class packet_fifo;
    tb_packet items[$];
    function void put(tb_packet p);
      items.push_back(p);
    endfunction
    function tb_packet take();
      return items.pop_front();
    endfunction
    function tb_packet front();
      return items[0];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class access_fifo;
    ring_access items[$];
    function void put(ring_access access);
      items.push_back(access);
    endfunction
    function ring_access take();
      return items.pop_front();
    endfunction
    function ring_access at(int i);
      return items[i];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class return_fifo;
    int hops[$];
    longint due[$];
    function void put(int hop, longint when);
      hops.push_back(hop);
      due.push_back(when);
    endfunction
    function bit ready(longint now);
      return hops.size() > 0 && due[0] <= now;
    endfunction
    function int take();
      void'(due.pop_front());
      return hops.pop_front();
    endfunction
    function int size();
      return hops.size();
    endfunction
    function void clear();
      hops.delete();
      due.delete();
    endfunction
  endclass

  class switch_bench;

    function new();
      foreach (send_queue[a]) send_queue[a] = new();
      foreach (returns[a]) returns[a] = new();
      foreach (expect_queue[a, h]) expect_queue[a][h] = new();
      foreach (ring_list[n]) ring_list[n] = new();
    endfunction

    // Design ports as the bench sees them
    real period_ns = 1.176;
    event tick;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic ring_in_valid = 1'b0;
    logic [RING_W-1:0] ring_in_data = '0;
    logic ring_out_valid;
    logic [RING_W-1:0] ring_out_data;
    logic rx_valid [ADAPTERS];
    logic rx_ready [ADAPTERS];
    logic rx_last [ADAPTERS];
    logic [BEAT_W-1:0] rx_data [ADAPTERS];
    logic rx_crd_valid [ADAPTERS];
    logic [HOPID_W-1:0] rx_crd_hopid [ADAPTERS];
    logic tx_valid [ADAPTERS];
    logic tx_ready [ADAPTERS];
    logic tx_last [ADAPTERS];
    logic [BEAT_W-1:0] tx_data [ADAPTERS];
    logic tx_crd_valid [ADAPTERS];
    logic [HOPID_W-1:0] tx_crd_hopid [ADAPTERS];

    // Run state
    string name_of [ADAPTERS] = '{"up", "pcie", "dn1", "usb3", "dn2", "dp1", "dn3", "dp2"};
    longint cycle = 0;
    longint ring_cycle = 0;
    int errors = 0;
    bit judging = 1'b0;
    string test_name = "workload";

    function void fail(string message);
      errors++;
      $display("FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // Random numbers, with junk data on its own sequence
    bit [31:0] rng_state = 32'h1234_5678;
    bit [31:0] junk_state = 32'h9e37_79b9;

    function bit [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int pick(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit [31:0] junk32();
      junk_state ^= junk_state << 13;
      junk_state ^= junk_state >> 17;
      junk_state ^= junk_state << 5;
      return junk_state;
    endfunction

    function logic [BEAT_W-1:0] junk_beat();
      return {junk32(), junk32(), junk32(), junk32()};
    endfunction

    // Routing model, as software has configured it
    bit route_valid [ADAPTERS][HOPS];
    int route_egress [ADAPTERS][HOPS];
    int route_egress_hop [ADAPTERS][HOPS];


    function int_list single(int value);
      int_list list;
      list.push_back(value);
      return list;
    endfunction

    path_t planned [$];
    path_t paths [$];

    // Ingress adapters
    packet_fifo send_queue [ADAPTERS];
    tb_packet sending [ADAPTERS];
    int send_index [ADAPTERS];
    int send_gap [ADAPTERS];
    bit ready_seen [ADAPTERS];
    bit rx_hold [ADAPTERS];
    bit ready_watch [ADAPTERS];
    bit flow_watch [ADAPTERS];
    int rx_credit [ADAPTERS][HOPS];
    int rx_credit_init [ADAPTERS][HOPS];
    int credit_owed [ADAPTERS][HOPS];
    int owed_total = 0;
    int serial = 0;

    int wake_watch [ADAPTERS];
    bit sleep_watch [ADAPTERS];
    longint ready_rise_cycle [ADAPTERS];
    longint ready_fall_cycle [ADAPTERS];
    longint last_tx_cycle [ADAPTERS];
    longint last_port_event = 0;

    bit auto_on [ADAPTERS];
    int auto_hops [ADAPTERS][$];
    int auto_length_min [ADAPTERS];
    int auto_length_max [ADAPTERS];
    int auto_gap_percent [ADAPTERS];
    int auto_gap_max [ADAPTERS];
    int auto_idle_max [ADAPTERS];
    int auto_mismatch [ADAPTERS];
    bit auto_even_beats [ADAPTERS];

    bit room_model [ADAPTERS];
    int blocks_free [ADAPTERS];
    int expected_counter [ADAPTERS][COUNTERS];

    // Egress link partners
    packet_fifo expect_queue [ADAPTERS][HOPS];
    tb_packet receiving [ADAPTERS];
    int receive_index [ADAPTERS];
    bit tx_junk [ADAPTERS];
    logic seen_valid [ADAPTERS];
    logic seen_last [ADAPTERS];
    logic [BEAT_W-1:0] seen_data [ADAPTERS];
    int tx_ready_percent [ADAPTERS];
    bit tx_stop [ADAPTERS];
    bit valid_watch [ADAPTERS];
    int partner_capacity [ADAPTERS][HOPS];
    int partner_used [ADAPTERS][HOPS];
    return_fifo returns [ADAPTERS];
    int return_min [ADAPTERS];
    int return_max [ADAPTERS];
    bit returns_on [ADAPTERS];
    int outstanding = 0;

    // Statistics
    longint rx_beats_total = 0;
    longint tx_beats_total = 0;
    longint tx_beats [ADAPTERS];
    longint rx_beats [ADAPTERS];
    int delivered_total = 0;
    int dropped_total = 0;
    int latency_pair [ADAPTERS][ADAPTERS];
    int awake_latency [ADAPTERS][ADAPTERS];
    packet_fifo header_log;

    // Wake FIFO and parked grant cover, counted by the testbench module
    string wake_kind [WAKE_KINDS] = '{"tx_crd", "grant", "enqueue", "head", "egress credit", "end notice", "sent beat",
                                      "release", "space return"};
    int wake_held [WAKE_KINDS];
    int parked_grants = 0;
    bit cover_on = 1'b0;

    // Core reset control
    // With a lag the adapters go on driving their links for that many cycles after rst_n falls.
    int core_reset_left = 100;
    int core_reset_age = 0;
    int quiet_lag = 0;
    bit clear_pending = 1'b0;
    longint reset_rise_cycle = 0;

    function bit core_quiet();
      return !rst_n && core_reset_age > quiet_lag;
    endfunction

    // Build a packet with its payload tagged by ingress, serial and beat
    function tb_packet make_packet(int a, int hop, int length, int carried = -1,
                                             int gap_percent = 0, int gap_max = 0);
      tb_packet p = new();
      int n = beats_of(length);
      if (carried < 0) carried = n;
      p.ingress = a;
      p.hop = hop;
      p.length = length;
      p.serial = serial++;
      p.uses_credit = hop < HOPS;
      p.beats.push_back(header_beat(11'(hop), 9'(length)));
      for (int i = 1; i < carried; i++)
        p.beats.push_back({8'(a), 24'(p.serial), 8'(i), rand32(), rand32(), 24'(rand32())});
      for (int i = 0; i < carried; i++)
        p.gaps.push_back((i > 0 && pick(1, 100) <= gap_percent) ? pick(1, gap_max) : 0);
      return p;
    endfunction

    function void queue_packet(tb_packet p);
      send_queue[p.ingress].put(p);
    endfunction

    // Decide the fate of a packet when its header moves
    function void classify(tb_packet p);
      int a = p.ingress;
      int n = beats_of(p.length);
      int blocks = (n + 3) / 4;
      logic [BEAT_W-1:0] header = p.beats[0];
      p.rx_cycle = cycle;
      if (header[7:0] != hec(header[31:8])) p.cause = BAD_HEC;
      else if (p.hop >= HOPS) p.cause = UNSUPPORTED;
      else if (!route_valid[a][p.hop]) p.cause = UNCONFIGURED;
      else if (p.length > 256) p.cause = OVER_LENGTH;
      else if (room_model[a] && blocks_free[a] < blocks) p.cause = NO_ROOM;
      else p.cause = DELIVERED;

      // Owe the credit of a packet whose fate the test settles later, because every fate it can have returns one
      if (p.fate_open) begin
        credit_owed[a][p.hop]++;
        owed_total++;
        return;
      end

      // Count drops and owed credits
      if (p.cause != DELIVERED) begin
        expected_counter[a][p.cause]++;
        dropped_total++;
      end
      if (p.cause inside {DELIVERED, UNCONFIGURED, OVER_LENGTH, NO_ROOM}) begin
        credit_owed[a][p.hop]++;
        owed_total++;
      end
      if (p.cause inside {DELIVERED, NO_ROOM} && p.beats.size() != n) expected_counter[a][MISMATCH]++;
      if (p.cause != DELIVERED) return;

      // Expect the rewritten header and the declared length
      if (room_model[a]) blocks_free[a] -= blocks;
      p.egress = route_egress[a][p.hop];
      p.egress_hop = route_egress_hop[a][p.hop];
      p.expected.push_back(header_beat(11'(p.egress_hop), 9'(p.length)));
      for (int i = 1; i < n; i++)
        p.expected.push_back(i < p.beats.size() ? p.beats[i] : '0);
      expect_queue[p.egress][p.egress_hop].put(p);
      outstanding++;
    endfunction

    // Start the next packet of an adapter, generating one in automatic mode
    function void auto_packet(int a);
      int count = auto_hops[a].size();
      int start = pick(0, count - 1);
      for (int k = 0; k < count; k++) begin
        int hop = auto_hops[a][(start + k) % count];
        int length;
        int n;
        int carried;
        tb_packet p;
        if (rx_credit[a][hop] <= 0) continue;
        length = pick(auto_length_min[a], auto_length_max[a]);
        if (auto_even_beats[a]) begin
          n = pick(1, 17);
          length = n == 1 ? 0 : pick(16 * n - 31, 16 * n - 16);
        end
        n = beats_of(length);
        carried = n;
        if (pick(1, 100) <= auto_mismatch[a])
          carried = (n > 1 && pick(0, 1) == 1) ? pick(1, n - 1) : n + pick(1, 3);
        p = make_packet(a, hop, length, carried, auto_gap_percent[a], auto_gap_max[a]);
        p.gaps[0] = pick(0, auto_idle_max[a]);
        send_queue[a].put(p);
        return;
      end
    endfunction

    function void start_packet(int a);
      tb_packet p;
      if (send_queue[a].size() == 0 && auto_on[a]) auto_packet(a);
      if (send_queue[a].size() == 0) return;
      p = send_queue[a].front();
      if (p.uses_credit) begin
        if (rx_credit[a][p.hop] <= 0) return;
        rx_credit[a][p.hop]--;
      end
      void'(send_queue[a].take());
      sending[a] = p;
      send_index[a] = 0;
      send_gap[a] = p.gaps[0];
    endfunction

    function void rx_moved(int a);
      tb_packet p = sending[a];
      if (p == null) begin
        fail($sformatf("%s: beat accepted with no packet offered", name_of[a]));
        return;
      end
      if (send_index[a] == 0) classify(p);
      p.rx_beat_cycles.push_back(cycle);
      rx_beats_total++;
      rx_beats[a]++;
      send_index[a]++;
      if (send_index[a] >= p.beats.size()) sending[a] = null;
      else send_gap[a] = p.gaps[send_index[a]];
    endfunction

    function void rx_drive(int a);
      logic [BEAT_W-1:0] junk = junk_beat();
      if (core_quiet()) begin
        rx_valid[a] = 1'b0;
        rx_data[a] = junk;
        rx_last[a] = junk[0];
        return;
      end
      if (sending[a] == null && !rx_hold[a]) start_packet(a);
      if (sending[a] != null && send_gap[a] == 0) begin
        if (sending[a].offer_cycle < 0) sending[a].offer_cycle = cycle + 1;
        rx_valid[a] = 1'b1;
        rx_data[a] = sending[a].beats[send_index[a]];
        rx_last[a] = send_index[a] == sending[a].beats.size() - 1;
      end else begin
        if (sending[a] != null) send_gap[a]--;
        rx_valid[a] = 1'b0;
        rx_data[a] = junk;
        rx_last[a] = junk[0];
      end
    endfunction

    function void credit_returned(int a, logic [HOPID_W-1:0] hop);
      if ($isunknown(hop)) begin
        fail($sformatf("%s: rx_crd_hopid unknown with rx_crd_valid", name_of[a]));
        return;
      end
      if (credit_owed[a][hop] == 0) begin
        fail($sformatf("%s: credit returned for HopID %0d with none owed", name_of[a], hop));
        return;
      end
      credit_owed[a][hop]--;
      owed_total--;
      rx_credit[a][hop]++;
    endfunction

    function void rx_step(int a);
      if (rx_valid[a] && ready_seen[a] === 1'b1) rx_moved(a);
      if (judging && !core_quiet() && rx_crd_valid[a] === 1'b1) credit_returned(a, rx_crd_hopid[a]);
      if (ready_watch[a] && rx_ready[a] !== 1'b1)
        fail($sformatf("%s: rx_ready fell", name_of[a]));
      if (flow_watch[a] && rx_valid[a] !== 1'b1)
        fail($sformatf("%s: sender out of ingress credits", name_of[a]));
      rx_drive(a);
      sleep_step(a);
      if (ready_seen[a] === 1'b0 && rx_ready[a] === 1'b1) ready_rise_cycle[a] = cycle;
      if (ready_seen[a] === 1'b1 && rx_ready[a] === 1'b0) ready_fall_cycle[a] = cycle;
      ready_seen[a] = rx_ready[a];
    endfunction

    // Check rx_ready at a side that sleeps: low while it sleeps, low in the cycle rx_valid rises and high in the next
    function void sleep_step(int a);
      if (sleep_watch[a] && rx_ready[a] !== 1'b0) begin
        fail($sformatf("%s: rx_ready %b at a side that should sleep", name_of[a], rx_ready[a]));
        sleep_watch[a] = 1'b0;
      end
      case (wake_watch[a])
        1: if (rx_valid[a] === 1'b1) begin
          if (rx_ready[a] !== 1'b0)
            fail($sformatf("%s: rx_ready %b in the cycle rx_valid rose at a sleeping side", name_of[a], rx_ready[a]));
          wake_watch[a] = 2;
        end else if (rx_ready[a] !== 1'b0) begin
          fail($sformatf("%s: rx_ready %b before rx_valid rose at a side that should sleep", name_of[a], rx_ready[a]));
          wake_watch[a] = 0;
        end
        2: begin
          if (rx_ready[a] !== 1'b1)
            fail($sformatf("%s: rx_ready %b in the cycle after rx_valid rose at a sleeping side", name_of[a],
                           rx_ready[a]));
          wake_watch[a] = 0;
        end
        default: ;
      endcase
    endfunction

    // Check one delivered beat against the expected packet
    function void tx_moved(int e);
      logic [BEAT_W-1:0] data = seen_data[e];
      tb_packet p;
      int index;
      int hop;
      tx_beats_total++;
      tx_beats[e]++;
      last_tx_cycle[e] = cycle;
      if (tx_junk[e]) begin
        if (seen_last[e]) tx_junk[e] = 1'b0;
        return;
      end

      // Match a header to its path
      if (receiving[e] == null) begin
        hop = int'(data[31:21]);
        if (data[BEAT_W-1:32] !== '0 || data[11:8] !== 4'h0 || data[7:0] !== hec(data[31:8]))
          fail($sformatf("%s: malformed header %h", name_of[e], data[31:0]));
        if (hop >= HOPS || expect_queue[e][hop].size() == 0) begin
          fail($sformatf("%s: unexpected packet, header %h", name_of[e], data[31:0]));
          tx_junk[e] = !seen_last[e];
          return;
        end
        p = expect_queue[e][hop].take();
        if (partner_used[e][hop] >= partner_capacity[e][hop])
          fail($sformatf("%s: link partner buffer of HopID %0d overrun (%0d packets held)",
                         name_of[e], hop, partner_used[e][hop]));
        partner_used[e][hop]++;
        p.latency = int'(cycle - p.rx_cycle);
        p.tx_cycle = cycle;
        if (header_log != null) header_log.put(p);
        receiving[e] = p;
        receive_index[e] = 0;
      end

      // Compare the beat and its last flag
      p = receiving[e];
      index = receive_index[e];
      if (data !== p.expected[index])
        fail($sformatf("%s: packet %0d from %s beat %0d is %h, expected %h", name_of[e], p.serial,
                       name_of[p.ingress], index, data, p.expected[index]));
      if (seen_last[e] !== (index == p.expected.size() - 1))
        fail($sformatf("%s: packet %0d beat %0d of %0d has tx_last %b", name_of[e], p.serial,
                       index, p.expected.size(), seen_last[e]));
      receive_index[e]++;
      if (receive_index[e] < p.expected.size() && seen_last[e] !== 1'b1) return;

      // Finish the packet and schedule its credit
      receiving[e] = null;
      p.delivered = 1'b1;
      outstanding--;
      delivered_total++;
      if (p.latency > latency_pair[p.ingress][e]) latency_pair[p.ingress][e] = p.latency;
      returns[e].put(p.egress_hop, cycle + pick(return_min[e], return_max[e]));
    endfunction

    function void tx_step(int e);
      bit stalled = seen_valid[e] === 1'b1 && tx_ready[e] !== 1'b1;
      bit [31:0] junk = junk32();
      if (seen_valid[e] === 1'b1 && tx_ready[e] === 1'b1 && !core_quiet()) tx_moved(e);

      // Drive tx_ready
      if (core_quiet() || tx_stop[e]) tx_ready[e] = 1'b0;
      else if (tx_ready_percent[e] >= 100) tx_ready[e] = 1'b1;
      else tx_ready[e] = pick(1, 100) <= tx_ready_percent[e];

      // Return one credit per cycle, or a stray one for an unmapped HopID
      tx_crd_valid[e] = 1'b0;
      tx_crd_hopid[e] = junk[HOPID_W-1:0];
      if (!core_quiet() && returns_on[e] && returns[e].ready(cycle)) begin
        int hop = returns[e].take();
        tx_crd_valid[e] = 1'b1;
        tx_crd_hopid[e] = HOPID_W'(hop);
        if (hop < HOPS) partner_used[e][hop]--;
      end

      // Sample the outputs for the coming edge
      if (judging && !core_quiet() && stalled &&
          (tx_valid[e] !== 1'b1 || tx_data[e] !== seen_data[e] || tx_last[e] !== seen_last[e]))
        fail($sformatf("%s: tx beat withdrawn or changed while tx_ready was low", name_of[e]));
      if (valid_watch[e] && tx_valid[e] !== 1'b1) begin
        if (receiving[e] != null && receive_index[e] < receiving[e].rx_beat_cycles.size())
          fail($sformatf("%s: gap in the tx stream at beat %0d of packet %0d, which came in at cycle %0d",
                         name_of[e], receive_index[e], receiving[e].serial,
                         receiving[e].rx_beat_cycles[receive_index[e]]));
        else
          fail($sformatf("%s: gap in the tx stream between packets", name_of[e]));
      end
      seen_valid[e] = tx_valid[e];
      seen_data[e] = tx_data[e];
      seen_last[e] = tx_last[e];
    endfunction

    function void check_known();
      for (int a = 0; a < ADAPTERS; a++)
        if ($isunknown({rx_ready[a], rx_crd_valid[a], tx_valid[a]}))
          fail($sformatf("%s: control output unknown (rx_ready %b rx_crd_valid %b tx_valid %b)",
                         name_of[a], rx_ready[a], rx_crd_valid[a], tx_valid[a]));
    endfunction

    // Empty every adapter and partner, and forget the configuration
    function void adapters_reset();
      for (int a = 0; a < ADAPTERS; a++) begin
        sending[a] = null;
        ready_seen[a] = 1'b0;
        send_queue[a].clear();
        auto_on[a] = 1'b0;
        rx_hold[a] = 1'b0;
        ready_watch[a] = 1'b0;
        flow_watch[a] = 1'b0;
        valid_watch[a] = 1'b0;
        wake_watch[a] = 0;
        sleep_watch[a] = 1'b0;
        receiving[a] = null;
        tx_junk[a] = 1'b0;
        returns[a].clear();
        room_model[a] = 1'b0;
        blocks_free[a] = BLOCKS;
        for (int k = 0; k < COUNTERS; k++) expected_counter[a][k] = 0;
        for (int h = 0; h < HOPS; h++) begin
          expect_queue[a][h].clear();
          credit_owed[a][h] = 0;
          partner_used[a][h] = 0;
          rx_credit[a][h] = rx_credit_init[a][h];
          route_valid[a][h] = 1'b0;
        end
      end
      owed_total = 0;
      outstanding = 0;
      paths.delete();
    endfunction

    // Apply core reset requests at the falling edge
    function void core_reset_step();
      if (core_reset_left > 0) begin
        if (rst_n) begin
          core_reset_age = 0;
          clear_pending = 1'b1;
        end
        rst_n = 1'b0;
        core_reset_left--;
        core_reset_age++;
        if (clear_pending && core_reset_age > quiet_lag) begin
          adapters_reset();
          clear_pending = 1'b0;
        end
        if (judging && core_reset_age > RESET_GRACE + quiet_lag)
          for (int a = 0; a < ADAPTERS; a++)
            if (rx_ready[a] !== 1'b0 || tx_valid[a] !== 1'b0 || rx_crd_valid[a] !== 1'b0)
              fail($sformatf("%s: port active during core reset (rx_ready %b tx_valid %b rx_crd_valid %b)",
                             name_of[a], rx_ready[a], tx_valid[a], rx_crd_valid[a]));
      end else if (!rst_n) begin
        rst_n = 1'b1;
        reset_rise_cycle = cycle;
      end
    endfunction

    // Clock edge work, at the falling edge of clk
    function void clock_step();
      cycle++;
      core_reset_step();
      if (judging) check_known();
      for (int a = 0; a < ADAPTERS; a++) begin
        rx_step(a);
        tx_step(a);
        if (rx_valid[a] === 1'b1 || rx_crd_valid[a] === 1'b1 || tx_valid[a] === 1'b1 || tx_crd_valid[a] === 1'b1)
          last_port_event = cycle;
      end
    endfunction

    // Ring master
    access_fifo ring_list [RING_NODES];
    int ring_frames_out [RING_NODES];
    logic [RING_W-1:0] ring_words [$];
    ring_access flight [$];
    bit flight_retry [$];
    logic [RING_W-1:0] frame_words [$];
    int ring_window = 2;
    int ring_reset_left = 12;
    int ring_reset_age = 0;
    int ring_settle = 0;
    int ring_silence = 0;
    int ring_pointer = 0;
    longint ring_loss_until = 0;
    bit ring_judging = 1'b0;

    function void ring_flush();
      ring_words.delete();
      flight.delete();
      flight_retry.delete();
      frame_words.delete();
      ring_silence = 0;
      for (int n = 0; n < RING_NODES; n++) ring_frames_out[n] = 0;
    endfunction

    function void frame_done();
      ring_access access;
      bit retry;
      int status = int'(frame_words[0][9:8]);
      if (flight.size() == 0) begin
        fail($sformatf("ring frame %h %h %h %h came back with none outstanding", frame_words[0],
                       frame_words[1], frame_words[2], frame_words[3]));
        return;
      end
      access = flight.pop_front();
      retry = flight_retry.pop_front();
      ring_frames_out[access.node]--;
      access.frames++;
      if (frame_words[1] !== access.address)
        fail($sformatf("ring frame to hop %0d address %h came back with address %h", access.node,
                       access.address, frame_words[1]));
      if (frame_words[0][15:12] !== 4'(access.node - (status == ST_NOT_TAKEN ? 5 : 4)) ||
          frame_words[0][11] !== access.write || frame_words[0][10] !== retry || frame_words[0][7:0] !== 8'h00)
        fail($sformatf("ring frame to hop %0d address %h came back with header %h", access.node,
                       access.address, frame_words[0]));
      if ((access.write || status == ST_BUSY) && {frame_words[2], frame_words[3]} !== access.wdata)
        fail($sformatf("ring frame to hop %0d address %h came back with data %h%h, sent %h", access.node,
                       access.address, frame_words[2], frame_words[3], access.wdata));
      if (status == ST_NOT_TAKEN)
        fail($sformatf("ring frame to hop %0d address %h was not taken", access.node, access.address));
      else if (!retry && status != ST_BUSY)
        fail($sformatf("ring frame to hop %0d address %h without the retry bit returned status %0d",
                       access.node, access.address, status));
      if (status == ST_BUSY || status == ST_NOT_TAKEN) return;

      // Final status ends the access at the head of its node's list
      access.status = status;
      access.rdata = {frame_words[2], frame_words[3]};
      access.done = 1'b1;
      access.done_cycle = cycle;
      if (ring_list[access.node].size() > 0 && ring_list[access.node].at(0) == access)
        void'(ring_list[access.node].take());
      else
        fail($sformatf("ring access to hop %0d address %h finished out of order", access.node, access.address));
    endfunction

    function void ring_receive();
      if (ring_out_valid === 1'b1) begin
        frame_words.push_back(ring_out_data);
        ring_silence = 0;
        if (frame_words.size() == 4) begin
          frame_done();
          frame_words.delete();
        end
      end else if (ring_judging && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end

      // Give up on frames lost to a ring reset
      if (flight.size() > 0 && ring_words.size() == 0) begin
        ring_silence++;
        if (ring_silence > RING_SILENCE_LIMIT) begin
          if (ring_cycle > ring_loss_until)
            fail($sformatf("%0d ring frames never came back", flight.size()));
          ring_flush();
        end
      end
    endfunction

    // Send the next frames of the busiest idle node: its resent frames first, the first with retry
    function void ring_schedule();
      int best;
      best = -1;
      if (ring_settle > 0) begin
        ring_settle--;
        return;
      end
      if (ring_words.size() > 0) return;
      for (int k = 0; k < RING_NODES; k++) begin
        int node = (ring_pointer + k) % RING_NODES;
        if (ring_frames_out[node] == 0 && ring_list[node].size() > 0 &&
            (best < 0 || ring_list[node].size() > ring_list[best].size()))
          best = node;
      end
      if (best < 0) return;
      ring_pointer = (best + 1) % RING_NODES;
      for (int i = 0; i < ring_window && i < ring_list[best].size(); i++) begin
        ring_access access;
        bit retry;
        logic [RING_W-1:0] header;
        access = ring_list[best].at(i);
        retry = i == 0 && access.sent;
        header = {best[3:0], access.write, retry, 2'b11, 8'h00};
        ring_words.push_back(header);
        ring_words.push_back(access.address);
        ring_words.push_back(access.wdata[31:16]);
        ring_words.push_back(access.wdata[15:0]);
        access.sent = 1'b1;
        flight.push_back(access);
        flight_retry.push_back(retry);
        ring_frames_out[best]++;
      end
    endfunction

    // Ring clock edge work, at the falling edge of ring_clk
    function void ring_step();
      bit [31:0] junk = junk32();
      ring_cycle++;
      if (ring_reset_left > 0) begin
        if (ring_rst_n) ring_reset_age = 0;
        ring_rst_n = 1'b0;
        ring_reset_left--;
        ring_reset_age++;
        ring_in_valid = 1'b0;
        ring_in_data = junk[RING_W-1:0];
        ring_flush();
        if (ring_judging && ring_reset_age > RING_GRACE && ring_out_valid !== 1'b0)
          fail("ring_out_valid high during ring reset");
      end else begin
        if (!ring_rst_n) begin
          ring_rst_n = 1'b1;
          ring_settle = RING_SETTLE;
          ring_loss_until = ring_cycle + 2 * RING_SILENCE_LIMIT;
        end
        ring_receive();
        ring_schedule();
        if (ring_words.size() > 0) begin
          ring_in_valid = 1'b1;
          ring_in_data = ring_words.pop_front();
        end else begin
          ring_in_valid = 1'b0;
          ring_in_data = junk[RING_W-1:0];
        end
      end
    endfunction

    // Test-side helpers
    task step(int n);
      repeat (n) @(tick);
    endtask

    function ring_access ring_write(int node, bit [15:0] address, bit [31:0] data);
      ring_access access = new();
      access.node = node;
      access.write = 1'b1;
      access.address = address;
      access.wdata = data;
      return access;
    endfunction

    function ring_access ring_read(int node, bit [15:0] address);
      ring_access access = new();
      access.node = node;
      access.write = 1'b0;
      access.address = address;
      access.wdata = '0;
      return access;
    endfunction

    // Issue accesses and wait for every final status
    task ring_run(ring_access batch[$], int window = 2, int limit = 30000);
      longint start = cycle;
      bit finished = 1'b0;
      ring_window = window;
      foreach (batch[i]) ring_list[batch[i].node].put(batch[i]);
      while (!finished) begin
        step(8);
        finished = 1'b1;
        foreach (batch[i]) if (!batch[i].done) finished = 1'b0;
        if (!finished && cycle - start > limit) begin
          fail($sformatf("ring accesses unfinished after %0d cycles", limit));
          for (int n = 0; n < RING_NODES; n++) ring_list[n].clear();
          return;
        end
      end
      foreach (batch[i])
        if (batch[i].write || (batch[i].node != TOP_HOP && batch[i].address < 16'h2000)) last_port_event = cycle;
    endtask

    function void expect_status(ring_access access, int status);
      if (access.status != status)
        fail($sformatf("ring %s hop %0d address %h: status %0d, expected %0d", access.write ? "write" : "read",
                       access.node, access.address, access.status, status));
    endfunction

    function void expect_read(ring_access access, bit [31:0] value, bit [31:0] mask = '1);
      expect_status(access, ST_OK);
      if (access.status == ST_OK && (access.rdata & mask) !== (value & mask))
        fail($sformatf("ring read hop %0d address %h: %h, expected %h (mask %h)", access.node,
                       access.address, access.rdata, value, mask));
    endfunction

    function bit [31:0] table_word(bit valid, int e, int egress_hop, int slot, int priority_level, int weight);
      return {valid, 6'b0, 3'(e), 6'(egress_hop), 5'(slot), 3'(priority_level), 8'(weight)};
    endfunction

    function bit [31:0] reverse_word(bit valid, int a, int slot);
      return {valid, 20'b0, 3'(a), 3'b0, 5'(slot)};
    endfunction

    function void plan_path(int a, int hop, int e, int egress_hop, int slot, int priority_level = 0,
                                      int weight = 1, int rx_credits = 4, int tx_credits = 4);
      path_t path;
      path.ingress = a;
      path.hop = hop;
      path.egress = e;
      path.egress_hop = egress_hop;
      path.slot = slot;
      path.priority_level = priority_level;
      path.weight = weight;
      path.rx_credits = rx_credits;
      path.tx_credits = tx_credits;
      planned.push_back(path);
    endfunction

    function void adopt_path(path_t path);
      route_valid[path.ingress][path.hop] = 1'b1;
      route_egress[path.ingress][path.hop] = path.egress;
      route_egress_hop[path.ingress][path.hop] = path.egress_hop;
      rx_credit_init[path.ingress][path.hop] = path.rx_credits;
      rx_credit[path.ingress][path.hop] = path.rx_credits;
      partner_capacity[path.egress][path.egress_hop] = path.tx_credits;
      partner_used[path.egress][path.egress_hop] = 0;
      paths.push_back(path);
    endfunction

    // Write the planned paths: credit counter, reverse map, then table entry
    task configure_paths();
      ring_access batch[$];
      $display("[%0d] configuring %0d paths over the ring", cycle, planned.size());
      foreach (planned[i]) begin
        path_t path = planned[i];
        batch.push_back(ring_write(TOP_HOP, credit_address(path.ingress, path.slot), 32'(path.tx_credits)));
        batch.push_back(ring_write(pair_hop(path.egress), reverse_address(path.egress, path.egress_hop),
                                   reverse_word(1'b1, path.ingress, path.slot)));
        batch.push_back(ring_write(pair_hop(path.ingress), table_address(path.ingress, path.hop),
                                   table_word(1'b1, path.egress, path.egress_hop, path.slot, path.priority_level,
                                              path.weight)));
      end
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      foreach (planned[i]) adopt_path(planned[i]);
      planned.delete();
      $display("[%0d] paths configured", cycle);
    endtask

    // Every adapter to the other seven: ingress HopID 16+e, egress HopID 16+a
    function void plan_full_mesh(int rx_credits, int tx_credits);
      for (int a = 0; a < ADAPTERS; a++)
        for (int d = 1; d < ADAPTERS; d++) begin
          int e = (a + d) % ADAPTERS;
          plan_path(a, 16 + e, e, 16 + a, d - 1, 0, 1, rx_credits, tx_credits);
        end
    endfunction

    function void set_auto(int a, int hops[$], int length_min, int length_max, int gap_percent = 0,
                                     int gap_max = 0, int idle_max = 0, int mismatch = 0);
      auto_hops[a] = hops;
      auto_length_min[a] = length_min;
      auto_length_max[a] = length_max;
      auto_gap_percent[a] = gap_percent;
      auto_gap_max[a] = gap_max;
      auto_idle_max[a] = idle_max;
      auto_mismatch[a] = mismatch;
      auto_even_beats[a] = 1'b0;
      auto_on[a] = 1'b1;
    endfunction

    // Automatic packets whose beat counts 1 to 17 are equally likely
    function void set_auto_beats(int a, int hops[$]);
      set_auto(a, hops, 0, 256);
      auto_even_beats[a] = 1'b1;
    endfunction

    function void set_partner(int e, int ready_percent, int delay_min, int delay_max);
      tx_ready_percent[e] = ready_percent;
      return_min[e] = delay_min;
      return_max[e] = delay_max;
      returns_on[e] = 1'b1;
    endfunction

    // Packets of one ingress still expected at an egress
    function int outstanding_from(int a);
      int count = 0;
      for (int e = 0; e < ADAPTERS; e++)
        for (int h = 0; h < HOPS; h++)
          if (expect_queue[e][h].size() > 0 && expect_queue[e][h].front().ingress == a)
            count += expect_queue[e][h].size();
      for (int e = 0; e < ADAPTERS; e++)
        if (receiving[e] != null && receiving[e].ingress == a) count++;
      return count;
    endfunction

    function bit all_idle();
      for (int a = 0; a < ADAPTERS; a++)
        if (auto_on[a] || sending[a] != null || send_queue[a].size() > 0 || receiving[a] != null ||
            returns[a].size() > 0)
          return 1'b0;
      return outstanding == 0 && owed_total == 0;
    endfunction

    // Wait until every packet, credit and partner return has come through
    task drain(int limit = 20000);
      longint start = cycle;
      for (int a = 0; a < ADAPTERS; a++) auto_on[a] = 1'b0;
      while (!all_idle()) begin
        step(4);
        if (cycle - start > limit) begin
          fail($sformatf("drain timed out: %0d packets undelivered, %0d credits not returned",
                         outstanding, owed_total));
          for (int e = 0; e < ADAPTERS; e++)
            for (int h = 0; h < HOPS; h++)
              if (expect_queue[e][h].size() > 0)
                $display("  %s HopID %0d: %0d packets missing, first serial %0d", name_of[e], h,
                         expect_queue[e][h].size(), expect_queue[e][h].front().serial);
          for (int a = 0; a < ADAPTERS; a++)
            for (int h = 0; h < HOPS; h++)
              if (credit_owed[a][h] > 0)
                $display("  %s HopID %0d: %0d credits owed", name_of[a], h, credit_owed[a][h]);
          return;
        end
      end
    endtask

    // Read the drop counters of the given adapters and compare
    task check_counters(int adapters[$], bit free_all = 1'b1);
      ring_access batch[$];
      foreach (adapters[i])
        for (int k = 0; k < COUNTERS; k++)
          batch.push_back(ring_read(pair_hop(adapters[i]), counter_address(adapters[i], k)));
      ring_run(batch);
      foreach (adapters[i])
        for (int k = 0; k < COUNTERS; k++) begin
          ring_access access = batch[i * COUNTERS + k];
          int a = adapters[i];
          if (k == FREE_BLOCKS && !free_all) continue;
          expect_read(access, k == FREE_BLOCKS ? BLOCKS : 32'(expected_counter[a][k]));
        end
      $display("[%0d] counters of %0d adapters match", cycle, adapters.size());
    endtask

    // Read every configured path's credit counter and compare with its load
    task check_path_credits();
      ring_access batch[$];
      foreach (paths[i]) batch.push_back(ring_read(TOP_HOP, credit_address(paths[i].ingress, paths[i].slot)));
      ring_run(batch);
      foreach (paths[i]) expect_read(batch[i], 32'(paths[i].tx_credits), 32'h3f);
      $display("[%0d] credit counters of %0d paths are back at their loads", cycle, paths.size());
    endtask

    // Wait for one packet to come out
    task wait_delivered(tb_packet p, int limit = 2000);
      longint start = cycle;
      while (!p.delivered) begin
        step(1);
        if (cycle - start > limit) begin
          fail($sformatf("packet %0d from %s never delivered", p.serial, name_of[p.ingress]));
          return;
        end
      end
    endtask

    function void request_core_reset(int length);
      core_reset_left = length;
    endfunction

    function int core_reset_minimum();
      int by_time = int'($ceil(50.0 / period_ns));
      return by_time > 64 ? by_time : 64;
    endfunction

    task wait_core_ready();
      step(2);
      while (core_quiet()) step(1);
    endtask

    // Load a path's credit counter and tell its link partner the same count
    task load_path_credit(int a, int slot, int count);
      ring_access batch[$];
      batch.push_back(ring_write(TOP_HOP, credit_address(a, slot), 32'(count)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      foreach (paths[i])
        if (paths[i].ingress == a && paths[i].slot == slot) begin
          paths[i].tx_credits = count;
          partner_capacity[paths[i].egress][paths[i].egress_hop] = count;
        end
    endtask

    task wait_sent(int a, int limit = 5000);
      longint start = cycle;
      while (send_queue[a].size() > 0 || sending[a] != null) begin
        step(2);
        if (cycle - start > limit) begin
          fail($sformatf("%s: packets not taken after %0d cycles", name_of[a], limit));
          return;
        end
      end
    endtask

    // Wait until every packet and credit has come through and no link has moved for the given cycles
    task wait_quiet(int cycles, int limit = 20000);
      longint start = cycle;
      while (!all_idle() || cycle - last_port_event < cycles) begin
        step(1);
        if (cycle - start > limit) begin
          fail($sformatf("switch not quiet after %0d cycles", limit));
          return;
        end
      end
    endtask

    // Read the clock sections register of every node and compare with the sections expected asleep
    task check_sections(bit [ADAPTERS-1:0] sides_asleep, bit [4:0] top_asleep, string when);
      ring_access batch[$];
      bit [31:0] expected [RING_NODES];
      for (int node = 0; node < RING_NODES; node++) expected[node] = '0;
      expected[TOP_HOP] = 32'(top_asleep);
      for (int a = 0; a < ADAPTERS; a++) if (sides_asleep[a]) expected[pair_hop(a)][a % 2] = 1'b1;
      for (int node = 0; node < RING_NODES; node++) batch.push_back(ring_read(node, SECTIONS_ADDRESS));
      ring_run(batch, 1);
      for (int node = 0; node < RING_NODES; node++)
        if (batch[node].status != ST_OK || batch[node].rdata !== expected[node])
          fail($sformatf("clock sections of hop %0d %s: status %0d, read %h, expected %h", node, when,
                         batch[node].status, batch[node].rdata, expected[node]));
    endtask

    function void expect_ready_low(string when);
      for (int a = 0; a < ADAPTERS; a++)
        if (rx_ready[a] !== 1'b0) fail($sformatf("%s: rx_ready %b %s, where its side should sleep", name_of[a],
                                                 rx_ready[a], when));
    endfunction

    // Every section asleep, at the ports and in the clock sections registers
    task check_all_asleep(string when);
      expect_ready_low(when);
      check_sections('1, 5'h1f, when);
      expect_ready_low(when);
    endtask

    function void watch_sleep(bit [ADAPTERS-1:0] sides);
      for (int a = 0; a < ADAPTERS; a++) sleep_watch[a] = sides[a];
    endfunction

    task test_workload();
      int window = 2000;
      int warmup = 400;
      longint start_cycle;
      longint start_beats;
      longint start_egress [ADAPTERS];
      realtime start_ns;
      realtime end_ns;
      real rate;
      void'($value$plusargs("window=%d", window));
      plan_full_mesh(3, 4);
      configure_paths();
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("before the workload");

      // Saturate every ingress with 256-byte packets to random other adapters
      for (int a = 0; a < ADAPTERS; a++) begin
        int hops[$];
        for (int d = 1; d < ADAPTERS; d++) hops.push_back(16 + (a + d) % ADAPTERS);
        set_partner(a, 100, 1, 4);
        set_auto(a, hops, 256, 256);
      end
      $display("[%0d] workload: every adapter sends 256-byte packets to the other seven", cycle);
      step(warmup);

      // Measure the steady window
      start_cycle = cycle;
      start_beats = tx_beats_total;
      for (int e = 0; e < ADAPTERS; e++) start_egress[e] = tx_beats[e];
      start_ns = $realtime;
      step(window);
      end_ns = $realtime;
      rate = real'(tx_beats_total - start_beats) / real'(cycle - start_cycle);
      for (int e = 0; e < ADAPTERS; e++)
        $display("[%0d] workload: %s delivered %0.3f beats per cycle", cycle, name_of[e],
                 real'(tx_beats[e] - start_egress[e]) / real'(cycle - start_cycle));
      $display("FIGURE beats_per_cycle %0.3f", rate);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      if (rate < 7.2) fail($sformatf("workload throughput %0.3f beats per cycle is below 7.2", rate));

      $display("[%0d] workload: draining", cycle);
      drain();

      // Mixed lengths on the same paths, after the workload's window
      // Sign-off's bench takes at most twelve runs, so this phase closes the workload run.
      mixed_lengths();
    endtask

    task mixed_lengths();
      int window = 2000;
      int warmup = 400;
      int counts [18];
      int fewest = -1;
      int most = 0;
      longint start_cycle;
      longint start_beats;
      longint start_egress [ADAPTERS];
      realtime start_ns;
      realtime end_ns;
      real rate;
      packet_fifo log = new();

      // Saturate every ingress with packets of 1 to 17 beats, each count equally likely, to random other adapters
      for (int a = 0; a < ADAPTERS; a++) begin
        int hops[$];
        for (int d = 1; d < ADAPTERS; d++) hops.push_back(16 + (a + d) % ADAPTERS);
        set_partner(a, 100, 1, 4);
        set_auto_beats(a, hops);
      end
      $display("[%0d] mixed_lengths: every adapter sends packets of 1 to 17 beats to the other seven", cycle);
      step(warmup);

      // Measure the steady window
      start_cycle = cycle;
      start_beats = tx_beats_total;
      for (int e = 0; e < ADAPTERS; e++) start_egress[e] = tx_beats[e];
      start_ns = $realtime;
      header_log = log;
      step(window);
      header_log = null;
      end_ns = $realtime;
      rate = real'(tx_beats_total - start_beats) / real'(cycle - start_cycle);
      for (int e = 0; e < ADAPTERS; e++)
        $display("[%0d] mixed_lengths: %s delivered %0.3f beats per cycle", cycle, name_of[e],
                 real'(tx_beats[e] - start_egress[e]) / real'(cycle - start_cycle));

      // Packets of each beat count whose header left in the window
      for (int n = 0; n < 18; n++) counts[n] = 0;
      foreach (log.items[i]) begin
        tb_packet p = log.items[i];
        counts[beats_of(p.length)]++;
      end
      for (int n = 1; n < 18; n++) begin
        if (fewest < 0 || counts[n] < fewest) fewest = counts[n];
        if (counts[n] > most) most = counts[n];
      end
      $display("[%0d] mixed_lengths: %0d headers in the window, %0d to %0d of each beat count from 1 to 17", cycle,
               log.size(), fewest, most);
      $display("FIGURE mixed_beats_per_cycle %0.3f", rate);
      $display("FIGURE mixed_start_ns %0.1f", start_ns);
      $display("FIGURE mixed_end_ns %0.1f", end_ns);
      if (rate < 7.33) fail($sformatf("mixed-length throughput %0.3f beats per cycle is below 7.33", rate));

      $display("[%0d] mixed_lengths: draining", cycle);
      drain();
      check_path_credits();
      check_spine_empty();
    endtask

    task test_latency();
      int worst = 0;
      plan_full_mesh(2, 2);
      configure_paths();

      // Send one packet at a time over every pair
      for (int a = 0; a < ADAPTERS; a++)
        for (int d = 1; d < ADAPTERS; d++) begin
          int e = (a + d) % ADAPTERS;
          tb_packet p = make_packet(a, 16 + e, 64);
          queue_packet(p);
          wait_delivered(p);
          $display("[%0d] latency %s -> %s: %0d cycles", cycle, name_of[a], name_of[e], p.latency);
          awake_latency[a][e] = p.latency;
          if (p.latency > worst) worst = p.latency;
          step(8);
        end
      $display("FIGURE first_beat_latency_cycles %0d", worst);
      if (worst > 26) fail($sformatf("first-beat latency %0d cycles is over 26", worst));
      drain();
      latency_after_idle();
    endtask

    // First 256-byte packet after every section has slept, on every pair, counted from rx_valid
    task latency_after_idle();
      int_list counts;
      int worst = 0;
      $display("[%0d] latency: every pair again, each packet after every section has slept", cycle);
      for (int a = 0; a < ADAPTERS; a++)
        for (int d = 1; d < ADAPTERS; d++) begin
          int e = (a + d) % ADAPTERS;
          int from_valid;
          tb_packet p;
          wait_quiet(ALL_ASLEEP_CYCLES + 20);
          check_all_asleep($sformatf("before %s -> %s", name_of[a], name_of[e]));
          watch_sleep('1);
          wake_watch[a] = 1;
          sleep_watch[a] = 1'b0;
          p = make_packet(a, 16 + e, 256);
          queue_packet(p);
          while (p.offer_cycle < 0 || cycle < p.offer_cycle + 4) step(1);
          watch_sleep('0);
          wait_delivered(p);
          if (wake_watch[a] != 0) fail($sformatf("%s: rx_valid never rose", name_of[a]));
          wake_watch[a] = 0;
          from_valid = int'(p.tx_cycle - p.offer_cycle);
          $display("[%0d] latency after idle %s -> %s: %0d cycles from rx_valid, %0d from the handshake", cycle,
                   name_of[a], name_of[e], from_valid, p.latency);
          if (from_valid > AFTER_IDLE_LATENCY_LIMIT)
            fail($sformatf("%s -> %s after idle: first beat %0d cycles after rx_valid, limit %0d", name_of[a],
                           name_of[e], from_valid, AFTER_IDLE_LATENCY_LIMIT));

          // Sleep adds the ingress wake ahead of the handshake and nothing behind it
          if (p.latency != awake_latency[a][e] || from_valid != p.latency + 1)
            fail($sformatf("%s -> %s after idle: first beat %0d cycles after the handshake and %0d after rx_valid, expected %0d and %0d",
                           name_of[a], name_of[e], p.latency, from_valid, awake_latency[a][e],
                           awake_latency[a][e] + 1));
          counts.push_back(from_valid);
        end
      foreach (counts[i]) if (counts[i] > worst) worst = counts[i];
      $display("FIGURE first_beat_latency_after_idle_cycles %0d", worst);
      drain();
    endtask

    task test_idle();
      int window = 3000;
      longint start_beats;
      realtime start_ns;
      realtime end_ns;
      void'($value$plusargs("window=%d", window));
      plan_path(0, 20, 7, 20, 0);
      plan_path(7, 20, 0, 20, 0);
      plan_path(2, 21, 5, 21, 1);
      plan_path(5, 21, 2, 21, 1);
      configure_paths();

      // Pass a few packets, then leave the switch alone
      foreach (paths[i])
        for (int j = 0; j < 3; j++) queue_packet(make_packet(paths[i].ingress, paths[i].hop, pick(0, 256)));
      drain();
      step(100);
      start_beats = rx_beats_total + tx_beats_total;
      start_ns = $realtime;
      $display("[%0d] idle: window of %0d cycles", cycle, window);
      watch_sleep('1);
      step(window);
      watch_sleep('0);
      end_ns = $realtime;
      if (rx_beats_total + tx_beats_total != start_beats) fail("traffic during the idle window");
      $display("FIGURE idle_start_ns %0.1f", start_ns);
      $display("FIGURE idle_end_ns %0.1f", end_ns);
      check_all_asleep("after the idle window");
      $display("[%0d] idle: every clock section slept through the window", cycle);
    endtask

    task test_bank_phase();
      int phases = 34;
      int x = 2;
      int y = 5;
      int z = 6;
      int w = 1;
      int stream_path = -1;
      int held_path = -1;
      longint start;
      longint tx_start;
      real tx_rate;
      void'($value$plusargs("phases=%d", phases));
      plan_path(x, 20, y, 20, 0, 0, 1, 24, 4);
      plan_path(z, 21, x, 21, 0, 0, 1, 24, 4);
      plan_path(w, 22, 3, 22, 1, 0, 1, 12, 16);
      plan_path(w, 23, 4, 23, 2, 0, 1, 12, 16);
      configure_paths();
      set_partner(x, 100, 1, 1);
      set_partner(y, 100, 1, 1);

      // Stream 256-byte packets out of the adapter throughout
      set_auto(z, single(21), 256, 256);
      step(80);
      valid_watch[x] = 1'b1;
      tx_start = tx_beats[x];
      start = cycle;

      // Fill the adapter behind a held path, then release its reads at each phase of the writes
      for (int k = 0; k < phases; k++) begin
        longint base = cycle;
        returns_on[y] = 1'b0;
        set_auto(x, single(20), 256, 256);
        while (cycle < base + 119 + k) step(1);
        returns_on[y] = 1'b1;
        step(45);
        ready_watch[x] = 1'b1;
        flow_watch[x] = 1'b1;
        valid_watch[y] = 1'b1;
        step(60);
        ready_watch[x] = 1'b0;
        flow_watch[x] = 1'b0;
        valid_watch[y] = 1'b0;
        auto_on[x] = 1'b0;
        while (sending[x] != null || outstanding_from(x) > 0) step(1);
        if (k % 8 == 7) $display("[%0d] bank_phase: %0d phases done", cycle, k + 1);
      end
      valid_watch[x] = 1'b0;
      tx_rate = real'(tx_beats[x] - tx_start) / real'(cycle - start);
      $display("[%0d] bank_phase: %s sent %0.3f beats per cycle out", cycle, name_of[x], tx_rate);
      if (tx_rate < 0.99) fail($sformatf("%s sent %0.3f beats per cycle, expected one", name_of[x], tx_rate));
      drain();

      // Refill one slot at the link rate while it streams, for every beat count
      foreach (paths[i]) begin
        if (paths[i].ingress == w && paths[i].hop == 22) stream_path = i;
        if (paths[i].ingress == w && paths[i].hop == 23) held_path = i;
      end
      for (int n = 1; n <= 17; n++) refill_behind_reads(stream_path, held_path, n == 1 ? 0 : 16 * (n - 1));
      check_counters({x, y, w});
    endtask

    // One slot streams at the link rate while its adapter refills it with packets of the given length, behind older
    // packets that alternate in the banks with those of a second slot that holds them
    // The reads skip the held slot's packets, so with an odd beat count two reads in a row can take one bank, the
    // writes fall behind the reads, and the stream reaches packets that are committed to the write queue but not yet
    // in the banks.
    task refill_behind_reads(int stream_path, int held_path, int length);
      path_t read = paths[stream_path];
      path_t held = paths[held_path];
      int a = read.ingress;
      longint start;
      longint start_beats;
      ring_access batch[$];
      $display("[%0d] bank_phase: %s refills slot %0d with %0d-beat packets while it streams, slot %0d held", cycle,
               name_of[a], read.slot, beats_of(length), held.slot);
      batch.push_back(ring_write(TOP_HOP, credit_address(a, read.slot), 32'd0));
      batch.push_back(ring_write(TOP_HOP, credit_address(a, held.slot), 32'd0));
      ring_run(batch, 2);
      foreach (batch[i]) expect_status(batch[i], ST_OK);

      // Alternate the two slots' packets in the banks
      foreach (paths[i]) if (paths[i].ingress == a) rx_credit[a][paths[i].hop] = 0;
      rx_credit[a][read.hop] = 12;
      rx_credit[a][held.hop] = 12;
      for (int i = 0; i < 12; i++) begin
        queue_packet(make_packet(a, read.hop, length));
        queue_packet(make_packet(a, held.hop, length));
      end
      wait_sent(a);
      step(24);

      // Release the first slot and keep refilling it
      set_auto(a, single(read.hop), length, length);
      batch.delete();
      batch.push_back(ring_write(TOP_HOP, credit_address(a, read.slot), 32'(read.tx_credits)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      start = cycle;
      start_beats = rx_beats[a];
      step(300);
      auto_on[a] = 1'b0;
      $display("[%0d] bank_phase: %s took %0.3f beats per cycle while its slot %0d streamed", cycle, name_of[a],
               real'(rx_beats[a] - start_beats) / real'(cycle - start), read.slot);

      // Release the held slot and drain
      batch.delete();
      batch.push_back(ring_write(TOP_HOP, credit_address(a, held.slot), 32'(held.tx_credits)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      drain();
      foreach (paths[i]) if (paths[i].ingress == a) rx_credit[a][paths[i].hop] = rx_credit_init[a][paths[i].hop];
    endtask

    task test_framing();
      int f = 1;
      int g = 4;
      int h = 6;
      tb_packet p;
      ring_access batch[$];
      plan_path(f, 30, g, 40, 3, 0, 1, 12, 4);
      plan_path(f, 33, h, 42, 7, 0, 1, 30, 4);
      plan_path(g, 31, f, 41, 5, 0, 1, 12, 4);
      configure_paths();

      // Gaps of 1 to 20 cycles inside packets
      $display("[%0d] framing: gaps inside packets", cycle);
      p = make_packet(f, 30, 256);
      for (int i = 1; i < 17; i++) p.gaps[i] = i;
      queue_packet(p);
      p = make_packet(f, 30, 64);
      for (int i = 1; i < 5; i++) p.gaps[i] = 16 + i;
      queue_packet(p);
      queue_packet(make_packet(g, 31, 256, -1, 60, 20));
      queue_packet(make_packet(f, 30, 100, -1, 50, 20));
      drain();

      // Early last: padded to the declared length
      $display("[%0d] framing: early and late last", cycle);
      queue_packet(make_packet(f, 30, 256, 1));
      queue_packet(make_packet(f, 30, 256, 5));
      queue_packet(make_packet(f, 30, 256, 16));
      queue_packet(make_packet(f, 30, 20, 2));
      queue_packet(make_packet(g, 31, 48, 1));
      queue_packet(make_packet(f, 30, 200, 7, 50, 8));

      // Late last: cut to the declared length
      queue_packet(make_packet(f, 30, 0, 3));
      queue_packet(make_packet(f, 30, 256, 19));
      queue_packet(make_packet(f, 30, 40, 6));
      queue_packet(make_packet(g, 31, 16, 5, 50, 5));
      drain();

      // Header faults
      $display("[%0d] framing: drops for length, HEC and HopID", cycle);
      queue_packet(make_packet(f, 30, 300));
      queue_packet(make_packet(f, 30, 511));
      queue_packet(make_packet(f, 30, 257));
      p = make_packet(f, 30, 64);
      p.beats[0][7:0] ^= 8'h5a;
      queue_packet(p);
      p = make_packet(f, 100, 16);
      p.beats[0][7:0] ^= 8'h01;
      queue_packet(p);
      queue_packet(make_packet(f, 70, 16));
      queue_packet(make_packet(f, 2047, 0));
      p = make_packet(f, 50, 32);
      p.uses_credit = 1'b0;
      queue_packet(p);
      p = make_packet(g, 9, 0);
      p.uses_credit = 1'b0;
      queue_packet(p);
      queue_packet(make_packet(f, 30, 32));
      drain();

      // Mixed gaps and framing faults in both directions
      $display("[%0d] framing: mixed", cycle);
      for (int i = 0; i < 12; i++) begin
        int length = pick(0, 256);
        int n = beats_of(length);
        int carried = n;
        if (pick(0, 2) == 0) carried = (n > 1 && pick(0, 1) == 1) ? pick(1, n - 1) : n + pick(1, 4);
        queue_packet(make_packet(f, 30, length, carried, 30, 20));
        queue_packet(make_packet(g, 31, length, carried, 30, 20));
      end
      drain();
      pauses_in_packets(f, 30, g);

      // Credit returns for an unmapped HopID and from a wrong egress
      $display("[%0d] framing: stray credit returns", cycle);
      batch.push_back(ring_write(pair_hop(f), reverse_address(f, 43), reverse_word(1'b1, f, 3)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      returns[g].put(HOPS + 60, cycle);
      expected_counter[g][UNMAPPED_CREDIT]++;
      returns[f].put(HOPS + 43, cycle);
      step(40);

      // No room: a partner that keeps its credits holds the path, and more packets come than the memory holds
      $display("[%0d] framing: no room", cycle);
      returns_on[h] = 1'b0;
      for (int i = 0; i < 4; i++) queue_packet(make_packet(f, 33, 256));
      wait_sent(f);
      for (longint start = cycle; outstanding > 0 || owed_total > 0;) begin
        step(4);
        if (cycle - start > 2000) begin
          fail("packets ahead of the no-room case never left");
          break;
        end
      end
      room_model[f] = 1'b1;
      blocks_free[f] = BLOCKS;
      for (int i = 0; i < 26; i++) queue_packet(make_packet(f, 33, 256));
      queue_packet(make_packet(f, 33, 256, 5));
      queue_packet(make_packet(f, 33, 130));
      queue_packet(make_packet(f, 33, 0));
      queue_packet(make_packet(f, 30, 16));
      queue_packet(make_packet(f, 33, 64, 8));
      wait_sent(f);
      step(60);
      room_model[f] = 1'b0;
      returns_on[h] = 1'b1;
      drain(40000);

      // Counters, their clearing, stray credits and path credits
      check_counters({f, g});
      batch.delete();
      for (int k = 0; k < UNMAPPED_CREDIT + 1; k++) begin
        batch.push_back(ring_write(pair_hop(f), counter_address(f, k), 32'h0));
        expected_counter[f][k] = 0;
      end
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      check_counters(single(f));
      batch.delete();
      batch.push_back(ring_read(TOP_HOP, 16'h0300));
      ring_run(batch);
      expect_read(batch[0], 32'd1);

      // Wrong-egress returns from seven egresses at once, past the top of the count
      $display("[%0d] framing: discarded returns until the count saturates", cycle);
      batch.delete();
      for (int e = 0; e < ADAPTERS; e++)
        if (e != f && e != g) batch.push_back(ring_write(pair_hop(e), reverse_address(e, 43), reverse_word(1'b1, f, 3)));
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      for (int e = 0; e < ADAPTERS; e++)
        if (e != g) for (int i = 0; i < 9400; i++) returns[e].put(HOPS + 43, cycle);
      wait_returns(12000);
      batch.delete();
      batch.push_back(ring_read(TOP_HOP, 16'h0300));
      batch.push_back(ring_write(TOP_HOP, 16'h0300, 32'h0));
      batch.push_back(ring_read(TOP_HOP, 16'h0300));
      ring_run(batch);
      expect_read(batch[0], 32'hffff);
      expect_status(batch[1], ST_OK);
      expect_read(batch[2], 32'h0);

      // Returns on a full credit counter
      $display("[%0d] framing: credit returns on a path loaded with 63 credits", cycle);
      load_path_credit(f, 3, 63);
      for (int i = 0; i < 3; i++) returns[g].put(HOPS + 40, cycle);
      wait_returns(100);
      batch.delete();
      batch.push_back(ring_read(TOP_HOP, credit_address(f, 3)));
      ring_run(batch);
      expect_read(batch[0], 32'd63, 32'h3f);
      load_path_credit(f, 3, 4);
      check_path_credits();
    endtask

    // Ingress pauses longer than the idle count inside cut-through packets
    // The clock sections are read during the first pause: the sections on the packet's path must run and every other
    // must sleep.
    task pauses_in_packets(int a, int hop, int e);
      tb_packet p;
      bit [ADAPTERS-1:0] sides_asleep = '1;
      bit [4:0] top_asleep = 5'h1f;
      $display("[%0d] framing: pauses of 150 to 800 cycles inside packets", cycle);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      p = make_packet(a, hop, 256);
      p.gaps[3] = 800;
      queue_packet(p);
      while (p.rx_beat_cycles.size() < 3) step(1);
      step(100);
      ready_watch[a] = 1'b1;
      sides_asleep[a] = 1'b0;
      sides_asleep[e] = 1'b0;
      top_asleep[0] = 1'b0;
      top_asleep[1 + e / 2] = 1'b0;
      check_sections(sides_asleep, top_asleep, "while a packet pauses");
      ready_watch[a] = 1'b0;
      if (p.rx_beat_cycles.size() != 3) fail("the paused packet moved on during its pause");
      wait_delivered(p, 2000);

      // Pauses after the header, in the middle, before the last beat and several in one packet
      p = make_packet(a, hop, 256);
      p.gaps[1] = 200;
      queue_packet(p);
      p = make_packet(a, hop, 256);
      p.gaps[16] = 200;
      queue_packet(p);
      p = make_packet(a, hop, 16);
      p.gaps[1] = 300;
      queue_packet(p);
      p = make_packet(a, hop, 256);
      p.gaps[2] = 150;
      p.gaps[9] = 250;
      p.gaps[13] = 180;
      queue_packet(p);
      p = make_packet(a, hop, 100, 3);
      p.gaps[2] = 200;
      queue_packet(p);
      drain(6000);
    endtask

    // Wait until every link partner has sent its queued credit returns
    task wait_returns(int limit);
      longint start = cycle;
      bit waiting = 1'b1;
      while (waiting) begin
        step(8);
        waiting = 1'b0;
        for (int e = 0; e < ADAPTERS; e++) if (returns[e].size() > 0) waiting = 1'b1;
        if (waiting && cycle - start > limit) begin
          fail($sformatf("credit returns still queued after %0d cycles", limit));
          return;
        end
      end
      step(8);
    endtask

    // Ingresses of the given paths have sent all that their credits allow
    function bit streams_held(int stream_paths[$]);
      foreach (stream_paths[i]) begin
        path_t path = paths[stream_paths[i]];
        if (sending[path.ingress] != null || rx_credit[path.ingress][path.hop] > 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Stream equal packets on the given paths and log those whose header leaves in a window
    // Each path is held at zero credits until its queue is full, and then runs on as many ingress credits as its
    // adapter may hold, so that the queue stays deep and every packet is in the banks when it is granted. The
    // packets in flight when the paths are released are left out of the window.
    // With a blocker path the adapters send nothing more once the queues are full. A packet on the blocker path pauses
    // after it is granted, which keeps its ingress and egress open while the credits are loaded, and every stream path
    // starts when it ends. The window then holds every queued packet.
    task measure_streams(int stream_paths[$], int length, int credits, int window, packet_fifo log, int blocker = -1);
      ring_access batch[$];
      bit streaming [ADAPTERS];
      tb_packet hold;
      for (int a = 0; a < ADAPTERS; a++) streaming[a] = 1'b0;
      foreach (stream_paths[i]) streaming[paths[stream_paths[i]].ingress] = 1'b1;
      foreach (stream_paths[i]) begin
        path_t path = paths[stream_paths[i]];
        batch.push_back(ring_write(TOP_HOP, credit_address(path.ingress, path.slot), 32'd0));
      end
      ring_run(batch, batch.size());
      foreach (batch[i]) expect_status(batch[i], ST_OK);

      // Move the adapters' ingress credits to the streamed paths
      foreach (paths[i]) if (streaming[paths[i].ingress]) rx_credit[paths[i].ingress][paths[i].hop] = 0;
      foreach (stream_paths[i]) rx_credit[paths[stream_paths[i]].ingress][paths[stream_paths[i]].hop] = credits;

      // Fill the queues
      for (int a = 0; a < ADAPTERS; a++) begin
        int hops[$];
        foreach (stream_paths[i]) if (paths[stream_paths[i]].ingress == a) hops.push_back(paths[stream_paths[i]].hop);
        if (hops.size() > 0) set_auto(a, hops, length, length);
      end
      while (!streams_held(stream_paths)) step(1);
      step(24);

      // Open the blocker's ingress and egress with a paused packet
      if (blocker >= 0) begin
        path_t path = paths[blocker];
        longint start = cycle;
        for (int a = 0; a < ADAPTERS; a++) auto_on[a] = 1'b0;
        rx_credit[path.ingress][path.hop] = 1;
        hold = make_packet(path.ingress, path.hop, 256);
        // The pause covers sixteen credit writes to the top at about 370 cycles each, and the release ends it.
        hold.gaps[4] = 8000;
        queue_packet(hold);
        while (hold.latency < 0 && cycle - start < 200) step(1);
        if (hold.latency < 0) fail($sformatf("%s: the holding packet was not granted", name_of[path.ingress]));
      end

      // Release the paths and measure once all of them run
      batch.delete();
      foreach (stream_paths[i]) begin
        path_t path = paths[stream_paths[i]];
        batch.push_back(ring_write(TOP_HOP, credit_address(path.ingress, path.slot), 32'(path.tx_credits)));
      end
      ring_run(batch, batch.size());
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      if (blocker >= 0) begin
        int a = paths[blocker].ingress;
        if (sending[a] != hold || send_index[a] != 4)
          fail($sformatf("%s: the holding packet moved on before the paths were released", name_of[a]));
        else send_gap[a] = 0;
        header_log = log;
        wait_outstanding(0);
      end else begin
        step(100);
        header_log = log;
        step(window);
      end
      header_log = null;
      drain();
      foreach (paths[i]) begin
        path_t path = paths[i];
        if (streaming[path.ingress]) rx_credit[path.ingress][path.hop] = rx_credit_init[path.ingress][path.hop];
      end
    endtask

    // Compare the cycles between the headers of one stream with the specified interval
    // A packet whose last beat came in fewer than WHOLE_LEAD cycles before its header left may have been granted
    // before it was wholly in the banks, and then the stream does not measure the specified case.
    function void check_stream(string stream, packet_fifo log, int a, int e, int beats, int interval);
      int_list headers;
      int shortest = 0;
      int longest = 0;
      int lead = -1;
      real rate;
      foreach (log.items[i]) begin
        tb_packet p = log.items[i];
        if ((a < 0 || p.ingress == a) && (e < 0 || p.egress == e)) begin
          int came = int'(p.tx_cycle - p.rx_beat_cycles[p.rx_beat_cycles.size() - 1]);
          headers.push_back(int'(p.tx_cycle));
          if (lead < 0 || came < lead) lead = came;
        end
      end
      if (headers.size() < 2) begin
        fail($sformatf("%0d-beat packets, %s: %0d headers in the window", beats, stream, headers.size()));
        return;
      end
      headers.sort();
      for (int i = 1; i < headers.size(); i++) begin
        int between = headers[i] - headers[i - 1];
        if (i == 1 || between < shortest) shortest = between;
        if (i == 1 || between > longest) longest = between;
      end
      rate = real'((headers.size() - 1) * beats) / real'(headers[headers.size() - 1] - headers[0]);
      $display("[%0d] %s: %0d-beat packets, %s: %0.3f beats per cycle, %0d to %0d cycles apart over %0d headers (specified %0.3f, %0d cycles), every packet in %0d cycles or more ahead of its header",
               cycle, test_name, beats, stream, rate, shortest, longest, headers.size(), real'(beats) / real'(interval), interval,
               lead);
      if (lead < WHOLE_LEAD)
        fail($sformatf("%0d-beat packets, %s: a packet's last beat came in only %0d cycles before its header left, so it may not have been whole when granted",
                       beats, stream, lead));
      if (shortest != interval || longest != interval)
        fail($sformatf("%0d-beat packets, %s: %0d to %0d cycles between headers, specified %0d", beats, stream,
                       shortest, longest, interval));
    endfunction

    // Compare the ingresses of one egress's headers, in order, with the weighted round robin
    // Every ingress of these streams is eligible at each grant, so the pointer stays on an ingress for its weight
    // and then moves on. The grants then repeat one round in which each ingress has a run as long as its weight.
    function void check_shares(string stream, packet_fifo log, int e, int ingresses[3], int weights[3]);
      int order[$];
      int round[$];
      int rounds;
      int phase = -1;
      string measured = "";
      string listed = "";

      // Build the expected round
      foreach (ingresses[i])
        for (int k = 0; k < (weights[i] > 0 ? weights[i] : 1); k++) round.push_back(ingresses[i]);
      foreach (log.items[i]) if (log.items[i].egress == e) order.push_back(log.items[i].ingress);
      rounds = order.size() / round.size();
      if (rounds < 10) begin
        fail($sformatf("%s: %0d headers in the window, fewer than 10 rounds of %0d", stream, order.size(),
                       round.size()));
        return;
      end

      // Count each ingress over whole rounds
      foreach (ingresses[i]) begin
        int count = 0;
        int weight = weights[i] > 0 ? weights[i] : 1;
        for (int k = 0; k < rounds * round.size(); k++) if (order[k] == ingresses[i]) count++;
        measured = {measured, $sformatf(" %s %0d (%0.3f, weight %0d)", name_of[ingresses[i]], count,
                                        real'(count) / real'(rounds * round.size()), weights[i])};
        if (count != rounds * weight)
          fail($sformatf("%s: %s has %0d of %0d headers, expected %0d/%0d", stream, name_of[ingresses[i]], count,
                         rounds * round.size(), weight, round.size()));
      end
      $display("[%0d] short_streams: %s: shares over %0d rounds of %0d:%s", cycle, stream, rounds, round.size(),
               measured);

      // Match the whole order against the round at some phase
      for (int p = 0; p < round.size() && phase < 0; p++) begin
        bit match = 1'b1;
        foreach (order[k]) if (order[k] != round[(k + p) % round.size()]) match = 1'b0;
        if (match) phase = p;
      end
      if (phase < 0) begin
        for (int k = 0; k < order.size() && k < 3 * round.size(); k++) listed = {listed, $sformatf(" %0d", order[k])};
        fail($sformatf("%s: grant order does not repeat the weighted round, ingresses in order:%s", stream, listed));
      end else
        $display("[%0d] short_streams: %s: all %0d headers follow the weighted round", cycle, stream, order.size());
    endfunction

    task test_short_streams();
      int lengths[6] = '{0, 16, 32, 64, 128, 256};
      int spread[3] = '{0, 5, 7};
      int feeders[3] = '{2, 4, 6};
      int other_feeders[3] = '{0, 3, 5};
      int fan_out = 1;
      int fan_in = 7;
      int other_fan_in = 1;
      int alone[$] = '{0};
      int disjoint[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int from_one[$] = '{8, 9, 10};
      int into_one[$] = '{11, 12, 13};
      int into_other[$] = '{14, 15, 16};
      int weighted[$] = '{17, 18, 19};
      int equal[3] = '{1, 1, 1};
      int weights[3] = '{1, 2, 4};
      int spread_hops[$] = '{25, 26, 27};
      longint start;
      longint start_beats;
      string names;

      // Eight disjoint paths, three from one ingress and three into each of two egresses
      for (int a = 0; a < ADAPTERS; a++) plan_path(a, 24, (a + 3) % ADAPTERS, 24, 4, 0, 1, 8, 32);
      foreach (spread[i]) plan_path(fan_out, 25 + i, spread[i], 25 + i, 5 + i, 0, 1, 5, 16);
      foreach (feeders[i]) plan_path(feeders[i], 28, fan_in, 32 + feeders[i], 5, 0, 1, 8, 16);
      foreach (other_feeders[i]) plan_path(other_feeders[i], 29, other_fan_in, 40 + other_feeders[i], 6, 0, 1, 8, 16);
      foreach (feeders[i]) plan_path(feeders[i], 30, fan_in, 48 + feeders[i], 6, 0, weights[i], 8, 16);
      for (int a = 0; a < ADAPTERS; a++) set_partner(a, 100, 1, 2);
      configure_paths();

      // Second packet at each offset from the first one's header, on an idle switch
      // Offsets 6 to 11 put its enqueue message in the cycles from the first packet's grant to 5 after it.
      $display("[%0d] short_streams: two packets on %s -> %s, the second 1 to 14 cycles after the first", cycle,
               name_of[0], name_of[3]);
      for (int offset = 1; offset <= 14; offset++) begin
        tb_packet first = make_packet(0, 24, 0);
        tb_packet second = make_packet(0, 24, 0);
        ring_access batch[$];
        second.gaps[0] = offset - 1;
        queue_packet(first);
        queue_packet(second);
        wait_delivered(first, 200);
        wait_delivered(second, 200);
        $display("[%0d] short_streams: second header %0d cycles after the first, out %0d cycles after it came in",
                 cycle, second.rx_cycle - first.rx_cycle, second.latency);
        drain();
        batch.push_back(ring_read(TOP_HOP, path_status_address(0, 4)));
        ring_run(batch);
        expect_read(batch[0], {18'b0, 3'd3, 1'b0, 5'b0, 5'b0}, 32'h0000_3c1f);
      end

      // Every stream n/max(2, n): one path, eight paths at once, one ingress to three egresses, three ingresses to one
      for (int i = 0; i < 6; i++) begin
        int n = beats_of(lengths[i]);
        int interval = n > 2 ? n : 2;
        int window = 60 * interval;
        packet_fifo log;

        log = new();
        measure_streams(alone, lengths[i], 24, window, log);
        check_stream($sformatf("one path %s -> %s", name_of[0], name_of[3]), log, 0, -1, n, interval);

        log = new();
        measure_streams(disjoint, lengths[i], 24, window, log);
        for (int a = 0; a < ADAPTERS; a++)
          check_stream($sformatf("one of eight paths, %s -> %s", name_of[a], name_of[(a + 3) % ADAPTERS]), log, a, -1,
                       n, interval);

        log = new();
        measure_streams(from_one, lengths[i], 8, window, log, disjoint[fan_out]);
        names = $sformatf("%s -> %s, %s and %s", name_of[fan_out], name_of[spread[0]], name_of[spread[1]],
                          name_of[spread[2]]);
        check_stream(names, log, fan_out, -1, n, interval);

        log = new();
        measure_streams(into_one, lengths[i], 24, window, log);
        names = $sformatf("%s, %s and %s -> %s", name_of[feeders[0]], name_of[feeders[1]], name_of[feeders[2]],
                          name_of[fan_in]);
        check_stream(names, log, -1, fan_in, n, interval);
        check_shares($sformatf("%0d-beat packets, %s", n, names), log, fan_in, feeders, equal);

        log = new();
        measure_streams(into_other, lengths[i], 24, window, log);
        names = $sformatf("%s, %s and %s -> %s", name_of[other_feeders[0]], name_of[other_feeders[1]],
                          name_of[other_feeders[2]], name_of[other_fan_in]);
        check_stream(names, log, -1, other_fan_in, n, interval);
        check_shares($sformatf("%0d-beat packets, %s", n, names), log, other_fan_in, other_feeders, equal);

        // Measure the same odd-length streams from their first grant
        // A blocker into the egress holds the queued packets until the credits are in, so that the window also
        // takes each slot's fifth packet, which enters the top's list by a head message and not by its enqueue.
        if (n == 3 || n == 5) begin
          log = new();
          measure_streams(into_other, lengths[i], 24, window, log, disjoint[(other_fan_in + ADAPTERS - 3) % ADAPTERS]);
          check_stream({names, ", every queued packet"}, log, -1, other_fan_in, n, interval);
        end
      end

      // Weights 1, 2 and 4 from three ingresses into one egress, 21 rounds of 7 grants
      for (int i = 0; i < 2; i++) begin
        int n = beats_of(lengths[i]);
        packet_fifo log = new();
        measure_streams(weighted, lengths[i], 24, 300, log);
        names = $sformatf("%s, %s and %s -> %s, weights %0d, %0d and %0d", name_of[feeders[0]], name_of[feeders[1]],
                          name_of[feeders[2]], name_of[fan_in], weights[0], weights[1], weights[2]);
        check_stream(names, log, -1, fan_in, n, 2);
        check_shares($sformatf("%0d-beat packets, %s", n, names), log, fan_in, feeders, weights);
      end

      // Eight-beat packets over three paths keep the ingress link busy while its own packets are read out
      // Reads hold a bank in most cycles, so the write queue keeps up only by writing both banks in a cycle
      // without a read.
      $display("[%0d] short_streams: %s sends 8-beat packets to %s, %s and %s back to back", cycle, name_of[fan_out],
               name_of[spread[0]], name_of[spread[1]], name_of[spread[2]]);
      set_auto(fan_out, spread_hops, 112, 112);
      step(100);
      start = cycle;
      start_beats = rx_beats[fan_out];
      ready_watch[fan_out] = 1'b1;
      flow_watch[fan_out] = 1'b1;
      step(1000);
      ready_watch[fan_out] = 1'b0;
      flow_watch[fan_out] = 1'b0;
      $display("[%0d] short_streams: %s took %0.3f beats per cycle", cycle, name_of[fan_out],
               real'(rx_beats[fan_out] - start_beats) / real'(cycle - start));
      drain();
      check_path_credits();
    endtask

    task test_one_credit();
      int target = 3;
      int sources[$] = '{0, 2, 4, 5, 6, 7};
      int delay_min[4] = '{0, 0, 20, 0};
      int delay_max[4] = '{0, 12, 30, 3};
      int ready[4] = '{100, 100, 100, 50};
      foreach (sources[i]) plan_path(sources[i], 26, target, 30 + sources[i], 6, 0, 1, 8, 1);
      configure_paths();

      // Back-to-back one-beat packets from six ingresses to one egress
      for (int round = 0; round < 4; round++) begin
        bit busy = 1'b1;
        set_partner(target, ready[round], delay_min[round], delay_max[round]);
        $display("[%0d] one_credit: round %0d, credits return after %0d to %0d cycles", cycle, round,
                 delay_min[round], delay_max[round]);
        foreach (sources[i])
          for (int j = 0; j < 10; j++) queue_packet(make_packet(sources[i], 26, 0));

        // Read the credit counters while the packets flow
        while (busy) begin
          ring_access batch[$];
          foreach (sources[i]) batch.push_back(ring_read(TOP_HOP, credit_address(sources[i], 6)));
          ring_run(batch);
          foreach (batch[i])
            if (batch[i].status != ST_OK || batch[i].rdata > 1)
              fail($sformatf("credit counter of %s slot 6 read %0d (status %0d) with one credit loaded",
                             name_of[sources[i]], batch[i].rdata, batch[i].status));
          busy = 1'b0;
          foreach (sources[i]) if (send_queue[sources[i]].size() > 0 || sending[sources[i]] != null) busy = 1'b1;
        end
        drain();
      end

      one_credit_at_delays(target, 26, {0, 4, 7});

      // Every counter back at one, every path empty
      check_path_credits();
      begin
        ring_access batch[$];
        foreach (sources[i]) batch.push_back(ring_read(TOP_HOP, path_status_address(sources[i], 6)));
        ring_run(batch);
        foreach (batch[i]) expect_read(batch[i], {18'b0, 3'(target), 1'b0, 5'b0, 5'b0}, 32'h0000_3c1f);
      end

      // Credit returns and spine messages around sleep and wake
      foreach (sources[i]) if (sources[i] != 4) plan_path(sources[i], 27, 4, 50 + sources[i], 7, 0, 1, 8, 1);
      configure_paths();
      credit_returns_at_sleep(target, 26, {0, 2, 4, 5});
      credit_returns_at_sleep(4, 27, {0, 2, 6, 7});
      spine_messages_at_sleep();
      sent_beats_at_sleep(0, 26, target);
      check_path_credits();
      check_counters({0, 2, 3, 4, 5, 6, 7});
      check_spine_empty();
    endtask

    // Back-to-back one-beat packets from three ingresses to one egress on one credit each, the link partner
    // returning every credit after a fixed delay
    // The partner model fails on a header for a HopID whose one credit it still holds.
    task one_credit_at_delays(int e, int hop, int feeders[$]);
      int delays[$] = '{0, 1, 2, 3, 4, 6, 9, 14};
      $display("[%0d] one_credit: %s, %s and %s send one-beat packets to %s back to back, credits back after 0 to 14 cycles",
               cycle, name_of[feeders[0]], name_of[feeders[1]], name_of[feeders[2]], name_of[e]);
      foreach (delays[k]) begin
        packet_fifo log = new();
        int shortest = -1;
        int longest = 0;
        set_partner(e, 100, delays[k], delays[k]);
        header_log = log;
        foreach (feeders[i])
          for (int j = 0; j < 16; j++) queue_packet(make_packet(feeders[i], hop, 0));
        wait_outstanding(0);
        header_log = null;
        drain();

        // Cycles between the headers of each path
        foreach (feeders[i]) begin
          longint previous = -1;
          foreach (log.items[j]) begin
            tb_packet p = log.items[j];
            if (p.ingress == feeders[i]) begin
              if (previous >= 0) begin
                int between = int'(p.tx_cycle - previous);
                if (shortest < 0 || between < shortest) shortest = between;
                if (between > longest) longest = between;
              end
              previous = p.tx_cycle;
            end
          end
        end
        if (log.size() != 16 * feeders.size())
          fail($sformatf("%0d of %0d headers logged with credits back after %0d cycles", log.size(), 16 * feeders.size(),
                         delays[k]));
        $display("[%0d] one_credit: credits back after %0d cycles, each path sends a packet every %0d to %0d cycles",
                 cycle, delays[k], shortest, longest);
      end
      check_credits_of(hop, feeders, "after the fixed-delay returns");
    endtask

    // Credit counters of the paths from the given ingresses on one HopID
    task check_credits_of(int hop, int ingresses[$], string when);
      ring_access batch[$];
      int chosen[$];
      foreach (paths[i]) if (paths[i].hop == hop && paths[i].ingress inside {ingresses}) chosen.push_back(i);
      foreach (chosen[i]) batch.push_back(ring_read(TOP_HOP, credit_address(paths[chosen[i]].ingress, paths[chosen[i]].slot)));
      ring_run(batch);
      foreach (chosen[i])
        if (batch[i].status != ST_OK || batch[i].rdata[5:0] != 6'(paths[chosen[i]].tx_credits))
          fail($sformatf("credit counter of %s slot %0d %s: status %0d, read %0d, expected %0d",
                         name_of[paths[chosen[i]].ingress], paths[chosen[i]].slot, when, batch[i].status,
                         batch[i].rdata[5:0], paths[chosen[i]].tx_credits));
    endtask

    // Egress buffers hold and reserve nothing, and no return was discarded
    task check_spine_empty();
      ring_access batch[$];
      for (int e = 0; e < ADAPTERS; e++) batch.push_back(ring_read(TOP_HOP, 16'(16'h0200 + e)));
      batch.push_back(ring_read(TOP_HOP, 16'h0300));
      ring_run(batch);
      foreach (batch[i]) expect_read(batch[i], 32'h0);
    endtask

    // Four credit returns in consecutive cycles, the first at each cycle from three before an egress side's sleep
    // entry to four after it, and once long after it
    // The first round finds how many cycles after its last tx beat the side sleeps, as rx_ready shows; later rounds
    // place the returns from that count, because a return before the entry moves the entry.
    task credit_returns_at_sleep(int e, int hop, int feeders[$]);
      int offsets[$] = '{100, -3, -2, -1, 0, 1, 2, 3, 4};
      int settle = -1;
      $display("[%0d] one_credit: credit returns at %s from three cycles before its side sleeps to four after",
               cycle, name_of[e]);
      set_partner(e, 100, 0, 0);
      foreach (offsets[k]) begin
        int offset = offsets[k];
        longint entry;
        longint start;
        wait_quiet(ALL_ASLEEP_CYCLES + 20);
        returns_on[e] = 1'b0;
        foreach (feeders[i]) queue_packet(make_packet(feeders[i], hop, 0));
        wait_outstanding(0);

        // Find or predict the sleep entry
        if (settle < 0) begin
          start = cycle;
          while (ready_fall_cycle[e] <= last_tx_cycle[e]) begin
            step(1);
            if (cycle - start > 400) break;
          end
          if (ready_fall_cycle[e] <= last_tx_cycle[e]) begin
            fail($sformatf("%s: rx_ready never fell after the last tx beat, so its side never slept", name_of[e]));
            settle = SLEEP_CYCLES;
          end else begin
            settle = int'(ready_fall_cycle[e] - last_tx_cycle[e]);
          end
          $display("[%0d] one_credit: the side of %s sleeps %0d cycles after its last tx beat", cycle, name_of[e],
                   settle);
        end
        entry = last_tx_cycle[e] + settle;
        if (cycle > entry - 3 + offset) fail($sformatf("%s: credit returns at offset %0d came too late", name_of[e], offset));

        // Release the held returns so that the first one meets the chosen edge
        while (cycle < entry - 2 + offset) step(1);
        returns_on[e] = 1'b1;
        step(1);
        if (offset >= 1 && ready_fall_cycle[e] != entry)
          fail($sformatf("%s: side slept at cycle %0d and not at %0d, so returns at offset %0d missed its entry",
                         name_of[e], ready_fall_cycle[e], entry, offset));
        while (returns[e].size() > 0) step(1);
        step(8);
        check_credits_of(hop, feeders, $sformatf("after returns at offset %0d", offset));
      end

      // Every credit returned is used once more
      foreach (feeders[i]) queue_packet(make_packet(feeders[i], hop, 256));
      drain();
      check_credits_of(hop, feeders, "after the last packets");
    endtask

    // Beats that an egress buffer sends while the allocator section sleeps, behind a link partner that stalls
    // The connection closes with the last beat at the crossbar input, so the allocator sleeps while the buffer holds
    // the packet, and the count of sent beats must wait in its wake FIFO. Every other section but the egress stripe and
    // side must sleep too.
    task sent_beats_at_sleep(int a, int hop, int e);
      int stored = wake_held[SENT_KIND];
      bit [ADAPTERS-1:0] sides_asleep = '1;
      bit [4:0] top_asleep = 5'h1f;
      tb_packet p = make_packet(a, hop, 256);
      $display("[%0d] one_credit: %s stalls a 17-beat packet until the allocator section sleeps", cycle, name_of[e]);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      tx_stop[e] = 1'b1;
      queue_packet(p);
      while (p.rx_beat_cycles.size() < 17) step(1);
      step(ALL_ASLEEP_CYCLES + 20);
      sides_asleep[e] = 1'b0;
      top_asleep[1 + e / 2] = 1'b0;
      check_sections(sides_asleep, top_asleep, "while a link partner stalls");
      tx_stop[e] = 1'b0;
      wait_delivered(p);
      drain();
      $display("[%0d] one_credit: sent-beat wake FIFOs held entries in %0d cycles", cycle, wake_held[SENT_KIND] - stored);
      if (cover_on && wake_held[SENT_KIND] == stored)
        fail("no sent beat waited in a wake FIFO while the allocator section slept");
    endtask

    // Headers from four ingresses in consecutive cycles, 40 to 84 cycles after the last move at any link, so that
    // they meet the allocator section and the egress stripes asleep, going to sleep or waking
    // One ingress sends three one-beat packets back to back, so that its enqueue messages fill a wake FIFO.
    task spine_messages_at_sleep();
      int from[4] = '{0, 2, 6, 7};
      int hops[4] = '{26, 27, 27, 26};
      int lengths[4] = '{256, 0, 256, 0};
      $display("[%0d] one_credit: packets from four ingresses 40 to 84 cycles after the last link activity", cycle);
      set_partner(3, 100, 1, 1);
      set_partner(4, 100, 1, 1);
      for (int gap = 40; gap <= 84; gap++) begin
        longint start = cycle;
        while (!all_idle()) begin
          step(1);
          if (cycle - start > 2000) begin
            fail($sformatf("packets of the round before gap %0d never finished", gap));
            break;
          end
        end
        while (cycle < last_port_event + gap - 1) step(1);
        for (int i = 0; i < 4; i++) begin
          tb_packet p = make_packet(from[i], hops[i], lengths[i]);
          p.gaps[0] = i;
          queue_packet(p);
        end
        for (int i = 0; i < 2; i++) queue_packet(make_packet(from[1], hops[1], 0));
        step(8);
        if (gap % 15 == 9) $display("[%0d] one_credit: gap %0d done", cycle, gap);
      end
      drain();
    endtask

    task test_ring_burst();
      ring_access writes[$];
      ring_access reads[$];
      ring_access batch[$];
      bit [31:0] values[3];

      // Back-to-back writes to two nodes, then every entry read back
      $display("[%0d] ring_burst: bursts of 12 writes to u_pair3 and to the top", cycle);
      for (int i = 0; i < 12; i++) begin
        writes.push_back(ring_write(0, reverse_address(6, i), reverse_word(i % 2, i % 8, i % PATH_SLOTS)));
        writes.push_back(ring_write(TOP_HOP, credit_address(i % 8, i / 8), 32'((i * 5 + 1) % 64)));
        reads.push_back(ring_read(0, reverse_address(6, i)));
        reads.push_back(ring_read(TOP_HOP, credit_address(i % 8, i / 8)));
      end
      ring_run(writes, 12);
      foreach (writes[i]) expect_status(writes[i], ST_OK);
      ring_run(reads);
      for (int i = 0; i < 12; i++) begin
        expect_read(reads[2 * i], reverse_word(i % 2, i % 8, i % PATH_SLOTS));
        expect_read(reads[2 * i + 1], 32'((i * 5 + 1) % 64));
      end

      // Three writes to one register in one burst: the last stands
      $display("[%0d] ring_burst: ordering of three writes", cycle);
      for (int round = 0; round < 3; round++) begin
        int node;
        bit [15:0] address;
        bit [31:0] mask;
        batch.delete();
        case (round)
          0: begin
            node = pair_hop(5);
            address = reverse_address(5, 40);
            mask = '1;
            values = '{reverse_word(1'b1, 1, 3), reverse_word(1'b0, 2, 5), reverse_word(1'b1, 6, 7)};
          end
          1: begin
            node = TOP_HOP;
            address = credit_address(5, 3);
            mask = '1;
            values = '{32'd7, 32'd21, 32'd42};
          end
          default: begin
            node = pair_hop(6);
            address = table_address(6, 10);
            mask = 32'h81ff_ffff;
            values = '{table_word(1'b1, 1, 11, 2, 1, 9), table_word(1'b1, 2, 12, 2, 2, 8),
                       table_word(1'b1, 3, 13, 2, 3, 7)};
          end
        endcase
        for (int i = 0; i < 3; i++) batch.push_back(ring_write(node, address, values[i]));
        ring_run(batch, 3);
        foreach (batch[i]) expect_status(batch[i], ST_OK);
        batch.delete();
        batch.push_back(ring_read(node, address));
        ring_run(batch);
        expect_read(batch[0], values[2], mask);
      end

      // Identities, unmapped addresses and slots out of range
      $display("[%0d] ring_burst: identities, unmapped addresses and slots out of range", cycle);
      batch.delete();
      for (int node = 0; node < RING_NODES; node++) batch.push_back(ring_read(node, 16'hf000));
      batch.push_back(ring_read(1, 16'h6000));
      batch.push_back(ring_read(2, 16'h0040));
      batch.push_back(ring_write(3, 16'h7123, 32'h1));
      batch.push_back(ring_read(TOP_HOP, 16'h0400));
      batch.push_back(ring_read(TOP_HOP, 16'hf001));
      batch.push_back(ring_write(0, 16'hf000, 32'h0));
      batch.push_back(ring_write(1, counter_address(3, 2), 32'h5));
      batch.push_back(ring_write(2, counter_address(4, FREE_BLOCKS), 32'h0));
      batch.push_back(ring_write(3, slot_address(1, 0), 32'h0));
      batch.push_back(ring_write(TOP_HOP, path_status_address(2, 1), 32'h0));
      batch.push_back(ring_write(TOP_HOP, 16'h0203, 32'h0));
      batch.push_back(ring_write(TOP_HOP, 16'h0300, 32'h1));
      batch.push_back(ring_write(TOP_HOP, 16'hf000, 32'h5258_0000));
      batch.push_back(ring_read(TOP_HOP, credit_address(2, PATH_SLOTS)));
      batch.push_back(ring_write(TOP_HOP, credit_address(6, 29), 32'd5));
      batch.push_back(ring_read(TOP_HOP, path_status_address(3, PATH_SLOTS)));
      batch.push_back(ring_read(pair_hop(2), slot_address(2, PATH_SLOTS)));
      batch.push_back(ring_read(pair_hop(5), slot_address(5, 29)));
      ring_run(batch, 4);
      for (int node = 0; node < RING_NODES; node++)
        expect_read(batch[node], node == TOP_HOP ? TOP_IDENTITY : PAIR_IDENTITY);
      for (int i = RING_NODES; i < batch.size(); i++) expect_status(batch[i], ST_ERROR);
      ring_to_sleeping_sections();
    endtask

    // Run ring accesses with the given sides watched asleep, and check that the side to wake, if any, woke
    task ring_run_asleep(ring_access batch[$], int wakes, string what);
      longint start = cycle;
      bit [ADAPTERS-1:0] sides = '1;
      if (wakes >= 0) sides[wakes] = 1'b0;
      expect_ready_low($sformatf("before %s", what));
      watch_sleep(sides);
      ring_run(batch);
      watch_sleep('0);
      if (wakes >= 0 && ready_rise_cycle[wakes] <= start)
        fail($sformatf("%s: rx_ready of %s never rose, so its side did not wake", what, name_of[wakes]));
      $display("[%0d] ring_burst: %s", cycle, what);
    endtask

    // Ring accesses to sleeping sections: reads return held values and wake nothing, a HopID table access or
    // reverse map write wakes its side, and a credit counter write or a clear of the discarded returns wakes the
    // allocator section alone
    task ring_to_sleeping_sections();
      int a = 2;
      int e = 7;
      int hop = 50;
      int egress_hop = 51;
      int slot = 3;
      ring_access batch[$];
      tb_packet held;
      $display("[%0d] ring_burst: accesses to sleeping sections", cycle);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("before the accesses to sleeping sections");

      // Reads of held registers
      for (int node = 0; node < RING_NODES; node++) batch.push_back(ring_read(node, SECTIONS_ADDRESS));
      batch.push_back(ring_read(pair_hop(a), counter_address(a, FREE_BLOCKS)));
      batch.push_back(ring_read(pair_hop(a), slot_address(a, slot)));
      batch.push_back(ring_read(pair_hop(e), reverse_address(e, egress_hop)));
      batch.push_back(ring_read(TOP_HOP, credit_address(a, slot)));
      batch.push_back(ring_read(TOP_HOP, 16'(16'h0200 + e)));
      batch.push_back(ring_read(TOP_HOP, 16'h0300));
      for (int node = 0; node < RING_NODES; node++) batch.push_back(ring_read(node, SECTIONS_ADDRESS));
      ring_run_asleep(batch, -1, "reads of held registers wake no side");
      for (int node = 0; node < RING_NODES; node++) begin
        expect_read(batch[node], node == TOP_HOP ? 32'h1f : 32'h3);
        expect_read(batch[RING_NODES + 6 + node], node == TOP_HOP ? 32'h1f : 32'h3);
      end
      expect_read(batch[RING_NODES], BLOCKS);
      for (int i = RING_NODES + 1; i < RING_NODES + 6; i++) expect_read(batch[i], 32'h0);

      // Reverse map write
      batch.delete();
      batch.push_back(ring_write(pair_hop(e), reverse_address(e, egress_hop), reverse_word(1'b1, a, slot)));
      ring_run_asleep(batch, e, $sformatf("a reverse map write wakes the side of %s", name_of[e]));
      expect_status(batch[0], ST_OK);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("after a reverse map write");

      // Credit counter write and discarded returns clear
      batch.delete();
      batch.push_back(ring_write(TOP_HOP, credit_address(a, slot), 32'd3));
      batch.push_back(ring_write(TOP_HOP, 16'h0300, 32'h0));
      ring_run_asleep(batch, -1, "a credit counter write and a clear of the discarded returns wake no side");
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("after a credit counter write");

      // HopID table write, then read
      batch.delete();
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b1, e, egress_hop, slot, 0, 1)));
      ring_run_asleep(batch, a, $sformatf("a HopID table write wakes the side of %s", name_of[a]));
      expect_status(batch[0], ST_OK);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("after a HopID table write");
      batch.delete();
      batch.push_back(ring_read(pair_hop(a), table_address(a, hop)));
      ring_run_asleep(batch, a, $sformatf("a HopID table read wakes the side of %s", name_of[a]));
      expect_read(batch[0], table_word(1'b1, e, egress_hop, slot, 0, 1));
      wait_quiet(ALL_ASLEEP_CYCLES + 20);

      // Registers written while asleep read back without a wake
      batch.delete();
      batch.push_back(ring_read(pair_hop(e), reverse_address(e, egress_hop)));
      batch.push_back(ring_read(TOP_HOP, credit_address(a, slot)));
      batch.push_back(ring_read(TOP_HOP, 16'h0300));
      ring_run_asleep(batch, -1, "reads of the written registers wake no side");
      expect_read(batch[0], reverse_word(1'b1, a, slot));
      expect_read(batch[1], 32'd3);
      expect_read(batch[2], 32'h0);
      check_all_asleep("after the reads of the written registers");

      // The path takes exactly the three credits written while the allocator slept
      plan_path(a, hop, e, egress_hop, slot, 0, 1, 4, 3);
      adopt_path(planned.pop_front());
      returns_on[e] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        held = make_packet(a, hop, 256);
        queue_packet(held);
      end
      wait_outstanding(1);
      step(300);
      if (held.delivered || outstanding != 1) fail("a fourth packet left on three credits");
      returns_on[e] = 1'b1;
      drain();
      check_path_credits();
      check_counters({a, e});
    endtask

    // Poll a slot's status until it holds no packets
    task wait_slot_empty(int a, int slot, int owner, int limit = 20000);
      longint start = cycle;
      forever begin
        ring_access batch[$];
        batch.push_back(ring_read(pair_hop(a), slot_address(a, slot)));
        ring_run(batch);
        expect_status(batch[0], ST_OK);
        if (batch[0].rdata[15:8] != 8'(owner))
          fail($sformatf("%s slot %0d owner HopID %0d, expected %0d", name_of[a], slot,
                         batch[0].rdata[15:8], owner));
        if (batch[0].rdata[5:0] == 0) return;
        if (cycle - start > limit) begin
          fail($sformatf("%s slot %0d never emptied", name_of[a], slot));
          return;
        end
      end
    endtask

    // Resynchronize a path's credits: entry off, slot empty, partner returned, both ends reloaded, entry on
    task resynchronize(int a, int hop, int e, int egress_hop, int slot, int count);
      ring_access batch[$];
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b0, e, egress_hop, slot, 0, 1)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      route_valid[a][hop] = 1'b0;
      wait_slot_empty(a, slot, hop);
      drain();
      load_path_credit(a, slot, count);
      rx_credit[a][hop] = rx_credit_init[a][hop];
      batch.delete();
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b1, e, egress_hop, slot, 0, 1)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      route_valid[a][hop] = 1'b1;
      $display("[%0d] path_moves: %s HopID %0d resynchronized with %0d ingress and %0d egress credits", cycle,
               name_of[a], hop, rx_credit[a][hop], count);
    endtask

    task test_path_moves();
      int a = 3;
      int hop = 12;
      int slot = PATH_SLOTS - 1;
      int e1 = 0;
      int e2 = 5;
      int lone_hop = 15;
      int lone_slot = 2;
      int e3 = 6;
      tb_packet p;
      ring_access batch[$];
      plan_path(a, hop, e1, 44, slot, 0, 1, 6, 4);
      plan_path(a, lone_hop, e3, 46, lone_slot, 0, 1, 1, 2);
      configure_paths();

      // A bad header loses one ingress credit
      $display("[%0d] path_moves: bad HEC, then credit resynchronization", cycle);
      for (int i = 0; i < 5; i++) queue_packet(make_packet(a, hop, pick(0, 256)));
      p = make_packet(a, hop, 64);
      p.beats[0][7:0] ^= 8'h81;
      queue_packet(p);
      for (int i = 0; i < 3; i++) queue_packet(make_packet(a, hop, pick(0, 256)));
      drain();
      check_counters({a});
      resynchronize(a, hop, e1, 44, slot, 4);
      for (int i = 0; i < 4; i++) queue_packet(make_packet(a, hop, pick(0, 256)));
      drain();

      // With one ingress credit the bad header stops the path until both ends reload
      $display("[%0d] path_moves: bad HEC on a path with one ingress credit", cycle);
      for (int i = 0; i < 3; i++) queue_packet(make_packet(a, lone_hop, pick(0, 256)));
      p = make_packet(a, lone_hop, 32);
      p.beats[0][7:0] ^= 8'h3c;
      queue_packet(p);
      wait_sent(a);
      step(200);
      check_counters({a});
      resynchronize(a, lone_hop, e3, 46, lone_slot, 2);
      for (int i = 0; i < 4; i++) queue_packet(make_packet(a, lone_hop, pick(0, 256)));
      drain();
      check_path_credits();

      // Hold four packets in the slot behind a partner that keeps its credits
      $display("[%0d] path_moves: refused moves of a slot that holds packets", cycle);
      returns_on[e1] = 1'b0;
      for (int i = 0; i < 8; i++) queue_packet(make_packet(a, hop, 256));
      wait_sent(a);
      step(200);

      // Slots PATH_SLOTS and 29 are out of range, and their low bits name free slots
      batch.delete();
      batch.push_back(ring_read(pair_hop(a), slot_address(a, slot)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b1, e2, 45, slot, 0, 1)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, 13), table_word(1'b1, e2, 45, slot, 0, 1)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, 14), table_word(1'b1, e2, 45, PATH_SLOTS, 0, 1)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b0, e1, 44, slot, 0, 1)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b1, e2, 45, slot, 0, 1)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, 13), table_word(1'b1, e2, 45, slot, 0, 1)));
      batch.push_back(ring_read(pair_hop(a), table_address(a, hop)));
      batch.push_back(ring_read(pair_hop(a), table_address(a, 13)));
      batch.push_back(ring_read(pair_hop(a), table_address(a, 14)));
      batch.push_back(ring_write(pair_hop(a), table_address(a, 14), table_word(1'b1, e2, 45, 29, 0, 1)));
      batch.push_back(ring_read(pair_hop(a), table_address(a, 14)));
      ring_run(batch);
      expect_read(batch[0], {15'b0, 1'b1, 8'(hop), 3'b0, 5'd4}, 32'h0001_ff3f);
      expect_status(batch[1], ST_ERROR);
      expect_status(batch[2], ST_ERROR);
      expect_status(batch[3], ST_ERROR);
      expect_status(batch[4], ST_OK);
      expect_status(batch[5], ST_ERROR);
      expect_status(batch[6], ST_ERROR);
      expect_read(batch[7], table_word(1'b0, e1, 44, slot, 0, 1));
      expect_read(batch[8], 32'h0);
      expect_read(batch[9], 32'h0);
      expect_status(batch[10], ST_ERROR);
      expect_read(batch[11], 32'h0);
      route_valid[a][hop] = 1'b0;

      // The held packets still leave by the old egress and HopID
      returns_on[e1] = 1'b1;
      drain();
      wait_slot_empty(a, slot, hop);

      // Move the path once it is drained
      $display("[%0d] path_moves: move to %s after the drain", cycle, name_of[e2]);
      batch.delete();
      batch.push_back(ring_write(pair_hop(e1), reverse_address(e1, 44), reverse_word(1'b0, a, slot)));
      batch.push_back(ring_write(pair_hop(e2), reverse_address(e2, 45), reverse_word(1'b1, a, slot)));
      batch.push_back(ring_write(TOP_HOP, credit_address(a, slot), 32'd3));
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      batch.delete();
      batch.push_back(ring_write(pair_hop(a), table_address(a, hop), table_word(1'b1, e2, 45, slot, 0, 1)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      paths.delete();
      plan_path(a, hop, e2, 45, slot, 0, 1, 6, 3);
      adopt_path(planned.pop_front());
      for (int i = 0; i < 6; i++) queue_packet(make_packet(a, hop, pick(0, 256)));
      drain();
      check_counters({a, e1});
      check_path_credits();
      paths_to_own_adapter();
      proto_slot_streams();
    endtask

    // Every adapter sends to its own egress, beside a path into that egress from an adapter with nothing else to send
    // Two ingresses stream 256-byte packets into one egress, so the packets wait in the banks, and each packet on
    // the own path sends its end notice with 16 beats still to come while the other ingress waits for the egress.
    task paths_to_own_adapter();
      $display("[%0d] path_moves: every adapter sends to itself, and the adapter four away to it", cycle);
      for (int a = 0; a < ADAPTERS; a++) begin
        plan_path(a, 60, a, 60, 5, 0, 1, 4, 4);
        plan_path(a, 61, (a + 4) % ADAPTERS, 61, 6, 0, 1, 4, 4);
      end
      configure_paths();

      // Own paths of one half and the paths into it from the other half, then the other way round
      for (int half = 0; half < 2; half++) begin
        foreach (paths[i])
          if (paths[i].hop inside {60, 61} && paths[i].egress / 4 == half)
            set_auto(paths[i].ingress, single(paths[i].hop), 256, 256);
        step(400);
        drain();
      end
      check_path_credits();
      check_spine_empty();
    endtask

    // Short-packet streams from dp1 alone, on a slot below 4 and on one above it
    // Six packets are queued behind a blocker, few enough that the top's count of packets still being written
    // decides whether each head is whole. A slot whose end of writes reached the top under another slot's number
    // then runs at the cut-through cadence.
    task proto_slot_streams();
      int a = 5;
      int slots[2] = '{1, 4};
      int egresses[2] = '{2, 0};
      int lengths[3] = '{0, 16, 64};
      int first = paths.size();
      foreach (slots[k]) plan_path(a, 50 + k, egresses[k], 50 + k, slots[k], 0, 1, 8, 32);
      plan_path(a, 52, 3, 52, 7, 0, 1, 1, 4);
      foreach (egresses[k]) set_partner(egresses[k], 100, 1, 2);
      configure_paths();
      foreach (slots[k])
        foreach (lengths[i]) begin
          int n = beats_of(lengths[i]);
          int interval = n > 2 ? n : 2;
          packet_fifo log = new();
          $display("[%0d] path_moves: six %0d-beat packets from %s on slot %0d", cycle, n, name_of[a], slots[k]);
          measure_streams(single(first + k), lengths[i], 6, 0, log, first + 2);
          check_stream($sformatf("%s slot %0d -> %s", name_of[a], slots[k], name_of[egresses[k]]), log, a,
                       egresses[k], n, interval);
        end
      check_path_credits();
    endtask

    task test_random();
      int run = 4000;
      void'($value$plusargs("run=%d", run));

      // Three paths per ingress with random slots, priorities, weights and credits
      for (int a = 0; a < ADAPTERS; a++) begin
        int egresses[$];
        int slots[$];
        for (int e = 0; e < ADAPTERS; e++) if (e != a) egresses.push_back(e);
        for (int s = 0; s < PATH_SLOTS; s++) slots.push_back(s);
        for (int i = egresses.size() - 1; i > 0; i--) begin
          int j = pick(0, i);
          int swap = egresses[i];
          egresses[i] = egresses[j];
          egresses[j] = swap;
        end
        for (int i = slots.size() - 1; i > 0; i--) begin
          int j = pick(0, i);
          int swap = slots[i];
          slots[i] = slots[j];
          slots[j] = swap;
        end
        for (int i = 0; i < 3; i++)
          plan_path(a, 16 + egresses[i], egresses[i], 16 + a, slots[i], pick(0, 3), pick(0, 4), 8, pick(1, 6));
      end
      configure_paths();
      for (int a = 0; a < ADAPTERS; a++) begin
        int hops[$];
        foreach (paths[i]) if (paths[i].ingress == a) hops.push_back(paths[i].hop);
        set_auto(a, hops, 0, 256, 20, 8, 6, 8);
      end

      // Change link partner behaviour every few hundred cycles
      for (int t = 0; t < run; t += 400) begin
        for (int e = 0; e < ADAPTERS; e++) begin
          set_partner(e, pick(50, 100), pick(0, 5), pick(5, 40));
          tx_stop[e] = pick(0, 9) == 0;
        end
        step(400);
        $display("[%0d] random: %0d packets delivered, %0d dropped", cycle, delivered_total, dropped_total);
      end
      for (int e = 0; e < ADAPTERS; e++) tx_stop[e] = 1'b0;
      drain(40000);
      check_path_credits();
      foreach (paths[i])
        if (rx_credit[paths[i].ingress][paths[i].hop] != paths[i].rx_credits)
          fail($sformatf("%s HopID %0d holds %0d ingress credits after the drain, %0d given",
                         name_of[paths[i].ingress], paths[i].hop, rx_credit[paths[i].ingress][paths[i].hop],
                         paths[i].rx_credits));
      check_counters({pick(0, 7), pick(0, 7)});

      // Egress buffers hold and reserve nothing once drained
      begin
        ring_access batch[$];
        for (int e = 0; e < ADAPTERS; e++) batch.push_back(ring_read(TOP_HOP, 16'(16'h0200 + e)));
        ring_run(batch);
        foreach (batch[e]) expect_read(batch[e], 32'h0);
      end
    endtask

    // Paths and traffic used around resets
    function void plan_reset_paths();
      plan_path(0, 18, 3, 18, 1, 0, 1, 6, 4);
      plan_path(3, 19, 0, 19, 2, 0, 1, 6, 4);
      plan_path(5, 20, 6, 20, 3, 0, 1, 6, 4);
      plan_path(6, 21, 1, 21, 4, 0, 1, 6, 4);
    endfunction

    function void queue_unconfigured(int a, int hop);
      tb_packet p = make_packet(a, hop, 16);
      p.uses_credit = 1'b0;
      queue_packet(p);
    endfunction

    function void start_reset_traffic();
      foreach (paths[i]) set_auto(paths[i].ingress, single(paths[i].hop), 0, 256, 20, 6, 4, 0);
    endfunction

    // Start a top register write, then a core reset that its first pass meets at a chosen offset
    task reset_meets_access(int delay, bit with_ring, bit [15:0] address, bit [31:0] value);
      ring_access access = ring_write(TOP_HOP, address, value);
      ring_access batch[$];
      tb_packet p;
      ring_list[TOP_HOP].put(access);
      step(delay);
      request_core_reset(core_reset_minimum());
      if (with_ring) ring_reset_left = 8;

      // Offer a packet from the first cycle that the port may take it
      step(2);
      p = make_packet(2, 40, 16);
      p.uses_credit = 1'b0;
      queue_packet(p);
      while (!access.done) step(4);
      if (access.status != ST_OK && access.status != ST_ERROR)
        fail($sformatf("write across a reset ended with status %0d", access.status));

      // A write that may have finished before the reset can be cleared by it
      batch.push_back(ring_read(TOP_HOP, address));
      batch.push_back(ring_read(pair_hop(0), table_address(0, 18)));
      batch.push_back(ring_read(pair_hop(3), reverse_address(3, 18)));
      batch.push_back(ring_read(TOP_HOP, credit_address(0, 1)));
      ring_run(batch);
      for (int i = 1; i < 4; i++) expect_read(batch[i], 32'h0);
      if (delay < 60 || access.status == ST_ERROR)
        expect_read(batch[0], access.status == ST_OK ? value : 32'h0, 32'h3f);
      else if (batch[0].rdata[5:0] != value[5:0] && batch[0].rdata[5:0] != 6'h0)
        fail($sformatf("register written across a reset reads %h", batch[0].rdata));
      $display("[%0d] resets: reset %0d cycles after a write was issued, which finished with status %0d", cycle, delay,
               access.status);
    endtask

    task test_resets();
      int delays[5] = '{2, 7, 12, 17, 80};
      ring_access batch[$];
      plan_reset_paths();
      configure_paths();

      // Core reset alone in mid-traffic, at varied offsets from a ring access
      for (int k = 0; k < 5; k++) begin
        $display("[%0d] resets: core reset %0d in traffic", cycle, k);
        start_reset_traffic();
        queue_unconfigured(2, 41);
        step(150 + 7 * k);
        reset_meets_access(delays[k], 1'b0, credit_address(7, 5), 32'(10 + k));
        drain();
        if (k == 0) check_counters({0, 2, 3});
        else check_counters(single(2));
        plan_reset_paths();
        configure_paths();
        start_reset_traffic();
        step(200);
        drain();
      end

      // Ring reset alone during ring accesses and traffic
      $display("[%0d] resets: ring reset in traffic and ring accesses", cycle);
      start_reset_traffic();
      for (int node = 0; node < RING_NODES; node++) batch.push_back(ring_read(node, 16'hf000));
      batch.push_back(ring_write(0, reverse_address(7, 60), reverse_word(1'b0, 2, 3)));
      batch.push_back(ring_write(1, reverse_address(5, 61), reverse_word(1'b0, 4, 1)));
      batch.push_back(ring_write(TOP_HOP, credit_address(7, 6), 32'd17));
      batch.push_back(ring_read(0, reverse_address(7, 60)));
      batch.push_back(ring_read(1, reverse_address(5, 61)));
      batch.push_back(ring_read(TOP_HOP, credit_address(7, 6)));
      foreach (batch[i]) ring_list[batch[i].node].put(batch[i]);
      step(60);
      ring_reset_left = 8;
      for (bit finished = 1'b0; !finished;) begin
        step(8);
        finished = 1'b1;
        foreach (batch[i]) if (!batch[i].done) finished = 1'b0;
      end
      for (int node = 0; node < RING_NODES; node++)
        expect_read(batch[node], node == TOP_HOP ? TOP_IDENTITY : PAIR_IDENTITY);
      for (int i = RING_NODES; i < RING_NODES + 3; i++) expect_status(batch[i], ST_OK);
      expect_read(batch[RING_NODES + 3], reverse_word(1'b0, 2, 3));
      expect_read(batch[RING_NODES + 4], reverse_word(1'b0, 4, 1));
      expect_read(batch[RING_NODES + 5], 32'd17, 32'h3f);
      step(100);
      drain();

      // Both resets together
      $display("[%0d] resets: core and ring reset together", cycle);
      start_reset_traffic();
      step(120);
      reset_meets_access(10, 1'b1, credit_address(7, 7), 32'd33);
      drain();
      plan_reset_paths();
      configure_paths();
      start_reset_traffic();
      step(200);
      drain();
      check_counters({0, 2, 3, 5, 6});
      resets_behind_headers();
      resets_while_asleep();
    endtask

    // Core resets while usb3 streams one-beat packets, at six offsets from the start of the stream
    // The adapters keep offering beats for 8 cycles after rst_n falls, so a header sits in usb3's lookup register
    // when the reset reaches it. Afterwards no path of usb3 may hold a packet, the spine must be empty and the path
    // must pass packets with its full credits again.
    task resets_behind_headers();
      $display("[%0d] resets: core resets behind a stream of one-beat headers from %s", cycle, name_of[3]);
      for (int offset = 1; offset <= 6; offset++) begin
        ring_access batch[$];
        plan_path(3, 20, 0, 20, 5, 0, 1, 24, 8);
        configure_paths();
        set_auto(3, single(20), 0, 0);
        step(offset);
        quiet_lag = 8;
        request_core_reset(core_reset_minimum());
        wait_core_ready();
        quiet_lag = 0;
        step(8);
        for (int s = 0; s < PATH_SLOTS; s++) batch.push_back(ring_read(TOP_HOP, path_status_address(3, s)));
        ring_run(batch);
        foreach (batch[s]) expect_read(batch[s], 32'h0);
        check_spine_empty();
        plan_path(3, 20, 0, 20, 5, 0, 1, 24, 8);
        configure_paths();
        for (int i = 0; i < 3; i++) queue_packet(make_packet(3, 20, pick(0, 256)));
        drain();
        check_path_credits();
      end
    endtask

    // Configure one path after a core reset and pass packets on it
    task traffic_after_reset(int count);
      plan_path(0, 18, 3, 18, 1, 0, 1, 6, 4);
      configure_paths();
      for (int i = 0; i < count; i++) queue_packet(make_packet(0, 18, pick(0, 256)));
      drain();
    endtask

    // Core reset alone and ring reset alone while every section sleeps and while a side wakes
    task resets_while_asleep();
      int offsets[$] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2};
      int ring_delays[$] = '{0, 30, 64, 70, 80};
      tb_packet p;

      // Core reset while every section sleeps: every side runs after it and sleeps again
      $display("[%0d] resets: core reset while every section sleeps", cycle);
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("before a core reset");
      request_core_reset(core_reset_minimum());
      wait_core_ready();
      while (cycle < reset_rise_cycle + 8) step(1);
      for (int a = 0; a < ADAPTERS; a++)
        if (rx_ready[a] !== 1'b1) fail($sformatf("%s: rx_ready %b 8 cycles after a core reset", name_of[a], rx_ready[a]));
      while (cycle < reset_rise_cycle + SLEEP_CYCLES) step(1);
      for (int a = 0; a < ADAPTERS; a++)
        if (ready_fall_cycle[a] > reset_rise_cycle)
          fail($sformatf("%s: side slept %0d cycles after a core reset", name_of[a], ready_fall_cycle[a] - reset_rise_cycle));
      while (cycle < reset_rise_cycle + 8 + ALL_ASLEEP_CYCLES) step(1);
      check_all_asleep("after a core reset");
      traffic_after_reset(6);

      // Core reset that meets the wake of a side: rst_n falls from 6 cycles before rx_valid rises to 2 after it
      // The adapters keep driving their links for 8 cycles after rst_n falls.
      foreach (offsets[k]) begin
        longint rise;
        $display("[%0d] resets: rst_n falls %0d cycles after rx_valid rises at a sleeping side", cycle, offsets[k]);
        wait_quiet(ALL_ASLEEP_CYCLES + 20);
        expect_ready_low("before a core reset into a wake");
        quiet_lag = 8;
        p = make_packet(0, 18, 64);
        rise = cycle + 10;
        if (offsets[k] >= -1) wake_watch[0] = 1;
        if (offsets[k] < 0) begin
          while (cycle < rise - 1 + offsets[k]) step(1);
          request_core_reset(core_reset_minimum());
          while (cycle < rise - 1) step(1);
          queue_packet(p);
        end else begin
          while (cycle < rise - 1) step(1);
          queue_packet(p);
          while (cycle < rise - 1 + offsets[k]) step(1);
          request_core_reset(core_reset_minimum());
        end
        wait_core_ready();
        quiet_lag = 0;
        if (p.offer_cycle != rise + 1) fail($sformatf("rx_valid rose before cycle %0d, not %0d", p.offer_cycle, rise + 1));
        traffic_after_reset(4);
      end
      wait_quiet(ALL_ASLEEP_CYCLES + 20);
      check_all_asleep("after the core resets into a wake");

      // Ring reset while every section sleeps
      $display("[%0d] resets: ring reset while every section sleeps", cycle);
      watch_sleep('1);
      ring_reset_left = 8;
      step(2 * 10 * 12);
      watch_sleep('0);
      check_all_asleep("after a ring reset");

      // Ring reset while a side wakes: a packet from a sleeping side at chosen cycles after the ring reset starts
      foreach (ring_delays[k]) begin
        $display("[%0d] resets: packet from a sleeping side %0d cycles after a ring reset starts", cycle, ring_delays[k]);
        wait_quiet(ALL_ASLEEP_CYCLES + 20);
        expect_ready_low("before a ring reset");
        ring_reset_left = 8;
        while (ring_rst_n) step(1);
        step(ring_delays[k]);
        wake_watch[0] = 1;
        p = make_packet(0, 18, 256);
        queue_packet(p);
        wait_delivered(p);
        drain();
      end
      check_path_credits();
      check_counters({0, 3});
    endtask

    // Every slot of every adapter, on ingress HopID 32+s and egress HopID 8a+s
    function int slot_egress(int a, int s, int round);
      return (a + 1 + (s + round) % 7) % ADAPTERS;
    endfunction

    function int slot_hop(int s);
      return 32 + s;
    endfunction

    // Point every slot at its egress for the round by table writes alone
    task route_slots(int round);
      ring_access batch[$];
      paths.delete();
      for (int a = 0; a < ADAPTERS; a++)
        for (int s = 0; s < PATH_SLOTS; s++)
          plan_path(a, slot_hop(s), slot_egress(a, s, round), 8 * a + s, s, 0, 1, 2, 0);
      foreach (planned[i])
        batch.push_back(ring_write(pair_hop(planned[i].ingress), table_address(planned[i].ingress, planned[i].hop),
                                   table_word(1'b1, planned[i].egress, planned[i].egress_hop, planned[i].slot, 0, 1)));
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      foreach (planned[i]) adopt_path(planned[i]);
      planned.delete();
    endtask

    function int_list paths_on(int slots[$]);
      int_list chosen;
      foreach (paths[i]) if (paths[i].slot inside {slots}) chosen.push_back(i);
      return chosen;
    endfunction

    // Load the credit counters of the given paths, and give each link partner room for as many packets
    task load_credits(int chosen[$], int count);
      ring_access batch[$];
      foreach (chosen[i]) begin
        paths[chosen[i]].tx_credits = count;
        partner_capacity[paths[chosen[i]].egress][paths[chosen[i]].egress_hop] = count;
        batch.push_back(ring_write(TOP_HOP, credit_address(paths[chosen[i]].ingress, paths[chosen[i]].slot), 32'(count)));
      end
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
    endtask

    // Link partners keep their credits while software reloads the counters
    function void partners_keep_credits();
      for (int e = 0; e < ADAPTERS; e++) begin
        returns_on[e] = 1'b0;
        returns[e].clear();
        for (int h = 0; h < HOPS; h++) partner_used[e][h] = 0;
      end
    endfunction

    task wait_outstanding(int left, int limit = 20000);
      longint start = cycle;
      while (outstanding > left || sending_any()) begin
        step(4);
        if (cycle - start > limit) begin
          fail($sformatf("%0d packets undelivered after %0d cycles, expected %0d", outstanding, limit, left));
          return;
        end
      end
    endtask

    function bit sending_any();
      for (int a = 0; a < ADAPTERS; a++) if (sending[a] != null || send_queue[a].size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    task wait_all_sent();
      for (int a = 0; a < ADAPTERS; a++) wait_sent(a);
    endtask

    // Slot status and refused table writes of slots that hold packets
    // Each slot's owner tries a new egress, and with intruders an unused HopID tries to take the slot.
    task check_slots_held(int chosen[$], bit busy, int queued, bit intruders);
      ring_access reads[$];
      ring_access writes[$];
      foreach (chosen[i]) begin
        path_t path = paths[chosen[i]];
        reads.push_back(ring_read(pair_hop(path.ingress), slot_address(path.ingress, path.slot)));
        writes.push_back(ring_write(pair_hop(path.ingress), table_address(path.ingress, path.hop),
                                    table_word(1'b1, (path.egress + 1) % ADAPTERS, path.egress_hop, path.slot, 0, 1)));
        if (intruders)
          writes.push_back(ring_write(pair_hop(path.ingress), table_address(path.ingress, path.hop + 16),
                                      table_word(1'b1, path.egress, path.egress_hop, path.slot, 0, 1)));
      end
      ring_run(reads);
      ring_run(writes);
      foreach (chosen[i])
        expect_read(reads[i], {15'b0, 1'b1, 2'b0, 6'(paths[chosen[i]].hop), 2'b0, busy, 5'(queued)}, 32'h0001_3f3f);
      foreach (writes[i]) expect_status(writes[i], ST_ERROR);
    endtask

    // Every adapter's queue memory is free again
    task check_free_blocks();
      ring_access batch[$];
      for (int a = 0; a < ADAPTERS; a++) batch.push_back(ring_read(pair_hop(a), counter_address(a, FREE_BLOCKS)));
      ring_run(batch);
      foreach (batch[a]) expect_read(batch[a], BLOCKS);
    endtask

    function bit [31:0] map_word(int e, int hop);
      return reverse_word(hop % 4 != 3, (e + hop) % ADAPTERS, (hop + 3) % PATH_SLOTS);
    endfunction

    // Read every reverse map entry of up and pcie, as written or as cleared by a core reset
    task check_reverse_maps(bit written);
      ring_access batch[$];
      bit [31:0] expected[$];
      for (int e = 0; e < 2; e++)
        for (int h = 0; h < HOPS; h++) begin
          batch.push_back(ring_read(pair_hop(e), reverse_address(e, h)));
          expected.push_back(written ? map_word(e, h) : 32'h0);
          if (h % 16 == 15) begin
            batch.push_back(ring_read(pair_hop(e), slot_address(e, h / 16)));
            expected.push_back(32'h0);
          end
        end
      ring_run(batch);
      foreach (batch[i]) expect_read(batch[i], expected[i], batch[i].address[13] ? 32'hffff_ffff : 32'h0000_003f);
      $display("[%0d] every_slot: reverse map entries read back %s", cycle, written ? "as written" : "as cleared");
    endtask

    // Path status of every adapter's path on one slot while one to seven packets wait there without credit
    // The first packet of each path has its own beat count, so the head beats read back name the oldest packet.
    task path_status_while_queued(int s);
      int chosen[$] = paths_on(single(s));
      int first_beats[$];
      ring_access batch[$];
      $display("[%0d] every_slot: path status of slot %0d with one to seven packets queued", cycle, s);
      partners_keep_credits();
      load_credits(chosen, 0);
      foreach (chosen[i]) rx_credit[paths[chosen[i]].ingress][paths[chosen[i]].hop] = 7;

      // Queue one packet a path at a time and read the status
      for (int queued = 1; queued <= 7; queued++) begin
        foreach (chosen[i]) begin
          path_t path = paths[chosen[i]];
          int length = queued == 1 ? 16 * (2 * path.ingress + s % 2 + 1) : pick(0, 256);
          if (queued == 1) first_beats.push_back(beats_of(length));
          queue_packet(make_packet(path.ingress, path.hop, length));
        end
        wait_all_sent();
        step(40);
        batch.delete();
        foreach (chosen[i]) batch.push_back(ring_read(TOP_HOP, path_status_address(paths[chosen[i]].ingress, s)));
        ring_run(batch);
        foreach (chosen[i])
          expect_read(batch[i], {18'b0, 3'(paths[chosen[i]].egress), 1'b1, 5'(first_beats[i]), 5'(queued)},
                      32'h0000_3fff);
      end

      // Release the packets, then the head is unknown and the count zero
      load_credits(chosen, 7);
      wait_outstanding(0);
      partners_keep_credits();
      step(20);
      batch.delete();
      foreach (chosen[i]) batch.push_back(ring_read(TOP_HOP, path_status_address(paths[chosen[i]].ingress, s)));
      ring_run(batch);
      foreach (chosen[i]) expect_read(batch[i], {18'b0, 3'(paths[chosen[i]].egress), 11'b0}, 32'h0000_3fff);
      load_credits(chosen, 0);
      foreach (chosen[i]) rx_credit[paths[chosen[i]].ingress][paths[chosen[i]].hop] = paths[chosen[i]].rx_credits;
    endtask

    task test_every_slot();
      int all_slots[$];
      int all_adapters[$];
      int chosen[$];
      ring_access batch[$];
      tb_packet held[$];
      packet_fifo log = new();
      string names;
      for (int s = 0; s < PATH_SLOTS; s++) all_slots.push_back(s);

      // First traffic after power-on
      // The second packet's second beat waits in the write queue while the first packet's header is read from its
      // bank, then goes in together with the beat behind it, before the queue has wrapped once.
      $display("[%0d] every_slot: on each slot 0, an eight-beat packet five cycles behind a one-beat packet", cycle);
      route_slots(0);
      chosen = paths_on(single(0));
      partners_keep_credits();
      load_credits(chosen, 2);
      foreach (chosen[i]) begin
        tb_packet second = make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 112);
        second.gaps[0] = 5;
        queue_packet(make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 0));
        queue_packet(second);
      end
      wait_outstanding(0);
      partners_keep_credits();
      load_credits(chosen, 0);

      // Two 256-byte packets in every slot, then one credit per path: each path sends only the packet it has a
      // credit for, and over the rounds each slot of each adapter reaches every other egress
      for (int round = 0; round < ADAPTERS - 1; round++) begin
        $display("[%0d] every_slot: round %0d, two packets held in each of %0d slots", cycle, round,
                 ADAPTERS * PATH_SLOTS);
        route_slots(round);
        chosen = paths_on(all_slots);
        partners_keep_credits();
        foreach (chosen[i])
          for (int j = 0; j < 2; j++) queue_packet(make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 256));
        wait_all_sent();
        step(40);
        if (round == 0) check_slots_held(chosen, 1'b0, 2, 1'b1);
        load_credits(chosen, 1);
        wait_outstanding(chosen.size());
        step(100);
        partners_keep_credits();
        load_credits(chosen, 1);
        wait_outstanding(0);
        partners_keep_credits();
      end
      drain();

      // Seven ingresses stream into one egress at a time
      $display("[%0d] every_slot: every egress in turn takes 256-byte streams from the other seven", cycle);
      chosen = paths_on(all_slots);
      load_credits(chosen, 12);
      for (int e = 0; e < ADAPTERS; e++) begin
        for (int a = 0; a < ADAPTERS; a++) begin
          int hops[$];
          foreach (paths[i]) if (paths[i].ingress == a && paths[i].egress == e) hops.push_back(paths[i].hop);
          if (hops.size() > 0) set_auto(a, hops, 256, 256);
        end
        step(300);
        for (int a = 0; a < ADAPTERS; a++) auto_on[a] = 1'b0;
        wait_outstanding(0);
      end
      load_credits(chosen, 0);
      partners_keep_credits();
      drain();

      // Second packet at each offset from the first, on every slot
      $display("[%0d] every_slot: a one-beat and a two-beat packet on each slot, the second 1 to 14 cycles after the first",
               cycle);
      for (int s = 0; s < PATH_SLOTS; s++) begin
        chosen = paths_on(single(s));
        load_credits(chosen, 28);
        for (int offset = 1; offset <= 14; offset++) begin
          foreach (chosen[i]) begin
            tb_packet second = make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 16);
            second.gaps[0] = offset - 1;
            queue_packet(make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 0));
            queue_packet(second);
          end
          wait_outstanding(0);
          step(20);
        end
        partners_keep_credits();
      end
      drain();
      check_free_blocks();

      // Twenty-five 256-byte packets, all that an adapter's memory holds, on one path while its egress has no credit;
      // on slot 0 a twenty-sixth finds no room
      $display("[%0d] every_slot: twenty-five packets queued on each slot in turn, and a twenty-sixth on slot 0", cycle);
      for (int s = 0; s < PATH_SLOTS; s++) begin
        int count = s == 0 ? 26 : 25;
        chosen = paths_on(single(s));
        foreach (paths[i]) rx_credit[paths[i].ingress][paths[i].hop] = paths[i].slot == s ? count : 0;
        for (int a = 0; a < ADAPTERS; a++) begin
          room_model[a] = 1'b1;
          blocks_free[a] = BLOCKS;
        end
        foreach (chosen[i])
          for (int j = 0; j < count; j++) queue_packet(make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 256));
        wait_all_sent();
        for (int a = 0; a < ADAPTERS; a++) room_model[a] = 1'b0;
        step(40);
        batch.delete();
        foreach (chosen[i]) begin
          path_t path = paths[chosen[i]];
          batch.push_back(ring_read(pair_hop(path.ingress), slot_address(path.ingress, s)));
          batch.push_back(ring_read(TOP_HOP, path_status_address(path.ingress, s)));
        end
        ring_run(batch);
        foreach (chosen[i]) begin
          path_t path = paths[chosen[i]];
          expect_read(batch[2 * i], {15'b0, 1'b1, 2'b0, 6'(path.hop), 2'b0, 1'b0, 5'd25}, 32'h0001_3f3f);
          expect_read(batch[2 * i + 1], {18'b0, 3'(path.egress), 1'b1, 5'd17, 5'd25}, 32'h0000_3fff);
        end
        load_credits(chosen, 25);
        wait_outstanding(0);
        partners_keep_credits();
        foreach (paths[i]) rx_credit[paths[i].ingress][paths[i].hop] = paths[i].rx_credits;
      end
      drain();

      // Read the count mirror, head known and head beats with packets held
      // Every slot, since each path's status is read through a port of its own
      for (int s = 0; s < PATH_SLOTS; s++) path_status_while_queued(s);
      drain();

      // Each drop counter of each side cleared by a write of zero
      $display("[%0d] every_slot: drop counters of every adapter read, cleared and read again", cycle);
      for (int a = 0; a < ADAPTERS; a++) all_adapters.push_back(a);
      check_counters(all_adapters);
      batch.delete();
      for (int a = 0; a < ADAPTERS; a++)
        for (int k = 0; k < FREE_BLOCKS; k++) begin
          batch.push_back(ring_write(pair_hop(a), counter_address(a, k), 32'h0));
          expected_counter[a][k] = 0;
        end
      ring_run(batch, 4);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      check_counters(all_adapters);

      // A packet paused inside by its sender is being read, and its slot refuses a new entry
      $display("[%0d] every_slot: slot status while each slot's packet waits for its sender", cycle);
      for (int s = 0; s < PATH_SLOTS; s++) begin
        chosen = paths_on(single(s));
        load_credits(chosen, 1);
        held.delete();
        foreach (chosen[i]) begin
          tb_packet p = make_packet(paths[chosen[i]].ingress, paths[chosen[i]].hop, 256);
          p.gaps[4] = 2000;
          held.push_back(p);
          queue_packet(p);
        end
        step(60);
        check_slots_held(chosen, 1'b1, 0, 1'b0);
        foreach (held[i])
          if (held[i].delivered) fail($sformatf("%s slot %0d: packet out before its slot status was read",
                                               name_of[held[i].ingress], s));
        wait_outstanding(0);
        partners_keep_credits();
      end
      drain();

      // Five-beat streams into pcie from every slot of up and of usb3, six packets queued on each slot
      // Each slot's fifth packet is listed by a head message, and with the paths released together behind a blocker
      // the grants into pcie alternate between the two ingresses, so each such packet is followed at once by a
      // packet from the other side.
      names = $sformatf("every slot of %s and %s -> %s", name_of[0], name_of[3], name_of[1]);
      $display("[%0d] every_slot: 5-beat packets from %s, six queued on each slot", cycle, names);
      paths.delete();
      for (int s = 0; s < PATH_SLOTS; s++) begin
        plan_path(0, slot_hop(s), 1, s, s, 0, 1, 6, 8);
        plan_path(3, slot_hop(s), 1, 24 + s, s, 0, 1, 6, 8);
      end
      plan_path(2, slot_hop(0), 1, 16, 0);
      configure_paths();
      set_partner(1, 100, 1, 4);
      chosen.delete();
      for (int i = 0; i < 2 * PATH_SLOTS; i++) chosen.push_back(i);
      measure_streams(chosen, 64, 6, 0, log, 2 * PATH_SLOTS);
      check_stream(names, log, -1, 1, 5, 5);
      partners_keep_credits();

      // Every reverse map entry of one partition written, then read back among slot status reads
      $display("[%0d] every_slot: every reverse map entry of %s and %s written and read back", cycle, name_of[0],
               name_of[1]);
      batch.delete();
      for (int e = 0; e < 2; e++)
        for (int h = 0; h < HOPS; h++)
          batch.push_back(ring_write(pair_hop(e), reverse_address(e, h), map_word(e, h)));
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      check_reverse_maps(1'b1);

      // Frames to every node while the core is in reset return BUSY and start nothing
      $display("[%0d] every_slot: ring reads of every node during a core reset", cycle);
      request_core_reset(8 * core_reset_minimum());
      step(80);
      batch.delete();
      for (int node = 0; node < RING_NODES; node++) batch.push_back(ring_read(node, 16'hf000));
      ring_run(batch);
      for (int node = 0; node < RING_NODES; node++)
        expect_read(batch[node], node == TOP_HOP ? TOP_IDENTITY : PAIR_IDENTITY);
      wait_core_ready();
      $display("[%0d] every_slot: core reset ended", cycle);
      check_reverse_maps(1'b0);
    endtask

    // Cycles in which each kind of wake FIFO held an entry, over all its instances
    // Wait for accesses already listed
    task wait_accesses(ring_access batch[$], int limit = 20000);
      longint start = cycle;
      bit finished = 1'b0;
      while (!finished) begin
        step(1);
        finished = 1'b1;
        foreach (batch[i]) if (!batch[i].done) finished = 1'b0;
        if (!finished && cycle - start > limit) begin
          fail($sformatf("ring accesses unfinished after %0d cycles", limit));
          for (int n = 0; n < RING_NODES; n++) ring_list[n].clear();
          return;
        end
      end
    endtask

    // Find clock edge times in ns
    function real ring_fall_ns(longint n);
      return 3.1 + 10.0 * real'(n);
    endfunction

    function real hop_arrival_ns(longint drive_step, int hop);
      return ring_fall_ns(drive_step) + 5.0 + 10.0 * real'(hop);
    endfunction

    // Drop rst_n at a given time
    longint reset_fall_cycle = 0;

    task core_reset_at(real when_ns, int length);
      longint fall = longint'($ceil(when_ns / period_ns));
      if (fall <= cycle) fail($sformatf("core reset wanted at %0.1f ns, which has passed", when_ns));
      while (cycle < fall - 1) step(1);
      request_core_reset(length);
      reset_fall_cycle = cycle + 1;
      step(1);
    endtask

    // Check that a write answered OK after the reset took effect
    function void expect_write_kept(ring_access write, ring_access read, longint settled);
      if (write.status == ST_ERROR) return;
      expect_status(write, ST_OK);
      if (write.status == ST_OK && write.done_cycle > settled)
        expect_read(read, write.wdata);
    endfunction

    // Power up with rst_n rising the given cycles after ring_rst_n and two writes sent to hop 0 at once
    // The output is 1 when the first write needed a third frame, so its first frame met the core in reset.
    task powerup_writes(int delay, output bit refused);
      ring_access first = ring_write(0, reverse_address(6, 40), 32'h8000_0402);
      ring_access second = ring_write(0, reverse_address(7, 40), 32'h8000_0305);
      ring_access reads[$];
      longint ring_rise;
      request_core_reset(1000000);
      ring_reset_left = 10;
      ring_window = 2;
      ring_list[0].put(first);
      ring_list[0].put(second);
      while (ring_rst_n) step(1);
      while (!ring_rst_n) step(1);
      ring_rise = ring_cycle;
      core_reset_left = delay;
      wait_accesses({first, second});

      // Read both entries back
      reads.push_back(ring_read(0, first.address));
      reads.push_back(ring_read(0, second.address));
      ring_run(reads);
      expect_write_kept(first, reads[0], 0);
      expect_write_kept(second, reads[1], 0);
      refused = first.frames > 2;
      $display("[%0d] ring_resets: rst_n %0.1f ns after ring_rst_n, writes %0d and %0d frames, status %0d and %0d, %s",
               cycle, real'(reset_rise_cycle) * period_ns - ring_fall_ns(ring_rise), first.frames, second.frames,
               first.status, second.status, $sformatf("read %h and %h", reads[0].rdata, reads[1].rdata));
    endtask

    // Reset the core behind a collected read, in a pass of a read, a write, a read and a write
    // The offset counts from the arrival of the read's collecting frame at its node.
    task reset_behind_read(int offset_ns, output bit hit);
      int hop = 3;
      ring_access accesses[$];
      ring_access reads[$];
      real arrival;
      bit found = 1'b0;
      longint settled;
      accesses.push_back(ring_read(hop, 16'hf000));
      accesses.push_back(ring_write(hop, reverse_address(0, 41), reverse_word(1'b1, 5, 1)));
      accesses.push_back(ring_read(hop, 16'hf000));
      accesses.push_back(ring_write(hop, reverse_address(0, 42), reverse_word(1'b1, 6, 2)));
      ring_window = 4;
      foreach (accesses[i]) ring_list[hop].put(accesses[i]);

      // Find the read's collecting frame
      while (!found) begin
        step(1);
        foreach (flight[i]) if (flight[i] == accesses[0] && flight_retry[i]) found = 1'b1;
      end
      arrival = hop_arrival_ns(ring_cycle, hop);
      core_reset_at(arrival + real'(offset_ns), core_reset_minimum());
      wait_accesses(accesses);
      settled = reset_rise_cycle + 40;

      // Check answers and read-back
      reads.push_back(ring_read(hop, accesses[1].address));
      reads.push_back(ring_read(hop, accesses[3].address));
      ring_run(reads);
      for (int i = 0; i < 4; i += 2)
        if (accesses[i].status != ST_ERROR) expect_read(accesses[i], PAIR_IDENTITY);
      expect_write_kept(accesses[1], reads[0], settled);
      expect_write_kept(accesses[3], reads[1], settled);
      hit = accesses[0].status == ST_OK && (accesses[1].status == ST_ERROR || accesses[1].frames > 3);
      $display("[%0d] ring_resets: core reset %0d ns from the collecting read, frames %0d %0d %0d %0d, %s", cycle,
               offset_ns, accesses[0].frames, accesses[1].frames, accesses[2].frames, accesses[3].frames,
               $sformatf("status %0d %0d %0d %0d", accesses[0].status, accesses[1].status, accesses[2].status,
                         accesses[3].status));
      wait_core_ready();
    endtask

    // Stream one-beat packets from dn3 on an unsupported HopID
    bit stream_on = 1'b0;

    task step_streaming(int n);
      repeat (n) begin
        while (stream_on && send_queue[6].size() < 4) begin
          tb_packet p = make_packet(6, HOPS, 0);
          queue_packet(p);
        end
        step(1);
      end
    endtask

    // Cut off a starved table read by a ring reset, then access the node again
    task ring_reset_cuts_read(bit write_next);
      ring_access starved = ring_read(0, table_address(6, 5));
      ring_access next;
      ring_access reads[$];
      longint start;
      string what = "an identity read";
      if (write_next) begin
        next = ring_write(0, reverse_address(6, 43), reverse_word(1'b1, 2, 4));
        what = "a reverse map write";
      end else begin
        next = ring_read(0, 16'hf000);
      end
      $display("[%0d] ring_resets: table read starved by dn3's lookups, a ring reset, then %s", cycle, what);
      stream_on = 1'b1;
      step_streaming(20);

      // Start the table read under lookups
      ring_window = 1;
      ring_list[0].put(starved);
      start = cycle;
      while (starved.frames < 2 && cycle - start < 4000) step_streaming(1);
      if (starved.frames < 2 || starved.done)
        fail($sformatf("table read under lookups: %0d frames, status %0d, expected two BUSY answers",
                       starved.frames, starved.status));

      // Give it up across a ring reset
      ring_reset_left = 8;
      while (ring_rst_n) step_streaming(1);
      ring_list[0].clear();
      ring_list[0].put(next);
      while (next.frames < 1 && cycle - start < 8000) step_streaming(1);
      stream_on = 1'b0;
      send_queue[6].clear();
      wait_accesses({next});

      // Check the new access's own answer
      if (write_next) begin
        reads.push_back(ring_read(0, next.address));
        ring_run(reads);
        expect_write_kept(next, reads[0], 0);
      end else begin
        expect_read(next, PAIR_IDENTITY);
      end
      $display("[%0d] ring_resets: starved read gave up after %0d frames, next access status %0d with %h", cycle,
               starved.frames, next.status, next.rdata);
    endtask

    function string access_kind(bit write);
      if (write) return "read-only write";
      return "identity read";
    endfunction

    // Collect a finished access the given cycles after rst_n falls
    task retry_at_reset(bit write, int delay, output int outcome);
      int hop = 1;
      int settle = 5;
      ring_access access = write ? ring_write(hop, 16'hf000, 32'h0) : ring_read(hop, 16'hf000);
      real arrival;
      ring_window = 1;
      ring_list[hop].put(access);
      while (!access.sent) step(1);
      ring_settle = 1000000;
      while (access.frames < 1) step(1);
      step(40);

      // Time the retry and the reset
      ring_settle = settle;
      arrival = hop_arrival_ns(ring_cycle + settle + 1, hop);
      core_reset_at(arrival - real'(delay) * period_ns, core_reset_minimum());
      wait_accesses({access});
      if (write) expect_status(access, ST_ERROR);
      else if (access.status != ST_ERROR) expect_read(access, PAIR_IDENTITY);
      outcome = access.frames > 2 ? 2 : access.status == ST_OK ? 0 : 1;
      $display("[%0d] ring_resets: %s retry %0.1f clk cycles after rst_n fell: %0d frames, status %0d, data %h", cycle,
               access_kind(write), (arrival - real'(reset_fall_cycle) * period_ns) / period_ns,
               access.frames, access.status, access.rdata);
      wait_core_ready();
      step(20);
    endtask

    // Cut off a starved table read by a core reset, then retry it during the reset and after it
    // The adapters go on driving for 12 cycles into the reset, so that lookups hold the read off until the reset has
    // reached the core and the read cannot have finished before it.
    task pending_at_reset();
      int hop = 0;
      int settle = 8;
      real wanted = 55.0;
      ring_access access = ring_read(hop, table_address(6, 5));
      real arrival;
      real fall_ns;
      real rise_ns;
      longint fall;
      longint start;
      $display("[%0d] ring_resets: table read pending under dn3's lookups when the core enters reset", cycle);
      stream_on = 1'b1;
      step_streaming(20);

      // Start the read and hold its retry
      ring_window = 1;
      ring_list[hop].put(access);
      start = cycle;
      while (!access.sent && cycle - start < 2000) step_streaming(1);
      ring_settle = 1000000;
      while (access.frames < 1 && cycle - start < 2000) step_streaming(1);
      if (access.frames != 1 || access.done)
        fail($sformatf("table read under lookups: %0d frames, status %0d, expected BUSY on its first frame",
                       access.frames, access.status));
      step_streaming(40);

      // Drop rst_n so that the retry reaches the node inside the reset, after the first window
      ring_settle = settle;
      arrival = hop_arrival_ns(ring_cycle + settle + 1, hop);
      fall = longint'($ceil((arrival - wanted) / period_ns));
      while (cycle < fall - 1) step_streaming(1);
      quiet_lag = 12;
      request_core_reset(core_reset_minimum());
      reset_fall_cycle = cycle + 1;
      step_streaming(quiet_lag - 1);
      stream_on = 1'b0;
      send_queue[6].clear();

      // Hold the next retry until the node sees its core up
      start = cycle;
      while (flight.size() == 0 && cycle - start < 2000) step(1);
      ring_settle = 1000000;
      while (access.frames < 2 && cycle - start < 2000) step(1);
      wait_core_ready();
      quiet_lag = 0;
      fall_ns = real'(reset_fall_cycle) * period_ns;
      rise_ns = real'(reset_rise_cycle) * period_ns;
      if (access.done)
        fail($sformatf("retry of a read pending at a core reset, %0.1f ns after rst_n fell, answered %0d, expected BUSY",
                       arrival - fall_ns, access.status));
      if (arrival - fall_ns < 45.0 || arrival > rise_ns)
        fail($sformatf("retry timing missed: %0.1f ns after rst_n fell, which rose after %0.1f ns",
                       arrival - fall_ns, rise_ns - fall_ns));
      step(100);

      // Collect the read well after the reset
      ring_settle = 0;
      wait_accesses({access});
      expect_status(access, ST_ERROR);
      if (access.rdata !== 32'h0)
        fail($sformatf("read cut off by a core reset answered ERROR with data %h, expected 0", access.rdata));
      if (access.frames != 3)
        fail($sformatf("read cut off by a core reset took %0d frames, expected 3", access.frames));
      $display("[%0d] ring_resets: retry %0.1f ns after rst_n fell, %0.1f ns before it rose: %0d frames, status %0d",
               cycle, arrival - fall_ns, rise_ns - arrival, access.frames, access.status);
      step(20);
    endtask

    // Send a read of dn3's unmapped credit counter, a clear of it and a second read, the first frame the given ns
    // after rst_n rises
    // A stray return 62 ns after the first frame, between the read's and the clear's first frames and before any
    // retry, shows where each access ran. A refused read must count it, and a read started at once must not.
    localparam real STRAY_NS = 62.0;

    task frames_after_reset(int offset_ns, output int outcome);
      int hop = 0;
      int settle = 16;
      int stray_hop = 50;
      ring_access first = ring_read(hop, counter_address(6, UNMAPPED_CREDIT));
      ring_access clear = ring_write(hop, counter_address(6, UNMAPPED_CREDIT), 32'h0);
      ring_access last = ring_read(hop, counter_address(6, UNMAPPED_CREDIT));
      int length = core_reset_minimum();
      real arrival;
      real seen;
      // Bound the second window: the core cannot be up before the reset synchronizer's two clk edges, and the
      // node's two-flop synchronizer adds at least one ring_clk cycle. The core is up within 7 clk cycles, and the
      // node sees it within 3 ring_clk cycles more, plus one for the edge that takes the header.
      real must_refuse = 2.0 * period_ns + 10.0;
      real must_take = 7.0 * period_ns + 40.0;
      bit refused;
      ring_window = 2;
      ring_settle = settle;
      ring_list[hop].put(first);
      ring_list[hop].put(clear);
      ring_list[hop].put(last);
      arrival = hop_arrival_ns(ring_cycle + settle + 1, hop);
      core_reset_at(arrival - real'(offset_ns) - real'(length) * period_ns, length);

      // Return a credit for an unmapped HopID
      while (real'(cycle) * period_ns < arrival + STRAY_NS) step(1);
      stray_return(6, stray_hop);
      wait_accesses({first, clear, last});

      // Check the answers against the time of the first frame
      seen = arrival - real'(reset_rise_cycle) * period_ns;
      refused = first.frames > 2;
      expect_read(first, refused ? 32'h1 : 32'h0);
      expect_status(clear, ST_OK);
      expect_read(last, 32'h0);
      if (seen <= must_refuse && !refused)
        fail($sformatf("frame %0.1f ns after rst_n rose started an access", seen));
      if (seen >= must_take && refused)
        fail($sformatf("frame %0.1f ns after rst_n rose was refused", seen));
      outcome = refused ? (seen > 0.0 ? 1 : 0) : 2;
      $display("[%0d] ring_resets: frames %0.1f ns after rst_n rose: read %0d frames with %0d, clear %0d, read %0d",
               cycle, seen, first.frames, first.rdata, clear.frames, last.frames);
      step(20);
    endtask

    // Each sweep stops at its first failure, so that every case runs within the bench's error limit.
    task test_ring_resets();
      int refused = 0;
      int taken = 0;
      int hits = 0;
      int sweep_errors;
      bit flag;
      int outcome;
      int outcomes[3];

      // Sweep the end of the core reset over the two writes
      $display("[%0d] ring_resets: power-up with two writes to hop 0 at the first ring slot", cycle);
      sweep_errors = errors;
      for (int delay = 0; delay <= 72 && errors == sweep_errors; delay += 4) begin
        powerup_writes(delay, flag);
        if (flag) refused++;
        else taken++;
      end
      $display("[%0d] ring_resets: first write refused at %0d delays and taken at %0d", cycle, refused, taken);
      if (errors == sweep_errors && (refused == 0 || taken == 0))
        fail("the power-up sweep never crossed the end of the core reset");

      // Sweep a core reset behind a collected read
      $display("[%0d] ring_resets: core reset behind a collected read, in a pass of four accesses", cycle);
      sweep_errors = errors;
      for (int offset = -30; offset <= 20 && errors == sweep_errors; offset += 4) begin
        reset_behind_read(offset, flag);
        if (flag) hits++;
      end
      $display("[%0d] ring_resets: the reset met the write behind the read at %0d offsets", cycle, hits);
      if (errors == sweep_errors && hits == 0) fail("the core reset never met the write behind the collected read");

      // Reset the ring under a starved table read
      ring_reset_cuts_read(1'b0);
      ring_reset_cuts_read(1'b1);
      check_counters(single(6));

      // Sweep retries over the start of a core reset
      for (int w = 0; w < 2; w++) begin
        for (int k = 0; k < 3; k++) outcomes[k] = 0;
        sweep_errors = errors;
        $display("[%0d] ring_resets: retries of a finished %s from 0 to 30 cycles after rst_n falls", cycle,
                 access_kind(w[0]));
        for (int delay = 0; delay <= 30 && errors == sweep_errors; delay++) begin
          retry_at_reset(w[0], delay, outcome);
          outcomes[outcome]++;
        end
        $display("[%0d] ring_resets: %0d OK and %0d ERROR at the first retry, %0d BUSY then final", cycle,
                 outcomes[0], outcomes[1], outcomes[2]);
        if (errors == sweep_errors && (outcomes[w] == 0 || outcomes[2] == 0))
          fail("the retry sweep never crossed the start of the core reset");
      end

      // Reset the core under a pending access
      pending_at_reset();

      // Sweep the first frames over the end of a core reset
      for (int k = 0; k < 3; k++) outcomes[k] = 0;
      sweep_errors = errors;
      $display("[%0d] ring_resets: a read, a clear and a read from 10 ns before to 56 ns after rst_n rises", cycle);
      for (int offset = -10; offset <= 56 && errors == sweep_errors; offset += 6) begin
        frames_after_reset(offset, outcome);
        outcomes[outcome]++;
      end
      $display("[%0d] ring_resets: refused %0d times in the reset and %0d times after rst_n rose, taken %0d times",
               cycle, outcomes[0], outcomes[1], outcomes[2]);
      if (errors == sweep_errors && (outcomes[1] == 0 || outcomes[2] == 0))
        fail("the frame sweep never crossed the second window");
    endtask

    // Reset the core and the link partners
    // Wait until every node sees its core up, because a frame refused for reset would stand for a lost write here.
    task fresh_core();
      request_core_reset(core_reset_minimum());
      for (int a = 0; a < ADAPTERS; a++) begin
        set_partner(a, 100, 1, 4);
        tx_stop[a] = 1'b0;
      end
      wait_core_ready();
      step(100);
    endtask

    // Table rewrite racing header lookups
    // Each round moves dn3 HopID 5 between dn1 (egress HopID 26) and dp2 (egress HopID 25) on slot 2.
    localparam int RACE_INGRESS = 6;
    localparam int RACE_HOP = 5;
    localparam int RACE_SLOT = 2;
    int race_egress [2] = '{2, 7};
    int race_egress_hop [2] = '{26, 25};
    tb_packet racing [$];
    bit race_moved [$];
    int race_from = 0;
    bit race_watch = 1'b0;

    // Move a racing packet to the new version when it leaves with it
    // A mixed egress and HopID is left to the bench, which fails it as unexpected.
    task watch_versions();
      while (race_watch) begin
        @(tick);
        foreach (race_egress[v]) begin
          int e = race_egress[v];
          logic [BEAT_W-1:0] data = seen_data[e];
          bit moved = 1'b0;
          if (v != race_from && seen_valid[e] === 1'b1 && tx_ready[e] === 1'b1 && receiving[e] == null && !tx_junk[e] &&
              int'(data[31:21]) == race_egress_hop[v])
            foreach (racing[i])
              if (!moved && !race_moved[i] && !racing[i].delivered && racing[i].length == int'(data[20:12]) &&
                  racing[i].egress == race_egress[race_from]) begin
                move_packet(racing[i], e, race_egress_hop[v]);
                race_moved[i] = 1'b1;
                moved = 1'b1;
              end
        end
      end
    endtask

    function void move_packet(tb_packet p, int e, int egress_hop);
      packet_fifo old_queue = expect_queue[p.egress][p.egress_hop];
      packet_fifo new_queue = expect_queue[e][egress_hop];
      tb_packet kept[$];
      foreach (old_queue.items[k]) if (old_queue.items[k] != p) kept.push_back(old_queue.items[k]);
      old_queue.items = kept;
      p.egress = e;
      p.egress_hop = egress_hop;
      p.expected[0] = header_beat(11'(egress_hop), 9'(p.length));
      new_queue.items.push_front(p);
    endfunction

    // Rewrite the entry with the first header offset from the ring request
    task race_round(int offset, output int outcome);
      int target = 1 - race_from;
      int settle = 4;
      ring_access write = ring_write(0, table_address(RACE_INGRESS, RACE_HOP),
                                     table_word(1'b1, race_egress[target], race_egress_hop[target], RACE_SLOT, 0, 1));
      real request_ns;
      longint offer;
      longint start;
      tb_packet late;
      racing.delete();
      race_moved.delete();
      for (int i = 0; i < 2; i++) begin
        tb_packet p = make_packet(RACE_INGRESS, RACE_HOP, 1 + i);
        if (i > 0) p.gaps[0] = 1;
        racing.push_back(p);
        race_moved.push_back(1'b0);
      end

      // Time the write and the packets
      ring_window = 1;
      ring_settle = settle;
      ring_list[0].put(write);
      request_ns = ring_fall_ns(ring_cycle + settle + 5) + 5.0;
      offer = longint'(request_ns / period_ns) + offset - 2;
      while (cycle < offer) step(1);
      foreach (racing[i]) queue_packet(racing[i]);
      wait_accesses({write});
      foreach (racing[i]) wait_delivered(racing[i]);

      // Check the versions against the answer
      if (write.status == ST_OK) begin
        route_egress[RACE_INGRESS][RACE_HOP] = race_egress[target];
        route_egress_hop[RACE_INGRESS][RACE_HOP] = race_egress_hop[target];
        if (race_moved[0] && !race_moved[1])
          fail($sformatf("race at %0d: the first packet left with the new entry and the second with the old", offset));
      end else begin
        expect_status(write, ST_ERROR);
        foreach (race_moved[i])
          if (race_moved[i]) fail($sformatf("race at %0d: packet %0d left with a refused entry", offset, i));
      end
      outcome = write.status != ST_OK ? 3 : race_moved[0] ? 2 : race_moved[1] ? 1 : 0;
      $display("[%0d] table_race: first header %0d cycles after the request, write status %0d, packets at %s and %s",
               cycle, int'(real'(racing[0].rx_cycle) - request_ns / period_ns), write.status,
               name_of[racing[0].egress], name_of[racing[1].egress]);
      if (write.status == ST_OK) race_from = target;

      // Send one packet after the answer
      late = make_packet(RACE_INGRESS, RACE_HOP, 3);
      queue_packet(late);
      wait_delivered(late);
      start = cycle;
      while ((credit_owed[RACE_INGRESS][RACE_HOP] > 0 || outstanding_from(RACE_INGRESS) > 0) && cycle - start < 2000)
        step(1);
      if (credit_owed[RACE_INGRESS][RACE_HOP] > 0 || outstanding_from(RACE_INGRESS) > 0)
        fail($sformatf("race at %0d: dn3 HopID 5 not drained", offset));
      step(40);
    endtask

    task test_table_race();
      int counts[4] = '{0, 0, 0, 0};
      int outcome;
      int sweep_errors;
      ring_access batch[$];
      string names[4] = '{"both old", "split", "both new", "refused"};
      fresh_core();

      // Set up both reverse maps and a stream into dp2
      plan_path(RACE_INGRESS, RACE_HOP, race_egress[0], race_egress_hop[0], RACE_SLOT, 0, 1, 8, 60);
      plan_path(0, 30, race_egress[1], 30, 0, 0, 1, 8, 8);
      configure_paths();
      batch.push_back(ring_write(pair_hop(race_egress[1]), reverse_address(race_egress[1], race_egress_hop[1]),
                                 reverse_word(1'b1, RACE_INGRESS, RACE_SLOT)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      partner_capacity[race_egress[1]][race_egress_hop[1]] = 60;
      race_from = 0;
      set_auto(0, single(30), 256, 256);
      step(200);

      // Sweep the headers over the write
      $display("[%0d] table_race: dn3 HopID 5 rewritten between dn1 and dp2 while two headers pass", cycle);
      race_watch = 1'b1;
      fork
        watch_versions();
      join_none
      sweep_errors = errors;
      for (int offset = -6; offset <= 24 && errors == sweep_errors; offset++) begin
        race_round(offset, outcome);
        counts[outcome]++;
      end
      race_watch = 1'b0;
      $display("[%0d] table_race: %0d %s, %0d %s, %0d %s, %0d %s", cycle, counts[0], names[0], counts[1], names[1],
               counts[2], names[2], counts[3], names[3]);
      if (errors == sweep_errors && (counts[0] + counts[3] == 0 || counts[2] == 0))
        fail("the sweep never crossed the table write");

      // Read the entry back
      drain();
      batch.delete();
      batch.push_back(ring_read(0, table_address(RACE_INGRESS, RACE_HOP)));
      ring_run(batch);
      expect_read(batch[0], table_word(1'b1, race_egress[race_from], race_egress_hop[race_from], RACE_SLOT, 0, 1));
    endtask

    // Table writes at the register block's shortest spacing, raced by headers of another entry
    // Each round disables dn3 HopID 40 on slot 5 (first write) and then writes HopID 41 onto slot 5 (second write).
    // The slot's credit counter stays 0, so every packet that enters the slot waits there until the round ends.
    localparam int SPACING_INGRESS = 6;
    localparam int SPACING_SLOT = 5;
    localparam int SPACING_OLD_HOP = 40;
    localparam int SPACING_NEW_HOP = 41;
    localparam int SPACING_OLD_EGRESS = 2;
    localparam int SPACING_NEW_EGRESS = 7;
    localparam int SPACING_OLD_EGRESS_HOP = 50;
    localparam int SPACING_NEW_EGRESS_HOP = 51;
    localparam int SPACING_PROBE_CREDITS = 6;
    localparam int SPACING_RELEASE = 8;
    localparam int SPACING_ARGUED = 6;
    localparam int OVER_LENGTH_PROBE = 300;
    tb_packet old_probes [$];
    tb_packet new_probes [$];
    bit probe_train = 1'b0;
    int probe_first_gap = 0;
    bit spacing_watch = 1'b0;

    function bit [31:0] old_entry(bit valid);
      return table_word(valid, SPACING_OLD_EGRESS, SPACING_OLD_EGRESS_HOP, SPACING_SLOT, 0, 1);
    endfunction

    function bit [31:0] new_entry(bit valid);
      return table_word(valid, SPACING_NEW_EGRESS, SPACING_NEW_EGRESS_HOP, SPACING_SLOT, 0, 1);
    endfunction

    // Step with dn3's unsupported headers while the stream is on, and after it with 2-beat packets of HopID 41
    // The packets of HopID 41 give a lookup every second cycle, and their lengths of 1 to 16 tell them apart when
    // they leave.
    task step_probing(int n);
      repeat (n) begin
        if (probe_train && send_queue[SPACING_INGRESS].size() < 2) begin
          tb_packet p = make_packet(SPACING_INGRESS, SPACING_NEW_HOP, 1 + new_probes.size() % 16);
          p.fate_open = 1'b1;
          if (new_probes.size() == 0) p.gaps[0] = probe_first_gap;
          new_probes.push_back(p);
          queue_packet(p);
        end
        step_streaming(1);
      end
    endtask

    // Settle a packet of open fate
    function void settle_drop(tb_packet p, int cause);
      p.fate_open = 1'b0;
      p.cause = cause;
      expected_counter[p.ingress][cause]++;
      dropped_total++;
    endfunction

    function void settle_delivered(tb_packet p, int e, int egress_hop);
      p.fate_open = 1'b0;
      p.cause = DELIVERED;
      p.egress = e;
      p.egress_hop = egress_hop;
      p.expected.push_back(header_beat(11'(egress_hop), 9'(p.length)));
      for (int i = 1; i < beats_of(p.length); i++) p.expected.push_back(p.beats[i]);
      expect_queue[e][egress_hop].items.push_front(p);
      outstanding++;
    endfunction

    // Expect a leaving header of an open packet at its route, matched by length
    // A probe whose length repeats is taken from the latest ones, because the packets that enter the slot are the
    // last ones looked up and there are fewer of them than lengths.
    function void watch_route(int e, int egress_hop, tb_packet probes[$]);
      logic [BEAT_W-1:0] data = seen_data[e];
      if (seen_valid[e] !== 1'b1 || tx_ready[e] !== 1'b1 || receiving[e] != null || tx_junk[e] ||
          int'(data[31:21]) != egress_hop || expect_queue[e][egress_hop].size() > 0)
        return;
      for (int i = probes.size() - 1; i >= 0; i--)
        if (probes[i].fate_open && probes[i].length == int'(data[20:12])) begin
          settle_delivered(probes[i], e, egress_hop);
          return;
        end
    endfunction

    task watch_released();
      while (spacing_watch) begin
        @(tick);
        watch_route(SPACING_OLD_EGRESS, SPACING_OLD_EGRESS_HOP, old_probes);
        watch_route(SPACING_NEW_EGRESS, SPACING_NEW_EGRESS_HOP, new_probes);
      end
    endtask

    // Find the lookups on either side of the one change that the probes saw, or return 0 if they saw two
    function bit find_change(tb_packet probes[$], bit valid_first, output longint last_before,
                             output longint first_after);
      bit changed = 1'b0;
      last_before = -1;
      first_after = -1;
      foreach (probes[i]) begin
        bit saw_valid = probes[i].cause inside {DELIVERED, OVER_LENGTH};
        if (saw_valid == valid_first) begin
          if (changed) return 1'b0;
          last_before = probes[i].rx_cycle;
        end else if (!changed) begin
          first_after = probes[i].rx_cycle;
          changed = 1'b1;
        end
      end
      return 1'b1;
    endfunction

    // Run one round of the two writes
    // The first write waits for the table port under dn3's lookups, and the stream ends with a header of HopID 40,
    // then a gap, then an over-length probe of HopID 40 and the probes of HopID 41.
    // With a ring reset the first write's answer is dropped and the second write is already waiting in the ring
    // node. Without one, the master collects the first write and starts the second in the frame right behind.
    // A racing header is an accepted packet of HopID 40, so it enters slot 5, where the second write must meet it.
    // Otherwise it is an over-length probe, which shows the entry without entering the slot.
    // The spacing is returned in cycles, or -1 when the probes did not fix it.
    task spacing_round(bit ring_reset, bit racing, int first_gap, int ring_delay, output int spacing,
                       output bit raced);
      int a = SPACING_INGRESS;
      string how = "back to back";
      string kind = "over-length";
      ring_access first = ring_write(0, table_address(a, SPACING_OLD_HOP), old_entry(1'b0));
      ring_access second = ring_write(0, table_address(a, SPACING_NEW_HOP), new_entry(1'b1));
      ring_access batch[$];
      tb_packet p;
      longint start;
      longint old_before;
      longint old_after;
      longint new_before;
      longint new_after;
      bit [31:0] slot_word;
      bit [31:0] value;
      int over;
      int entered = 0;
      int new_entered = 0;
      bit accepted;
      string first_when;
      string second_when;
      spacing = -1;
      if (ring_reset) how = "after a ring reset";
      if (racing) kind = "accepted";
      old_probes.delete();
      new_probes.delete();
      probe_first_gap = first_gap;

      // Starve the first write under unsupported headers
      stream_on = 1'b1;
      step_probing(20);
      start = cycle;
      if (ring_reset) begin
        ring_window = 1;
        ring_list[0].put(first);
        while (first.frames < 1 && cycle - start < 4000) step_probing(1);
        ring_reset_left = 8;
        while (ring_rst_n) step_probing(1);
        ring_list[0].clear();
        ring_list[0].put(second);
        while (second.frames < 1 && cycle - start < 8000) step_probing(1);
      end else begin
        ring_window = 2;
        ring_list[0].put(first);
        ring_list[0].put(second);
        while (!second.sent && cycle - start < 4000) step_probing(1);
        ring_settle = 1000000;
        while (second.frames < 1 && cycle - start < 4000) step_probing(1);
      end
      if (first.frames < 1 || first.done || second.frames < 1 || second.done)
        fail($sformatf("round %s: writes not started under lookups (frames %0d and %0d)", how, first.frames,
                       second.frames));

      // End the stream with the headers of HopID 40
      p = make_packet(a, SPACING_OLD_HOP, racing ? 0 : OVER_LENGTH_PROBE, 1);
      p.fate_open = 1'b1;
      old_probes.push_back(p);
      p = make_packet(a, SPACING_OLD_HOP, OVER_LENGTH_PROBE, 1);
      p.fate_open = 1'b1;
      p.gaps[0] = 1;
      old_probes.push_back(p);
      stream_on = 1'b0;
      foreach (old_probes[i]) queue_packet(old_probes[i]);
      probe_train = 1'b1;
      while (old_probes[0].rx_beat_cycles.size() == 0 && cycle - start < 8000) step_probing(1);

      // Let the next pass collect the first write as soon as its acknowledge can be seen on the ring
      // The acknowledge rises at the edge that ends the third cycle after the write, and the ring side sees it two
      // ring_clk edges after the first edge that samples it.
      if (!ring_reset) begin
        real acknowledge_ns = (real'(old_probes[0].rx_cycle) + 3.5) * period_ns;
        longint sampled = longint'($ceil((acknowledge_ns - 8.1) / 10.0));
        longint drive = sampled + 2 + ring_delay;
        ring_settle = drive > ring_cycle ? int'(drive - ring_cycle - 1) : 0;
      end
      wait_probing(second);
      probe_train = 1'b0;
      send_queue[a].clear();
      wait_sent(a);
      step(40);
      new_probes = new_probes.find(q) with (q.rx_beat_cycles.size() > 0);

      // Read the slot and both entries before anything leaves
      batch.push_back(ring_read(0, slot_address(a, SPACING_SLOT)));
      batch.push_back(ring_read(0, table_address(a, SPACING_OLD_HOP)));
      batch.push_back(ring_read(0, table_address(a, SPACING_NEW_HOP)));
      ring_run(batch);
      foreach (batch[i]) expect_status(batch[i], ST_OK);
      slot_word = batch[0].rdata;
      accepted = second.status == ST_OK;
      if (!ring_reset) expect_status(first, ST_OK);
      if (second.status != ST_OK) expect_status(second, ST_ERROR);
      expect_read(batch[1], old_entry(1'b0));
      if (accepted) expect_read(batch[2], new_entry(1'b1));
      else if (batch[2].rdata[31]) fail("refused write left HopID 41 valid");

      // Release the slot and settle every probe
      if (accepted) write_value(0, table_address(a, SPACING_NEW_HOP), new_entry(1'b0));
      spacing_watch = 1'b1;
      fork
        watch_released();
      join_none
      write_value(TOP_HOP, credit_address(a, SPACING_SLOT), 32'(SPACING_RELEASE));
      drain();
      spacing_watch = 1'b0;
      read_value(0, counter_address(a, OVER_LENGTH), value);
      over = int'(value) - expected_counter[a][OVER_LENGTH];
      foreach (old_probes[i]) begin
        if (old_probes[i].cause == DELIVERED && !old_probes[i].fate_open) entered++;
        if (!old_probes[i].fate_open) continue;
        if (old_probes[i].length > 256 && over > 0) begin
          settle_drop(old_probes[i], OVER_LENGTH);
          over--;
        end else begin
          settle_drop(old_probes[i], UNCONFIGURED);
        end
      end
      foreach (new_probes[i])
        if (new_probes[i].fate_open) settle_drop(new_probes[i], UNCONFIGURED);
        else new_entered++;
      check_counters(single(a));

      // Check the second write against what was in the slot
      // A packet of HopID 40 that shares the slot with HopID 41 can leave by the wrong egress, so the slot count taken
      // before the release counts it too.
      raced = entered > 0 || int'(slot_word[4:0]) > new_entered;
      if (accepted && raced)
        fail($sformatf("round %s: HopID 41 written onto slot %0d while a packet of HopID 40 was in it (%0d packets %s)",
                       how, SPACING_SLOT, slot_word[4:0], $sformatf("in the slot, %0d of them of HopID 41", new_entered)));
      if (!accepted && !raced)
        fail($sformatf("round %s: HopID 41 refused with slot %0d empty", how, SPACING_SLOT));
      if (slot_word[4:0] != 5'(entered + new_entered) || slot_word[5] !== 1'b0 || slot_word[16] !== accepted ||
          slot_word[13:8] != 6'(accepted ? SPACING_NEW_HOP : SPACING_OLD_HOP))
        fail($sformatf("round %s: slot %0d status %h after the writes, with %0d packets of HopID 40 and %0d of 41 in it",
                       how, SPACING_SLOT, slot_word, entered, new_entered));

      // Find both effect cycles from the probes
      if (!find_change(old_probes, 1'b1, old_before, old_after))
        fail($sformatf("round %s: the probes of HopID 40 saw its entry change twice", how));
      if (!find_change(new_probes, 1'b0, new_before, new_after))
        fail($sformatf("round %s: the probes of HopID 41 saw its entry change twice", how));
      if (!accepted && new_after >= 0) fail($sformatf("round %s: a probe of HopID 41 entered after a refusal", how));
      if (old_before >= 0 && old_after == old_before + 2 && new_before >= 0 && new_after == new_before + 2) begin
        spacing = int'(new_before - old_before);
        if (spacing < SPACING_ARGUED)
          fail($sformatf("round %s: table writes in cycles %0d and %0d, %0d cycles apart", how, old_before + 1,
                         new_before + 1, spacing));
      end else if (accepted && old_before >= 0 && old_after >= 0 && new_before >= 0 && new_after >= 0) begin
        if (new_after - old_before - 2 < SPACING_ARGUED)
          fail($sformatf("round %s: table writes at most %0d cycles apart", how, new_after - old_before - 2));
      end
      first_when = old_before >= 0 && old_after == old_before + 2 ? $sformatf("in cycle %0d", old_before + 1) : "in no fixed cycle";
      second_when = !accepted ? "ERROR" : new_after == new_before + 2 && new_before >= 0 ?
                    $sformatf("OK in cycle %0d, %0d cycles later", new_before + 1, spacing) : "OK in no fixed cycle";
      $display("[%0d] table_spacing: %s, %s header of HopID 40 in cycle %0d, first write %s, second write %s, %s",
               cycle, how, kind, old_probes[0].rx_cycle, first_when, second_when,
               $sformatf("slot %0d held %0d and %0d packets of HopIDs 40 and 41 (%0d probes)", SPACING_SLOT, entered,
                         new_entered, new_probes.size()));

      // Put HopID 40 back on the empty slot
      batch.delete();
      batch.push_back(ring_read(0, slot_address(a, SPACING_SLOT)));
      ring_run(batch);
      expect_read(batch[0], {15'b0, 1'b0, 2'b0, 6'(accepted ? SPACING_NEW_HOP : SPACING_OLD_HOP), 8'b0});
      write_value(TOP_HOP, credit_address(a, SPACING_SLOT), 32'h0);
      write_value(0, table_address(a, SPACING_OLD_HOP), old_entry(1'b1));
      step(20);
    endtask

    // Step with the probes until an access has its final status
    task wait_probing(ring_access access, int limit = 20000);
      longint start = cycle;
      while (!access.done) begin
        step_probing(1);
        if (cycle - start > limit) begin
          fail($sformatf("ring access to %h unfinished after %0d cycles", access.address, limit));
          for (int n = 0; n < RING_NODES; n++) ring_list[n].clear();
          return;
        end
      end
    endtask

    task test_table_spacing();
      int spacing;
      bit raced;
      int shortest [2] = '{-1, -1};
      int races = 0;
      int race_rounds = 0;
      string how [2] = '{"back to back", "after a ring reset"};
      fresh_core();

      // HopID 40 on slot 5 with no egress credit, and both reverse maps
      plan_path(SPACING_INGRESS, SPACING_OLD_HOP, SPACING_OLD_EGRESS, SPACING_OLD_EGRESS_HOP, SPACING_SLOT, 0, 1, 4, 0);
      configure_paths();
      write_value(pair_hop(SPACING_NEW_EGRESS), reverse_address(SPACING_NEW_EGRESS, SPACING_NEW_EGRESS_HOP),
                  reverse_word(1'b1, SPACING_INGRESS, SPACING_SLOT));
      partner_capacity[SPACING_OLD_EGRESS][SPACING_OLD_EGRESS_HOP] = SPACING_RELEASE;
      partner_capacity[SPACING_NEW_EGRESS][SPACING_NEW_EGRESS_HOP] = SPACING_RELEASE;
      rx_credit_init[SPACING_INGRESS][SPACING_NEW_HOP] = SPACING_PROBE_CREDITS;
      rx_credit[SPACING_INGRESS][SPACING_NEW_HOP] = SPACING_PROBE_CREDITS;

      // Sweep both ring cases with over-length and accepted headers
      $display("[%0d] table_spacing: %s HopID 40 disabled and HopID 41 written onto slot %0d while headers of 40 race",
               cycle, name_of[SPACING_INGRESS], SPACING_SLOT);
      for (int r = 0; r < 2; r++)
        for (int racing = 0; racing < 2; racing++)
          for (int k = 0; k < 2; k++) begin
            spacing_round(r[0], racing[0], r == 1 ? k : 0, r == 0 ? k : 0, spacing, raced);
            if (racing) begin
              race_rounds++;
              if (raced) races++;
            end
            if (spacing >= 0 && (shortest[r] < 0 || spacing < shortest[r])) shortest[r] = spacing;
          end
      for (int r = 0; r < 2; r++) begin
        $display("[%0d] table_spacing: shortest spacing %s %0d cycles, argued at least %0d", cycle, how[r],
                 shortest[r], SPACING_ARGUED);
        if (shortest[r] < 0) fail($sformatf("no round %s fixed both write cycles", how[r]));
      end
      $display("[%0d] table_spacing: a header of HopID 40 entered the slot in %0d of %0d racing rounds", cycle, races,
               race_rounds);
      if (races == 0) fail("no racing header entered the slot");
      check_path_credits();
    endtask

    // Credit resynchronization
    function bit [15:0] drain_address(int e);
      return 16'(16'h0500 + e);
    endfunction

    // Count partner returns still due
    function int returns_due(int e, int hop);
      int count = 0;
      foreach (returns[e].hops[i]) if (returns[e].hops[i] == hop) count++;
      return count;
    endfunction

    // Have a partner return one credit that it does not owe
    function void stray_return(int e, int hop);
      partner_used[e][hop]++;
      returns[e].put(hop, cycle);
    endfunction

    // Load the egress drain count and poll it down to 0
    task drain_egress(int e, int expected_first, output int first);
      ring_access batch[$];
      longint start = cycle;
      int last;
      first = -1;
      batch.push_back(ring_write(TOP_HOP, drain_address(e), 32'h0));
      batch.push_back(ring_read(TOP_HOP, drain_address(e)));
      ring_run(batch, 2);
      if (batch[0].status != ST_OK || batch[1].status != ST_OK) begin
        fail($sformatf("egress drain count of %s: write status %0d, read status %0d, expected OK", name_of[e],
                       batch[0].status, batch[1].status));
        return;
      end
      first = int'(batch[1].rdata[9:0]);
      last = first;
      if (expected_first >= 0 && first != expected_first)
        fail($sformatf("egress drain count of %s reads %0d, expected %0d", name_of[e], first, expected_first));
      while (last != 0) begin
        batch.delete();
        batch.push_back(ring_read(TOP_HOP, drain_address(e)));
        ring_run(batch);
        expect_status(batch[0], ST_OK);
        if (batch[0].rdata[31:10] != 0 || int'(batch[0].rdata[9:0]) > last)
          fail($sformatf("egress drain count of %s went from %0d to %h", name_of[e], last, batch[0].rdata));
        last = int'(batch[0].rdata[9:0]);
        if (batch[0].status != ST_OK || cycle - start > 20000) begin
          fail($sformatf("egress drain count of %s never reached 0", name_of[e]));
          return;
        end
      end
    endtask

    // Resynchronize a path by the specification's procedure
    // The output counts the path's packets still in the switch after the slot emptied, whose credits a load at that
    // point would add to the counter.
    task resynchronize_drained(int index, int expected_first, output int in_switch);
      path_t path = paths[index];
      ring_access batch[$];
      int first;
      int egress;
      longint start;
      batch.push_back(ring_write(pair_hop(path.ingress), table_address(path.ingress, path.hop),
                                 table_word(1'b0, path.egress, path.egress_hop, path.slot, 0, 1)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      route_valid[path.ingress][path.hop] = 1'b0;
      wait_slot_empty(path.ingress, path.slot, path.hop);

      // Drain the path's egress
      batch.delete();
      batch.push_back(ring_read(TOP_HOP, path_status_address(path.ingress, path.slot)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      egress = int'(batch[0].rdata[13:11]);
      if (egress != path.egress)
        fail($sformatf("path status of %s slot %0d names egress %0d, expected %0d", name_of[path.ingress], path.slot,
                       egress, path.egress));
      in_switch = outstanding_from(path.ingress);
      drain_egress(egress, expected_first, first);
      $display("[%0d] credit_resync: %s drain count read %0d after its write, %0d packets of the path in the switch",
               cycle, name_of[egress], first, in_switch);

      // Reload both ends and enable the path
      start = cycle;
      while ((partner_used[path.egress][path.egress_hop] > 0 || returns_due(path.egress, path.egress_hop) > 0) &&
             cycle - start < 20000)
        step(1);
      load_path_credit(path.ingress, path.slot, partner_capacity[path.egress][path.egress_hop]);
      rx_credit[path.ingress][path.hop] = rx_credit_init[path.ingress][path.hop];
      batch.delete();
      batch.push_back(ring_write(pair_hop(path.egress), reverse_address(path.egress, path.egress_hop),
                                 reverse_word(1'b1, path.ingress, path.slot)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      batch.delete();
      batch.push_back(ring_write(pair_hop(path.ingress), table_address(path.ingress, path.hop),
                                 table_word(1'b1, path.egress, path.egress_hop, path.slot, 0, 1)));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      route_valid[path.ingress][path.hop] = 1'b1;
    endtask

    // Compare the counter with the partner's free buffers once the path is quiet
    task check_counter_free(int index, string when);
      path_t path = paths[index];
      ring_access batch[$];
      longint start = cycle;
      int free_buffers;
      while ((outstanding_from(path.ingress) > 0 || returns_due(path.egress, path.egress_hop) > 0) &&
             cycle - start < 20000)
        step(1);
      step(20);
      batch.push_back(ring_read(TOP_HOP, credit_address(path.ingress, path.slot)));
      ring_run(batch);
      free_buffers = partner_capacity[path.egress][path.egress_hop] - partner_used[path.egress][path.egress_hop];
      $display("[%0d] credit_resync: counter %0d against %0d free buffers of the partner %s", cycle,
               batch[0].rdata[5:0], free_buffers, when);
      expect_read(batch[0], 32'(free_buffers), 32'h3f);
    endtask

    // Pause the partner in random windows of 150 cycles
    bit partner_pauses = 1'b0;

    task pause_partner(int e);
      while (partner_pauses) begin
        tx_stop[e] = pick(1, 100) <= 40;
        step(150);
      end
    endtask

    // Check that no more packets leave than the partner has room for
    task check_no_overrun(int index);
      path_t path = paths[index];
      int sent = path.tx_credits + 2;
      returns_on[path.egress] = 1'b0;
      for (int i = 0; i < sent; i++) queue_packet(make_packet(path.ingress, path.hop, pick(0, 256)));
      wait_sent(path.ingress);
      step(400);
      if (outstanding_from(path.ingress) != 2)
        fail($sformatf("%0d of %0d packets left on %0d credits", sent - outstanding_from(path.ingress), sent,
                       path.tx_credits));
      returns_on[path.egress] = 1'b1;
      drain();
    endtask

    // Read one register and report its value, or fail
    task read_value(int node, bit [15:0] address, output bit [31:0] value);
      ring_access batch[$];
      batch.push_back(ring_read(node, address));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
      value = batch[0].rdata;
    endtask

    // Write one register and expect OK
    task write_value(int node, bit [15:0] address, bit [31:0] value);
      ring_access batch[$];
      batch.push_back(ring_write(node, address, value));
      ring_run(batch);
      expect_status(batch[0], ST_OK);
    endtask

    // Take a path down while its partner owes credits, then carry a new path on its slot to the same egress
    // The old reverse map entry is written with valid 0 but keeps its adapter and slot fields, so a stray return
    // on the old egress HopID would reach the new path if the entry were still used.
    task slot_reuse();
      int a = 1;
      int e = 4;
      int slot = 6;
      int old_hop = 11;
      int old_egress_hop = 23;
      int new_hop = 12;
      int new_egress_hop = 24;
      int new_index;
      int first;
      int egress;
      longint start;
      bit [31:0] value;
      bit [31:0] unmapped_before;
      bit [31:0] discarded_before;
      path_t next;

      // Let the partner hold the credits of four packets
      $display("[%0d] credit_resync: %s HopID %0d slot %0d to %s HopID %0d, taken down with four credits owed", cycle,
               name_of[a], old_hop, slot, name_of[e], old_egress_hop);
      plan_path(a, old_hop, e, old_egress_hop, slot, 0, 1, 8, 5);
      configure_paths();
      returns_on[e] = 1'b0;
      for (int i = 0; i < 4; i++) queue_packet(make_packet(a, old_hop, pick(0, 256)));
      wait_sent(a);
      start = cycle;
      while (outstanding_from(a) > 0 && cycle - start < 5000) step(1);
      step(100);
      if (returns_due(e, old_egress_hop) != 4)
        fail($sformatf("partner owes %0d credits at the take-down, expected 4", returns_due(e, old_egress_hop)));

      // Take the path down, steps 1 to 4
      write_value(pair_hop(a), table_address(a, old_hop), table_word(1'b0, e, old_egress_hop, slot, 0, 1));
      route_valid[a][old_hop] = 1'b0;
      wait_slot_empty(a, slot, old_hop);
      read_value(TOP_HOP, path_status_address(a, slot), value);
      egress = int'(value[13:11]);
      if (egress != e) fail($sformatf("path status of %s slot %0d names egress %0d, expected %0d", name_of[a], slot,
                                      egress, e));
      drain_egress(e, -1, first);
      returns_on[e] = 1'b1;
      start = cycle;
      while ((partner_used[e][old_egress_hop] > 0 || returns_due(e, old_egress_hop) > 0) && cycle - start < 5000)
        step(1);
      step(20);
      read_value(TOP_HOP, credit_address(a, slot), value);
      if (value[5:0] != 5) fail($sformatf("counter of the path taken down reads %0d after the returns, expected 5",
                                           value[5:0]));

      // Invalidate the old reverse map entry and drop the path
      write_value(pair_hop(e), reverse_address(e, old_egress_hop), reverse_word(1'b0, a, slot));
      foreach (paths[i])
        if (paths[i].ingress == a && paths[i].hop == old_hop) begin
          paths.delete(i);
          break;
        end

      // Set up the new path on the slot, steps 5 and 6
      $display("[%0d] credit_resync: %s HopID %0d on slot %0d to %s HopID %0d, then a stray return on HopID %0d", cycle,
               name_of[a], new_hop, slot, name_of[e], new_egress_hop, old_egress_hop);
      plan_path(a, new_hop, e, new_egress_hop, slot, 0, 1, 8, 3);
      next = planned.pop_back();
      write_value(TOP_HOP, credit_address(a, slot), 32'(next.tx_credits));
      write_value(pair_hop(e), reverse_address(e, new_egress_hop), reverse_word(1'b1, a, slot));
      write_value(pair_hop(a), table_address(a, new_hop), table_word(1'b1, e, new_egress_hop, slot, 0, 1));
      adopt_path(next);
      new_index = paths.size() - 1;
      read_value(TOP_HOP, credit_address(a, slot), value);
      if (value[5:0] != next.tx_credits)
        fail($sformatf("counter of the new path reads %0d after its load, expected %0d", value[5:0], next.tx_credits));

      // Return a credit on the old egress HopID
      read_value(pair_hop(e), counter_address(e, UNMAPPED_CREDIT), unmapped_before);
      read_value(TOP_HOP, 16'h0300, discarded_before);
      stray_return(e, old_egress_hop);
      step(40);
      read_value(pair_hop(e), counter_address(e, UNMAPPED_CREDIT), value);
      if (value != unmapped_before + 1)
        fail($sformatf("unmapped credit counter of %s went from %0d to %0d on a stray return, expected one more",
                       name_of[e], unmapped_before, value));
      $display("[%0d] credit_resync: unmapped credit counter of %s went from %0d to %0d", cycle, name_of[e],
               unmapped_before, value);
      read_value(TOP_HOP, 16'h0300, value);
      if (value != discarded_before)
        fail($sformatf("discarded returns went from %0d to %0d on a stray return", discarded_before, value));
      check_counter_free(new_index, "after the stray return");

      // Stream the new path against its partner's buffers
      check_no_overrun(new_index);
      check_counter_free(new_index, "after the new path streamed");
    endtask

    task test_credit_resync();
      int a = 1;
      int e = 4;
      int a2 = 5;
      int e2 = 3;
      int feeders[2] = '{0, 2};
      int bad = 0;
      int in_switch;
      int caught = 0;
      ring_access batch[$];
      fresh_core();

      // Read every drain count after reset
      for (int k = 0; k < ADAPTERS; k++) batch.push_back(ring_read(TOP_HOP, drain_address(k)));
      ring_run(batch);
      foreach (batch[k]) if (batch[k].status != ST_OK || batch[k].rdata != 0) bad++;
      if (bad > 0)
        fail($sformatf("%0d egress drain counts after a core reset are not 0 (%s: status %0d, %h)", bad, name_of[0],
                       batch[0].status, batch[0].rdata));

      // Hold four packets behind a stalled partner
      $display("[%0d] credit_resync: %s HopID 9 slot 3 to %s HopID 19, four packets behind a stalled partner", cycle,
               name_of[a], name_of[e]);
      plan_path(a, 9, e, 19, 3, 0, 1, 8, 4);
      configure_paths();
      tx_stop[e] = 1'b1;
      for (int i = 0; i < 4; i++) queue_packet(make_packet(a, 9, 64));
      wait_sent(a);
      step(200);

      // Stall long enough for a counter load without the drain step
      fork
        begin
          step(2000);
          tx_stop[e] = 1'b0;
        end
      join_none
      resynchronize_drained(0, 4, in_switch);
      if (in_switch != 4) fail($sformatf("%0d packets held behind the stalled partner, expected 4", in_switch));
      check_counter_free(0, "after the stalled drain");
      check_no_overrun(0);

      // Repeat under random readiness with a crowded egress
      $display("[%0d] credit_resync: %s HopID 10 slot 4 to %s HopID 21, partner ready 90%%, %s and %s crowd it", cycle,
               name_of[a2], name_of[e2], name_of[feeders[0]], name_of[feeders[1]]);
      plan_path(a2, 10, e2, 21, 4, 0, 1, 8, 11);
      foreach (feeders[i]) plan_path(feeders[i], 40 + i, e2, 40 + i, 5, 0, 1, 8, 16);
      configure_paths();
      set_partner(e2, 90, 1, 8);
      partner_pauses = 1'b1;
      fork
        pause_partner(e2);
      join_none
      for (int round = 0; round < 3; round++) begin
        foreach (feeders[i]) set_auto(feeders[i], single(40 + i), 256, 256);
        set_auto(a2, single(10), 0, 256);
        step(600);
        auto_on[a2] = 1'b0;
        wait_sent(a2);
        resynchronize_drained(1, -1, in_switch);
        if (in_switch > 0) caught++;
        check_counter_free(1, $sformatf("after random round %0d", round));
      end
      $display("[%0d] credit_resync: packets of the path were still in the switch in %0d of 3 rounds", cycle, caught);
      partner_pauses = 1'b0;
      tx_stop[e2] = 1'b0;
      drain();
      check_path_credits();

      // Reuse a slot after a path was taken down
      slot_reuse();
      check_path_credits();
    endtask

    // Fill every adapter's queue memory to its last block, then refill blocks as the first packets leave
    // Each ingress gets 26 credits, one more than software may give, because 25 packets of 17 beats leave 3 of the
    // 128 blocks free, which a 10-beat packet then takes.
    task test_full_memory();
      int chosen[$];
      ring_access batch[$];
      fresh_core();
      for (int a = 0; a < ADAPTERS; a++) plan_path(a, 40, (a + 1) % ADAPTERS, 40 + a, 3, 0, 1, 26, 0);
      configure_paths();
      foreach (paths[i]) chosen.push_back(i);

      // Hold every packet in its ingress memory
      $display("[%0d] full_memory: 25 packets of 17 beats and one of 10 into each adapter, no egress credit", cycle);
      for (int a = 0; a < ADAPTERS; a++) begin
        for (int i = 0; i < 25; i++) queue_packet(make_packet(a, 40, 256));
        queue_packet(make_packet(a, 40, 144));
      end
      wait_all_sent();
      step(40);
      for (int a = 0; a < ADAPTERS; a++) batch.push_back(ring_read(pair_hop(a), counter_address(a, FREE_BLOCKS)));
      ring_run(batch);
      foreach (batch[a]) expect_read(batch[a], 32'd0);
      $display("[%0d] full_memory: every adapter reads 0 free blocks", cycle);

      // Refill the freed blocks while the 10-beat packet still waits
      for (int a = 0; a < ADAPTERS; a++) queue_packet(make_packet(a, 40, 256));
      load_credits(chosen, 4);
      wait_all_sent();
      $display("[%0d] full_memory: a packet of 17 beats refilled each adapter, %0d packets still queued", cycle,
               outstanding);
      drain();
      check_free_blocks();
      check_path_credits();
    endtask

    function void report_cover();
      string line = "";
      if (!cover_on) return;
      for (int k = 0; k < WAKE_KINDS; k++) line = {line, $sformatf("%s %0d, ", wake_kind[k], wake_held[k])};
      $display("[%0d] wake FIFO cycles with entries: %sparked grants %0d", cycle, line, parked_grants);
    endfunction

    // Watchdog
    // Stop a run that fails too often or runs too long
    task watchdog();
      int limit = 60000;
      void'($value$plusargs("test=%s", test_name));
      if (test_name inside {"ring_burst", "random", "resets", "latency", "one_credit", "short_streams"}) limit = 100000;
      if (test_name == "every_slot") limit = 400000;
      if ($test$plusargs("then=")) limit += 100000;
      void'($value$plusargs("max_cycles=%d", limit));
      forever begin
        step(256);
        if (errors >= MAX_ERRORS) begin
          $display("BENCH FAIL (%0d errors, stopped)", errors);
          $fatal(1, "too many errors");
        end
        if (cycle > limit) begin
          $display("BENCH FAIL (watchdog after %0d cycles)", cycle);
          $fatal(1, "watchdog");
        end
      end
  endtask

    // Run the test named by +test
    task run();
      int seed = 1;
      string next_test;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      rng_state = 32'h1234_5678 ^ (32'(seed) * 32'h9e37_79b9);
      for (int k = 0; k < WAKE_KINDS; k++) wake_held[k] = 0;
      if (rng_state == 0) rng_state = 1;
      for (int a = 0; a < ADAPTERS; a++) begin
        rx_valid[a] = 1'b0;
        rx_last[a] = 1'b0;
        rx_data[a] = '0;
        tx_ready[a] = 1'b0;
        tx_crd_valid[a] = 1'b0;
        tx_crd_hopid[a] = '0;
        ready_seen[a] = 1'b0;
        ready_rise_cycle[a] = -1;
        ready_fall_cycle[a] = -1;
        last_tx_cycle[a] = -1;
        seen_valid[a] = 1'b0;
        seen_last[a] = 1'b0;
        seen_data[a] = '0;
        tx_beats[a] = 0;
        rx_beats[a] = 0;
        tx_stop[a] = 1'b0;
        set_partner(a, 100, 1, 4);
        for (int e = 0; e < ADAPTERS; e++) latency_pair[a][e] = -1;
        for (int h = 0; h < HOPS; h++) begin
          rx_credit_init[a][h] = 0;
          partner_capacity[a][h] = 0;
        end
        auto_hops[a] = {};
      end
      adapters_reset();
      $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

      // Check the HEC against the specification's example headers
      if (header_beat(11'd0, 9'd0) != 128'h0 || header_beat(11'd5, 9'd64) != 128'h00a4_004c ||
          header_beat(11'd12, 9'd256) != 128'h0190_008a || header_beat(11'd63, 9'd1) != 128'h07e0_1025)
        fail("HEC of the example headers");

      // Leave the power-on reset
      while (rst_n !== 1'b1 || ring_rst_n !== 1'b1) step(1);
      step(RESET_SETTLE + 4);
      judging = 1'b1;
      ring_judging = 1'b1;
      $display("[%0d] out of reset", cycle);

      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "idle": test_idle();
        "resets": test_resets();
        "bank_phase": test_bank_phase();
        "framing": test_framing();
        "short_streams": test_short_streams();
        "one_credit": test_one_credit();
        "ring_burst": test_ring_burst();
        "path_moves": test_path_moves();
        "random": test_random();
        "every_slot": test_every_slot();
        "ring_resets": test_ring_resets();
        "table_race": test_table_race();
        "credit_resync": test_credit_resync();
        "full_memory": test_full_memory();
        "table_spacing": test_table_spacing();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // Run a second test, which keeps sign-off's bench within its twelve runs
      if ($value$plusargs("then=%s", next_test)) begin
        $display("[%0d] test %s follows", cycle, next_test);
        case (next_test)
          "ring_resets": test_ring_resets();
          "table_race": test_table_race();
          "credit_resync": test_credit_resync();
          "full_memory": test_full_memory();
          "table_spacing": test_table_spacing();
          default: fail($sformatf("unknown test %s", next_test));
        endcase
      end

      $display("[%0d] %0d packets delivered, %0d dropped, %0d rx beats, %0d tx beats", cycle, delivered_total,
               dropped_total, rx_beats_total, tx_beats_total);
      report_cover();
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "test %s failed", test_name);
      end
    endtask


  endclass

endpackage
