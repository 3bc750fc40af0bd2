-- Allocator pipeline, cycle by cycle

-- Packets of 1 and MAX_BEATS beats stand for the design's 1 to 17, and EGRESS_BEATS holds three
-- reservations. The write queue holds 2 beats and its head waits 1 or 2 cycles for a bank, where the
-- RTL has 8 entries and a header can wait about 16 cycles. These still let an end fall behind a later
-- enqueue message, two ends enter the end FIFO in one cycle and a granted packet wait for its bank
-- writes. The end FIFO is one deeper than the write queue, the bound the specification derives.
const
  INGRESSES: 2;
  EGRESSES: 2;
  PATHS: 3;
  SLOTS: 2;
  QUEUE_PACKETS: 6;
  LIST_DEPTH: 4;
  MAX_BEATS: 3;
  LONG_CREDITS: 3;
  EGRESS_BEATS: 9;
  EGRESS_PACKETS: 3;
  DESTINATIONS: 3;
  GRANT_TO_BEAT: 7;
  WHOLE_LEAD: 4;
  SEQS: 2;
  WRITE_QUEUE: 2;
  WRITE_WAIT: 2;
  END_FIFO: WRITE_QUEUE + 1;

type
  config_t: enum { DEEP_LIST, SHARED_PORTS };
  ingress_t: 0..INGRESSES-1;
  egress_t: 0..EGRESSES-1;
  path_t: 0..PATHS-1;
  slot_t: 0..SLOTS-1;
  beats_t: 0..MAX_BEATS;
  index_t: 0..MAX_BEATS-1;
  seq_t: 0..SEQS-1;
  countdown_t: 0..MAX_BEATS+WHOLE_LEAD;
  credit_t: -1..LONG_CREDITS;

  -- unbanked counts the beats not yet in a bank, uncommitted ones included
  queued_packet_t: record
    beats: beats_t;
    seq: seq_t;
    unbanked: beats_t;
  end;

  -- Packets of a slot not yet granted, oldest first, the listed ones in front
  slot_queue_t: record
    count: 0..QUEUE_PACKETS;
    listed: 0..LIST_DEPTH;
    entry: array [0..QUEUE_PACKETS-1] of queued_packet_t;
  end;

  -- One spare entry so that an overflow shows as a failed invariant
  path_list_t: record
    count: 0..LIST_DEPTH+1;
    entry: array [0..LIST_DEPTH] of beats_t;
  end;

  writer_t: record
    active: boolean;
    path: path_t;
    beats: beats_t;
    left: beats_t;
  end;

  reader_t: record
    busy: boolean;
    path: path_t;
    beats: beats_t;
    seq: seq_t;
    next: index_t;
    unbanked: beats_t;
    end_sent: boolean;
    whole: boolean;
  end;

  message_t: record
    valid: boolean;
    slot: slot_t;
    beats: beats_t;
  end;

  -- S_enq_* with S_enq_known, and S_enq_end with its own slot in the same entry
  enqueue_t: record
    valid: boolean;
    slot: slot_t;
    beats: beats_t;
    known: boolean;
    ended: boolean;
    end_slot: slot_t;
  end;

  -- Committed beats waiting for their banks, by path
  write_queue_t: record
    count: 0..WRITE_QUEUE;
    wait: 0..WRITE_WAIT-1;
    entry: array [0..WRITE_QUEUE-1] of path_t;
  end;

  end_fifo_t: record
    count: 0..END_FIFO;
    entry: array [0..END_FIFO-1] of slot_t;
  end;

  -- The beat count and whole flag ride along only for the checks
  grant_t: record
    valid: boolean;
    slot: slot_t;
    beats: beats_t;
    whole: boolean;
  end;

  beat_t: record
    valid: boolean;
    path: path_t;
    seq: seq_t;
    index: index_t;
    beats: beats_t;
    end_notice: boolean;
    remain: 0..MAX_BEATS-1;
    whole: boolean;
  end;

  connection_t: record
    open: boolean;
    countdown: countdown_t;
  end;

  pending_t: record
    valid: boolean;
    ingress: ingress_t;
    path: path_t;
  end;

  choice_t: record
    valid: boolean;
    path: path_t;
  end;

  source_t: record
    valid: boolean;
    ingress: ingress_t;
  end;

  descriptor_t: record
    path: path_t;
    beats: beats_t;
  end;

  egress_buffer_t: record
    stored: 0..EGRESS_BEATS;
    reserved: 0..EGRESS_BEATS;
    packets: 0..EGRESS_PACKETS;
    entry: array [0..EGRESS_PACKETS-1] of descriptor_t;
    out_left: beats_t;
    out_path: path_t;
  end;

  credit_message_t: record
    valid: boolean;
    path: path_t;
  end;

var
  config: config_t;
  draining: boolean;

  -- ingress partitions
  writer: array [ingress_t] of writer_t;
  write_queue: array [ingress_t] of write_queue_t;
  end_fifo: array [ingress_t] of end_fifo_t;
  slot_queue: array [path_t] of slot_queue_t;
  commit_seq: array [path_t] of seq_t;
  reader: array [ingress_t] of reader_t;
  grant_in: array [ingress_t] of grant_t;
  bank_out: array [ingress_t] of beat_t;
  xbi: array [ingress_t] of beat_t;
  enqueue_port: array [ingress_t] of enqueue_t;
  head_port: array [ingress_t] of message_t;

  -- boundary registers beside each partition
  enqueue_boundary: array [ingress_t] of enqueue_t;
  head_boundary: array [ingress_t] of message_t;
  grant_port: array [ingress_t] of grant_t;
  crossbar_in: array [ingress_t] of beat_t;

  -- top path state
  count_mirror: array [path_t] of 0..QUEUE_PACKETS;
  path_list: array [path_t] of path_list_t;
  unbanked_packets: array [path_t] of 0..QUEUE_PACKETS+2;
  credit: array [path_t] of credit_t;

  -- allocator
  choice: array [ingress_t] of array [egress_t] of choice_t;
  pending: array [egress_t] of pending_t;
  accepted_grant: array [ingress_t] of grant_t;
  wrr_pointer: array [egress_t] of ingress_t;
  wrr_used: array [egress_t] of 0..255;
  accept_pointer: array [ingress_t] of egress_t;
  ingress_connection: array [ingress_t] of connection_t;
  egress_connection: array [egress_t] of connection_t;
  whole_count: array [ingress_t] of 0..DESTINATIONS;
  destination_count: array [ingress_t] of 0..DESTINATIONS;
  destination: array [ingress_t] of array [0..DESTINATIONS-1] of egress_t;

  -- crossbar, egress buffers and link partners
  slice_out: array [egress_t] of beat_t;
  slice_path: array [egress_t] of path_t;
  slice_next: array [egress_t] of 0..MAX_BEATS;
  egress_seq: array [path_t] of seq_t;
  egress_buffer: array [egress_t] of egress_buffer_t;
  partner_held: array [path_t] of 0..LONG_CREDITS;
  credit_return: array [egress_t] of credit_message_t;

  -- the allocator section's clock and the wake FIFOs in front of it
  allocator_asleep: boolean;
  held_enqueue: array [ingress_t] of enqueue_t;
  held_head: array [ingress_t] of message_t;
  held_credit: array [egress_t] of credit_message_t;

-- Path configuration

function path_ingress(p: path_t): ingress_t;
begin
  if p = 2 then return 1; endif;
  return 0;
end;

function path_slot(p: path_t): slot_t;
begin
  if p = 1 then return 1; endif;
  return 0;
end;

function path_egress(p: path_t): egress_t;
begin
  if p = 1 then return 1; endif;
  return 0;
end;

function path_priority(p: path_t): 0..7;
begin
  return 0;
end;

function path_weight(p: path_t): 0..255;
begin
  if p = 0 then return 2; endif;
  return 1;
end;

function path_long_packets(p: path_t): boolean;
begin
  return p = 0;
end;

-- Path 0 fills its list alone, or all three paths share ports with one packet each
function path_queue_packets(p: path_t): 0..QUEUE_PACKETS;
begin
  if config = SHARED_PORTS then return 1; endif;
  if p = 0 then return QUEUE_PACKETS; endif;
  return 0;
end;

function path_credits(p: path_t): 0..LONG_CREDITS;
begin
  if p != 0 then return 1; endif;
  if config = SHARED_PORTS then return 2; endif;
  return LONG_CREDITS;
end;

function path_of(i: ingress_t; s: slot_t): path_t;
begin
  for p: path_t do
    if path_ingress(p) = i & path_slot(p) = s then
      return p;
    endif;
  end;
  error "no path on this slot";
end;

-- Record helpers

procedure clear_message(var m: message_t);
begin
  clear m;
  m.valid := false;
  undefine m.slot;
  undefine m.beats;
end;

procedure clear_enqueue(var m: enqueue_t);
begin
  clear m;
  m.valid := false;
  m.ended := false;
  undefine m.slot;
  undefine m.beats;
  undefine m.known;
  undefine m.end_slot;
end;

function has_entry(m: enqueue_t): boolean;
begin
  return m.valid | m.ended;
end;

procedure clear_grant(var g: grant_t);
begin
  clear g;
  g.valid := false;
  undefine g.slot;
  undefine g.beats;
  undefine g.whole;
end;

procedure clear_beat(var b: beat_t);
begin
  clear b;
  b.valid := false;
  undefine b.path;
  undefine b.seq;
  undefine b.index;
  undefine b.beats;
  undefine b.end_notice;
  undefine b.remain;
  undefine b.whole;
end;

procedure clear_reader(var r: reader_t);
begin
  clear r;
  r.busy := false;
  undefine r.path;
  undefine r.beats;
  undefine r.seq;
  undefine r.next;
  undefine r.unbanked;
  undefine r.end_sent;
  undefine r.whole;
end;

procedure clear_writer(var w: writer_t);
begin
  clear w;
  w.active := false;
  undefine w.path;
  undefine w.beats;
  undefine w.left;
end;

-- Eligibility terms

function path_ready(p: path_t): boolean;
begin
  return path_list[p].count > 0 & credit[p] > 0
         & EGRESS_BEATS - egress_buffer[path_egress(p)].reserved >= MAX_BEATS;
end;

function ingress_free(i: ingress_t): boolean;
begin
  return !ingress_connection[i].open & ingress_connection[i].countdown <= GRANT_TO_BEAT - 1
         & !exists e: egress_t do pending[e].valid & pending[e].ingress = i end;
end;

function egress_free(e: egress_t): boolean;
begin
  return !pending[e].valid & !egress_connection[e].open
         & egress_connection[e].countdown <= GRANT_TO_BEAT - 1;
end;

-- The packets not yet in the banks are the path's newest, so an older head is whole
function head_whole(p: path_t): boolean;
begin
  return count_mirror[p] > unbanked_packets[p];
end;

-- Two ingresses that may both send packets to the egress
function egress_contended(e: egress_t): boolean;
begin
  return exists p: path_t do exists q: path_t do
           path_egress(p) = e & path_egress(q) = e & path_ingress(p) != path_ingress(q)
           & path_queue_packets(p) > 0 & path_queue_packets(q) > 0
         end end;
end;

-- Two egresses that may both take packets from the ingress
function ingress_contended(i: ingress_t): boolean;
begin
  return exists p: path_t do exists q: path_t do
           path_ingress(p) = i & path_ingress(q) = i & path_egress(p) != path_egress(q)
           & path_queue_packets(p) > 0 & path_queue_packets(q) > 0
         end end;
end;

function max_weight(p: path_t): 1..255;
begin
  if path_weight(p) = 0 then return 1; endif;
  return path_weight(p);
end;

function countdown_after(c: countdown_t): countdown_t;
begin
  if c > 0 then return c - 1; endif;
  return 0;
end;

-- Packets between the partition and the top

function grants_in_flight(p: path_t): 0..3;
var
  n: 0..3;
begin
  n := 0;
  alias i: path_ingress(p) do
    if accepted_grant[i].valid & accepted_grant[i].slot = path_slot(p) then n := n + 1; endif;
    if grant_port[i].valid & grant_port[i].slot = path_slot(p) then n := n + 1; endif;
    if grant_in[i].valid & grant_in[i].slot = path_slot(p) then n := n + 1; endif;
  end;
  return n;
end;

function enqueue_for(m: enqueue_t; p: path_t; listed_only: boolean): 0..1;
begin
  if m.valid & m.slot = path_slot(p) & (!listed_only | m.known) then
    return 1;
  endif;
  return 0;
end;

function head_for(m: message_t; p: path_t): 0..1;
begin
  if m.valid & m.slot = path_slot(p) then
    return 1;
  endif;
  return 0;
end;

function enqueues_in_flight(p: path_t): 0..3;
begin
  alias i: path_ingress(p) do
    return enqueue_for(enqueue_port[i], p, false) + enqueue_for(enqueue_boundary[i], p, false)
           + enqueue_for(held_enqueue[i], p, false);
  end;
end;

function listings_in_flight(p: path_t): 0..6;
begin
  alias i: path_ingress(p) do
    return enqueue_for(enqueue_port[i], p, true) + enqueue_for(enqueue_boundary[i], p, true)
           + enqueue_for(held_enqueue[i], p, true)
           + head_for(head_port[i], p) + head_for(head_boundary[i], p) + head_for(held_head[i], p);
  end;
end;

function end_for(m: enqueue_t; p: path_t): 0..1;
begin
  if m.ended & m.end_slot = path_slot(p) then
    return 1;
  endif;
  return 0;
end;

function ends_in_flight(p: path_t): 0..END_FIFO+3;
var
  n: 0..END_FIFO+3;
begin
  alias i: path_ingress(p) do
    n := end_for(enqueue_port[i], p) + end_for(enqueue_boundary[i], p) + end_for(held_enqueue[i], p);
    for k: 0..END_FIFO-1 do
      if k < end_fifo[i].count then
        if end_fifo[i].entry[k] = path_slot(p) then n := n + 1; endif;
      endif;
    end;
  end;
  return n;
end;

function unbanked_at_partition(p: path_t): 0..QUEUE_PACKETS+1;
var
  n: 0..QUEUE_PACKETS+1;
begin
  n := 0;
  alias i: path_ingress(p) do
    if reader[i].busy & reader[i].path = p then
      if reader[i].unbanked > 0 then n := 1; endif;
    endif;
  end;
  for k: 0..QUEUE_PACKETS-1 do
    if k < slot_queue[p].count then
      if slot_queue[p].entry[k].unbanked > 0 then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- Input choices per cycle
-- A write choice is 0 for idle, 1 for the next payload beat, 2 + 2p for a
-- one-beat header on path p and 3 + 2p for a MAX_BEATS header on path p.

function write_option(i: ingress_t; k: 0..4): 0..1+2*PATHS;
begin
  if i = 1 then
    if k = 0 then return 0; endif;
    return 2 + 2 * 2;
  endif;
  switch k
    case 0: return 0;
    case 1: return 1;
    case 2: return 2 + 2 * 0;
    case 3: return 2 + 2 * 0 + 1;
  endswitch;
  return 2 + 2 * 1;
end;

function write_allowed(i: ingress_t; choice: 0..1+2*PATHS): boolean;
begin
  if choice = 0 then
    return true;
  elsif write_queue[i].count = WRITE_QUEUE then
    return false;
  elsif choice = 1 then
    return writer[i].active;
  endif;
  return !writer[i].active & path_ingress((choice - 2) / 2) = i
         & slot_queue[(choice - 2) / 2].count < path_queue_packets((choice - 2) / 2)
         & (choice % 2 = 0 | path_long_packets((choice - 2) / 2));
end;

-- The head beat of a write queue waits at most WRITE_WAIT cycles, as reads allow
function bank_allowed(i: ingress_t; n: 0..2): boolean;
begin
  return n <= write_queue[i].count
         & (n > 0 | write_queue[i].count = 0 | write_queue[i].wait < WRITE_WAIT - 1);
end;

function release_allowed(e: egress_t; choice: 0..PATHS): boolean;
begin
  if choice = 0 then
    return true;
  elsif path_egress(choice - 1) != e | partner_held[choice - 1] = 0 then
    return false;
  elsif egress_buffer[e].out_left = 0 then
    return true;
  endif;

  -- the partner frees a packet only once it has all of it
  return egress_buffer[e].out_path != choice - 1 | partner_held[choice - 1] > 1;
end;

function fifo_full(i: ingress_t): boolean;
begin
  return end_fifo[i].count = END_FIFO;
end;

function write_path(i: ingress_t; choice: 1..1+2*PATHS): path_t;
begin
  if choice = 1 then return writer[i].path; endif;
  return (choice - 2) / 2;
end;

-- One clock cycle

-- The allocator section may stop only with nothing ready, offered or open, as its sleep controller does
function allocator_idle(): boolean;
begin
  return forall q: path_t do !path_ready(q) end
         & forall e: egress_t do
           !pending[e].valid & !egress_connection[e].open & egress_connection[e].countdown = 0
         end
         & forall i: ingress_t do
           !ingress_connection[i].open & ingress_connection[i].countdown = 0
           & !accepted_grant[i].valid
           & forall ce: egress_t do !choice[i][ce].valid end
         end;
end;

procedure clock(write0: 0..1+2*PATHS; write1: 0..1+2*PATHS; bank0: 0..2; bank1: 0..2;
                hold0: boolean; nap: boolean);
var
  runs: boolean;
  message_seen: boolean;
  enqueue_seen: array [ingress_t] of enqueue_t;
  head_seen: array [ingress_t] of message_t;
  credit_seen: array [egress_t] of credit_message_t;
  write_choice: array [ingress_t] of 0..1+2*PATHS;
  bank_choice: array [ingress_t] of 0..2;
  drain: array [egress_t] of 0..1;
  release: array [egress_t] of 0..PATHS;
  accepted: array [ingress_t] of choice_t;
  accepted_egress: array [ingress_t] of egress_t;
  accepted_beats: array [ingress_t] of beats_t;
  accepted_whole: array [ingress_t] of boolean;
  granted: array [egress_t] of pending_t;
  selected: array [egress_t] of source_t;
  next_choice: array [ingress_t] of array [egress_t] of choice_t;
  credit_delta: array [path_t] of -1..2;
  unlisted_before: array [path_t] of 0..QUEUE_PACKETS;
  listed_before: array [path_t] of 0..LIST_DEPTH;
  grant_arrived: array [path_t] of boolean;
  best: choice_t;
  candidate: path_t;
  enqueued: boolean;
  appended: 0..2;
  listed: boolean;
  p: path_t;
  e: egress_t;
  b: beats_t;
  readable: beats_t;
  found: boolean;
  shift: seq_t;
begin
  write_choice[0] := write0;
  write_choice[1] := write1;
  bank_choice[0] := bank0;
  bank_choice[1] := bank1;

  -- pass messages through the wake FIFOs
  -- A running section takes the held message first and holds the new one behind it, a stopped one holds
  -- each new message, and any message wakes it for the next cycle.
  runs := !allocator_asleep;
  message_seen := false;
  for i: ingress_t do
    if has_entry(held_enqueue[i]) | has_entry(enqueue_boundary[i]) | held_head[i].valid
       | head_boundary[i].valid then
      message_seen := true;
    endif;
    if !runs & has_entry(held_enqueue[i]) & has_entry(enqueue_boundary[i]) then
      error "enqueue wake FIFO overflow";
    endif;
    if !runs & held_head[i].valid & head_boundary[i].valid then
      error "head wake FIFO overflow";
    endif;
    if has_entry(held_enqueue[i]) then
      enqueue_seen[i] := held_enqueue[i];
      held_enqueue[i] := enqueue_boundary[i];
    elsif runs then
      enqueue_seen[i] := enqueue_boundary[i];
    else
      clear_enqueue(enqueue_seen[i]);
      held_enqueue[i] := enqueue_boundary[i];
    endif;
    if held_head[i].valid then
      head_seen[i] := held_head[i];
      held_head[i] := head_boundary[i];
    elsif runs then
      head_seen[i] := head_boundary[i];
    else
      clear_message(head_seen[i]);
      held_head[i] := head_boundary[i];
    endif;
    if !has_entry(held_enqueue[i]) then
      clear_enqueue(held_enqueue[i]);
    endif;
    if !held_head[i].valid then
      clear_message(held_head[i]);
    endif;
  end;
  for ce: egress_t do
    if held_credit[ce].valid | credit_return[ce].valid then
      message_seen := true;
    endif;
    if !runs & held_credit[ce].valid & credit_return[ce].valid then
      error "credit wake FIFO overflow";
    endif;
    if held_credit[ce].valid then
      credit_seen[ce] := held_credit[ce];
      held_credit[ce] := credit_return[ce];
    elsif runs then
      credit_seen[ce] := credit_return[ce];
    else
      credit_seen[ce].valid := false;
      undefine credit_seen[ce].path;
      held_credit[ce] := credit_return[ce];
    endif;
    if !held_credit[ce].valid then
      undefine held_credit[ce].path;
    endif;
  end;
  if !runs then
    for ce: egress_t do
      if pending[ce].valid then
        error "offer held by a stopped allocator";
      endif;
    end;
  endif;

  -- drain every egress and free partner buffers at once, except that path 0's partner may hold a packet
  for ce: egress_t do
    drain[ce] := 0;
    if egress_buffer[ce].stored > 0 then
      drain[ce] := 1;
    endif;
    release[ce] := 0;
    for q: path_t do
      if release[ce] = 0 & release_allowed(ce, q + 1) & !(q = 0 & hold0) then
        release[ce] := q + 1;
      endif;
    end;
  end;
  for q: path_t do
    credit_delta[q] := 0;
  end;

  -- decide the accept stage with the head's beat count and whole flag
  for i: ingress_t do
    accepted[i].valid := false;
    if runs then
      for k: 0..EGRESSES-1 do
        e := (accept_pointer[i] + k) % EGRESSES;
        if pending[e].valid & pending[e].ingress = i then
          if !accepted[i].valid then
            accepted[i].valid := true;
            accepted[i].path := pending[e].path;
            accepted_egress[i] := e;
          else
            credit_delta[pending[e].path] := credit_delta[pending[e].path] + 1;
          endif;
        endif;
      end;
    endif;
    if accepted[i].valid then
      p := accepted[i].path;
      if path_list[p].count = 0 then
        error "accept with an empty path list";
      endif;
      accepted_beats[i] := path_list[p].entry[0];
      accepted_whole[i] := head_whole(p);
    endif;
  end;

  -- decide the grant stage
  for ge: egress_t do
    granted[ge].valid := false;
    if runs & egress_free(ge) then
      best.valid := false;
      for k: 0..INGRESSES-1 do
        alias i: (wrr_pointer[ge] + k) % INGRESSES do
          if choice[i][ge].valid then
            candidate := choice[i][ge].path;
            if path_ready(candidate) & ingress_free(i) then
              if !best.valid then
                best.valid := true;
                best.path := candidate;
              elsif path_priority(candidate) > path_priority(best.path) then
                best.path := candidate;
              endif;
            endif;
          endif;
        end;
      end;
      if best.valid then
        granted[ge].valid := true;
        granted[ge].path := best.path;
        granted[ge].ingress := path_ingress(best.path);
        credit_delta[best.path] := credit_delta[best.path] - 1;
      endif;
    endif;
  end;

  -- choose head paths one cycle ahead
  for i: ingress_t do
    for ce: egress_t do
      next_choice[i][ce] := choice[i][ce];
      if runs then
        next_choice[i][ce].valid := false;
        for q: path_t do
          if path_ingress(q) = i & path_egress(q) = ce & path_list[q].count > 0 & credit[q] > 0 then
            if !next_choice[i][ce].valid then
              next_choice[i][ce].valid := true;
              next_choice[i][ce].path := q;
            elsif path_priority(q) > path_priority(next_choice[i][ce].path) then
              next_choice[i][ce].path := q;
            endif;
          endif;
        end;
      endif;
    end;
  end;

  -- select at each crossbar slice
  for se: egress_t do
    selected[se].valid := false;
  end;
  for i: ingress_t do
    if crossbar_in[i].valid then
      if destination_count[i] = 0 then
        error "crossbar beat with no destination";
      endif;
      e := destination[i][0];
      if selected[e].valid then
        error "two beats at one crossbar slice in one cycle";
      endif;
      selected[e].valid := true;
      selected[e].ingress := i;
    endif;
  end;

  -- take credit returns
  for ce: egress_t do
    if credit_seen[ce].valid then
      p := credit_seen[ce].path;
      credit_delta[p] := credit_delta[p] + 1;
    endif;
  end;

  -- update the path state
  for q: path_t do
    alias i: path_ingress(q) do
      alias list: path_list[q] do
        enqueued := enqueue_seen[i].valid & enqueue_seen[i].slot = path_slot(q);

        if accepted[i].valid & accepted[i].path = q then
          if count_mirror[q] = 0 then
            error "accept with no packet counted";
          endif;
          count_mirror[q] := count_mirror[q] - 1;
          for k: 0..LIST_DEPTH-1 do
            if k + 1 < list.count then
              list.entry[k] := list.entry[k + 1];
            endif;
          end;
          list.count := list.count - 1;
          undefine list.entry[list.count];
        endif;
        if enqueued then
          count_mirror[q] := count_mirror[q] + 1;
        endif;

        -- append listed beat counts
        appended := 0;
        if enqueued & enqueue_seen[i].known then
          list.entry[list.count] := enqueue_seen[i].beats;
          list.count := list.count + 1;
          appended := appended + 1;
        endif;
        if head_seen[i].valid & head_seen[i].slot = path_slot(q) then
          if appended > 0 then
            error "two listings of one path in one cycle";
          endif;
          list.entry[list.count] := head_seen[i].beats;
          list.count := list.count + 1;
        endif;
      end;
    end;

    if credit[q] + credit_delta[q] > path_credits(q) then
      error "credit above the link partner buffer";
    endif;
    credit[q] := credit[q] + credit_delta[q];
  end;

  -- count the packets not yet in the banks
  for q: path_t do
    alias i: path_ingress(q) do
      if enqueue_seen[i].valid & enqueue_seen[i].slot = path_slot(q) then
        if unbanked_packets[q] = QUEUE_PACKETS + 2 then
          error "unbanked packet count overflow";
        endif;
        unbanked_packets[q] := unbanked_packets[q] + 1;
      endif;
      if enqueue_seen[i].ended & enqueue_seen[i].end_slot = path_slot(q) then
        if unbanked_packets[q] = 0 then
          error "end of writes for a path with no unbanked packet";
        endif;
        unbanked_packets[q] := unbanked_packets[q] - 1;
      endif;
    end;
  end;

  -- drain the egress buffers toward the link partners
  for de: egress_t do
    if drain[de] = 1 then
      egress_buffer[de].stored := egress_buffer[de].stored - 1;
      egress_buffer[de].reserved := egress_buffer[de].reserved - 1;
      if egress_buffer[de].out_left = 0 then
        if egress_buffer[de].packets = 0 then
          error "egress beat with no packet";
        endif;
        p := egress_buffer[de].entry[0].path;
        if partner_held[p] = path_credits(p) then
          error "link partner buffer overrun";
        endif;
        partner_held[p] := partner_held[p] + 1;
        egress_buffer[de].out_left := egress_buffer[de].entry[0].beats - 1;
        egress_buffer[de].out_path := p;
        for k: 0..EGRESS_PACKETS-2 do
          if k + 1 < egress_buffer[de].packets then
            egress_buffer[de].entry[k] := egress_buffer[de].entry[k + 1];
          endif;
        end;
        egress_buffer[de].packets := egress_buffer[de].packets - 1;
        undefine egress_buffer[de].entry[egress_buffer[de].packets];
      else
        egress_buffer[de].out_left := egress_buffer[de].out_left - 1;
      endif;
      if egress_buffer[de].out_left = 0 then
        undefine egress_buffer[de].out_path;
      endif;
    endif;
  end;

  -- free link partner buffers
  for re: egress_t do
    if release[re] = 0 then
      credit_return[re].valid := false;
      undefine credit_return[re].path;
    else
      p := release[re] - 1;
      partner_held[p] := partner_held[p] - 1;
      credit_return[re].valid := true;
      credit_return[re].path := p;
    endif;
  end;

  -- write slice outputs into the egress buffers
  for be: egress_t do
    if slice_out[be].valid then
      if egress_buffer[be].stored = EGRESS_BEATS then
        error "egress buffer overrun";
      endif;
      egress_buffer[be].stored := egress_buffer[be].stored + 1;
      if slice_out[be].index = 0 then
        if egress_buffer[be].packets = EGRESS_PACKETS then
          error "egress buffer holds too many packets";
        endif;
        egress_buffer[be].entry[egress_buffer[be].packets].path := slice_out[be].path;
        egress_buffer[be].entry[egress_buffer[be].packets].beats := slice_out[be].beats;
        egress_buffer[be].packets := egress_buffer[be].packets + 1;
      endif;

      -- release the unused part of the reservation
      if slice_out[be].index = slice_out[be].beats - 1 then
        egress_buffer[be].reserved := egress_buffer[be].reserved
                                      - (MAX_BEATS - slice_out[be].beats);
      endif;
    endif;
  end;

  -- register slice outputs and check order per path
  for oe: egress_t do
    clear_beat(slice_out[oe]);

    if selected[oe].valid then
      alias beat: crossbar_in[selected[oe].ingress] do
        if beat.index = 0 then
          if slice_next[oe] != 0 then
            error "packet starts inside another at one egress";
          endif;
          if beat.seq != egress_seq[beat.path] then
            error "packet out of order on its path";
          endif;
          egress_seq[beat.path] := (egress_seq[beat.path] + 1) % SEQS;
          slice_path[oe] := beat.path;
        elsif beat.path != slice_path[oe] | beat.index != slice_next[oe] then
          error "beat out of sequence at an egress";
        endif;
        if beat.index = beat.beats - 1 then
          slice_next[oe] := 0;
          undefine slice_path[oe];
        else
          slice_next[oe] := beat.index + 1;
        endif;

        slice_out[oe].valid := true;
        slice_out[oe].path := beat.path;
        slice_out[oe].index := beat.index;
        slice_out[oe].beats := beat.beats;
      end;
    endif;
  end;

  -- count down and take end notices
  for i: ingress_t do
    ingress_connection[i].countdown := countdown_after(ingress_connection[i].countdown);
  end;
  for ce: egress_t do
    egress_connection[ce].countdown := countdown_after(egress_connection[ce].countdown);
  end;
  for i: ingress_t do
    if crossbar_in[i].valid then
      e := destination[i][0];
      if crossbar_in[i].end_notice & !runs then
        error "end notice at a stopped allocator";
      endif;

      -- ignore the end notices of whole packets, which are served first
      if crossbar_in[i].end_notice & whole_count[i] > 0 then
        if !crossbar_in[i].whole then
          error "end notice of a packet still being written was ignored";
        endif;
        whole_count[i] := whole_count[i] - 1;
      elsif crossbar_in[i].end_notice then
        if crossbar_in[i].whole then
          error "end notice of a whole packet set the countdowns";
        endif;
        if !ingress_connection[i].open | !egress_connection[e].open then
          error "end notice for a closed connection";
        endif;
        ingress_connection[i].open := false;
        ingress_connection[i].countdown := countdown_after(crossbar_in[i].remain);
        egress_connection[e].open := false;
        egress_connection[e].countdown := countdown_after(crossbar_in[i].remain);
      endif;

      -- pop the destination on the last beat
      if crossbar_in[i].index = crossbar_in[i].beats - 1 then
        for k: 0..DESTINATIONS-2 do
          if k + 1 < destination_count[i] then
            destination[i][k] := destination[i][k + 1];
          endif;
        end;
        destination_count[i] := destination_count[i] - 1;
        undefine destination[i][destination_count[i]];
      endif;
    endif;
  end;

  -- note each slot before this cycle's grant and enqueue
  for q: path_t do
    unlisted_before[q] := slot_queue[q].count - slot_queue[q].listed;
    listed_before[q] := slot_queue[q].listed;
    grant_arrived[q] := false;
  end;

  -- run the read engines and move the read pipeline toward the crossbar
  for i: ingress_t do
    crossbar_in[i] := xbi[i];
    xbi[i] := bank_out[i];
    clear_beat(bank_out[i]);
    head_boundary[i] := head_port[i];
    clear_message(head_port[i]);

    if grant_in[i].valid then
      if reader[i].busy then
        error "grant while the read engine is busy";
      endif;
      p := path_of(i, grant_in[i].slot);
      grant_arrived[p] := true;
      alias queue: slot_queue[p] do
        if queue.count = 0 then
          error "grant for an empty slot";
        endif;
        if queue.listed = 0 then
          error "grant for a slot with no listed packet";
        endif;
        if grant_in[i].beats != queue.entry[0].beats then
          error "granted beat count differs from the slot head";
        endif;

        reader[i].busy := true;
        reader[i].path := p;
        reader[i].beats := queue.entry[0].beats;
        reader[i].seq := queue.entry[0].seq;
        reader[i].next := 0;
        reader[i].end_sent := false;
        reader[i].whole := grant_in[i].whole;
        reader[i].unbanked := queue.entry[0].unbanked;
        if reader[i].whole & reader[i].unbanked > 0 then
          error "whole packet read before all its beats are in the banks";
        endif;

        -- move the head on
        for k: 0..QUEUE_PACKETS-2 do
          if k + 1 < queue.count then
            queue.entry[k] := queue.entry[k + 1];
          endif;
        end;
        queue.count := queue.count - 1;
        undefine queue.entry[queue.count];
        queue.listed := queue.listed - 1;

        -- list the oldest unlisted packet
        if queue.count > queue.listed then
          head_port[i].valid := true;
          head_port[i].slot := grant_in[i].slot;
          head_port[i].beats := queue.entry[queue.listed].beats;
          queue.listed := queue.listed + 1;
        endif;
      end;
    endif;

    if reader[i].busy then
      readable := reader[i].beats - reader[i].unbanked;

      -- a beat not yet written leaves as a gap
      if reader[i].next < readable then
        bank_out[i].valid := true;
        bank_out[i].path := reader[i].path;
        bank_out[i].index := reader[i].next;
        bank_out[i].beats := reader[i].beats;
        if reader[i].next = 0 then
          bank_out[i].seq := reader[i].seq;
        endif;
        bank_out[i].end_notice := false;
        if readable = reader[i].beats & !reader[i].end_sent then
          bank_out[i].end_notice := true;
          bank_out[i].remain := reader[i].beats - 1 - reader[i].next;
          bank_out[i].whole := reader[i].whole;
          reader[i].end_sent := true;
        endif;

        if reader[i].next = reader[i].beats - 1 then
          clear_reader(reader[i]);
        else
          reader[i].next := reader[i].next + 1;
          undefine reader[i].seq;
        endif;
      endif;
    endif;
  end;

  -- write the ingress queues and list what the rule allows
  for i: ingress_t do
    enqueue_boundary[i] := enqueue_port[i];
    clear_enqueue(enqueue_port[i]);

    -- send one end of writes
    alias fifo: end_fifo[i] do
      if fifo.count > 0 then
        enqueue_port[i].ended := true;
        enqueue_port[i].end_slot := fifo.entry[0];
        for k: 0..END_FIFO-2 do
          if k + 1 < fifo.count then
            fifo.entry[k] := fifo.entry[k + 1];
          endif;
        end;
        fifo.count := fifo.count - 1;
        undefine fifo.entry[fifo.count];
      endif;
    end;

    -- write the oldest committed beats to their banks
    -- The read engine issues its reads before this, so a beat is readable from the next cycle.
    alias wq: write_queue[i] do
      for n: 1..2 do
        if n <= bank_choice[i] then
          p := wq.entry[0];
          for k: 0..WRITE_QUEUE-2 do
            if k + 1 < wq.count then
              wq.entry[k] := wq.entry[k + 1];
            endif;
          end;
          wq.count := wq.count - 1;
          undefine wq.entry[wq.count];

          b := 1;
          found := false;
          if reader[i].busy & reader[i].path = p then
            if reader[i].unbanked > 0 then
              found := true;
              reader[i].unbanked := reader[i].unbanked - 1;
              b := reader[i].unbanked;
            endif;
          endif;
          for k: 0..QUEUE_PACKETS-1 do
            if !found & k < slot_queue[p].count then
              if slot_queue[p].entry[k].unbanked > 0 then
                found := true;
                slot_queue[p].entry[k].unbanked := slot_queue[p].entry[k].unbanked - 1;
                b := slot_queue[p].entry[k].unbanked;
              endif;
            endif;
          end;
          if !found then
            error "bank write for no packet";
          endif;

          if b = 0 then
            if fifo_full(i) then
              error "end FIFO overflow";
            endif;
            end_fifo[i].entry[end_fifo[i].count] := path_slot(p);
            end_fifo[i].count := end_fifo[i].count + 1;
          endif;
        endif;
      end;
      if bank_choice[i] > 0 | wq.count = 0 then
        wq.wait := 0;
      else
        wq.wait := wq.wait + 1;
      endif;
    end;

    -- commit a beat behind the waiting ones
    if write_choice[i] >= 1 then
      if write_queue[i].count = WRITE_QUEUE then
        error "write queue overflow";
      endif;
      write_queue[i].entry[write_queue[i].count] := write_path(i, write_choice[i]);
      write_queue[i].count := write_queue[i].count + 1;
    endif;

    if write_choice[i] = 1 then
      writer[i].left := writer[i].left - 1;
      if writer[i].left = 0 then
        clear_writer(writer[i]);
      endif;

    elsif write_choice[i] >= 2 then
      p := (write_choice[i] - 2) / 2;
      if write_choice[i] % 2 = 0 then
        b := 1;
      else
        b := MAX_BEATS;
      endif;

      -- a same-cycle grant frees a place in the list
      listed := unlisted_before[p] = 0;
      if grant_arrived[p] then
        listed := listed & listed_before[p] - 1 < LIST_DEPTH;
      else
        listed := listed & listed_before[p] < LIST_DEPTH;
      endif;

      alias queue: slot_queue[p] do
        queue.entry[queue.count].beats := b;
        queue.entry[queue.count].seq := commit_seq[p];
        queue.entry[queue.count].unbanked := b;
        queue.count := queue.count + 1;
        if listed then
          queue.listed := queue.listed + 1;
        endif;
      end;
      commit_seq[p] := (commit_seq[p] + 1) % SEQS;

      enqueue_port[i].valid := true;
      enqueue_port[i].slot := path_slot(p);
      enqueue_port[i].beats := b;
      enqueue_port[i].known := listed;

      if b > 1 then
        writer[i].active := true;
        writer[i].path := p;
        writer[i].beats := b;
        writer[i].left := b - 1;
      endif;
    endif;
  end;

  -- move the grants toward the partitions
  for i: ingress_t do
    if grant_in[i].valid & grant_port[i].valid then
      if grant_in[i].slot = grant_port[i].slot then
        error "grants to one slot in consecutive cycles";
      endif;
    endif;
    grant_in[i] := grant_port[i];
    grant_port[i] := accepted_grant[i];
    clear_grant(accepted_grant[i]);
  end;

  -- apply the accepts
  for i: ingress_t do
    if accepted[i].valid then
      p := accepted[i].path;
      e := accepted_egress[i];
      if ingress_connection[i].open | egress_connection[e].open then
        error "accept on an open connection";
      endif;

      -- a whole packet is timed from its beat count, any other one waits for its end notice
      if accepted_whole[i] then
        ingress_connection[i].countdown := accepted_beats[i] + WHOLE_LEAD;
        egress_connection[e].countdown := accepted_beats[i] + WHOLE_LEAD;
        if whole_count[i] = DESTINATIONS then
          error "whole packet count overflow";
        endif;
        whole_count[i] := whole_count[i] + 1;
      else
        ingress_connection[i].open := true;
        ingress_connection[i].countdown := 0;
        egress_connection[e].open := true;
        egress_connection[e].countdown := 0;
      endif;

      if destination_count[i] = DESTINATIONS then
        error "destination queue overflow";
      endif;
      destination[i][destination_count[i]] := e;
      destination_count[i] := destination_count[i] + 1;

      if egress_buffer[e].reserved + MAX_BEATS > EGRESS_BEATS then
        error "egress reservation beyond the buffer";
      endif;
      egress_buffer[e].reserved := egress_buffer[e].reserved + MAX_BEATS;

      accepted_grant[i].valid := true;
      accepted_grant[i].slot := path_slot(p);
      accepted_grant[i].beats := accepted_beats[i];
      accepted_grant[i].whole := accepted_whole[i];
      accept_pointer[i] := (e + 1) % EGRESSES;

      -- count only accepted grants toward the weight
      if i = wrr_pointer[e] then
        wrr_used[e] := wrr_used[e] + 1;
      else
        wrr_pointer[e] := i;
        wrr_used[e] := 1;
      endif;
      if wrr_used[e] >= max_weight(p) then
        wrr_pointer[e] := (i + 1) % INGRESSES;
        wrr_used[e] := 0;
      endif;

      -- reset pointers that choose among one candidate
      -- With packets on one side only the pointer never changes a choice, so it is held at reset.
      if !egress_contended(e) then
        wrr_pointer[e] := 0;
        wrr_used[e] := 0;
      endif;
      if !ingress_contended(i) then
        accept_pointer[i] := 0;
      endif;
    endif;
  end;

  -- register the grants
  for ge: egress_t do
    pending[ge] := granted[ge];
    if !granted[ge].valid then
      undefine pending[ge].ingress;
      undefine pending[ge].path;
    endif;
  end;

  -- restart the sequence numbers of a path with no header between commit and slice
  for q: path_t do
    if slot_queue[q].count = 0
       & !exists i: ingress_t do
           (reader[i].busy & reader[i].path = q & reader[i].next = 0)
           | (bank_out[i].valid & bank_out[i].index = 0 & bank_out[i].path = q)
           | (xbi[i].valid & xbi[i].index = 0 & xbi[i].path = q)
           | (crossbar_in[i].valid & crossbar_in[i].index = 0 & crossbar_in[i].path = q)
         end then
      if commit_seq[q] != egress_seq[q] then
        error "sequence numbers of a drained path disagree";
      endif;
      commit_seq[q] := 0;
      egress_seq[q] := 0;
    endif;
  end;

  -- renumber each path so that its next packet at the egress has sequence number 0
  -- Only equal numbers and successors are compared, so a state and its renumbered copy behave alike.
  for q: path_t do
    shift := egress_seq[q];
    if shift != 0 then
      egress_seq[q] := 0;
      commit_seq[q] := (commit_seq[q] + SEQS - shift) % SEQS;
      for k: 0..QUEUE_PACKETS-1 do
        if k < slot_queue[q].count then
          slot_queue[q].entry[k].seq := (slot_queue[q].entry[k].seq + SEQS - shift) % SEQS;
        endif;
      end;
      for i: ingress_t do
        if reader[i].busy & reader[i].path = q & reader[i].next = 0 then
          reader[i].seq := (reader[i].seq + SEQS - shift) % SEQS;
        endif;
        if bank_out[i].valid & bank_out[i].path = q & bank_out[i].index = 0 then
          bank_out[i].seq := (bank_out[i].seq + SEQS - shift) % SEQS;
        endif;
        if xbi[i].valid & xbi[i].path = q & xbi[i].index = 0 then
          xbi[i].seq := (xbi[i].seq + SEQS - shift) % SEQS;
        endif;
        if crossbar_in[i].valid & crossbar_in[i].path = q & crossbar_in[i].index = 0 then
          crossbar_in[i].seq := (crossbar_in[i].seq + SEQS - shift) % SEQS;
        endif;
      end;
    endif;
  end;

  for i: ingress_t do
    for ce: egress_t do
      choice[i][ce] := next_choice[i][ce];
      if !next_choice[i][ce].valid then
        undefine choice[i][ce].path;
      endif;
    end;
  end;

  -- wake on any message, or stop after an idle cycle when the environment says so
  if message_seen then
    allocator_asleep := false;
  elsif runs & nap & allocator_idle() then
    allocator_asleep := true;
  endif;
end;

function drained(): boolean;
begin
  return forall p: path_t do
           slot_queue[p].count = 0 & credit[p] = path_credits(p) & partner_held[p] = 0
           & path_list[p].count = 0 & count_mirror[p] = 0 & unbanked_packets[p] = 0
         end
         & forall i: ingress_t do
           !writer[i].active & !reader[i].busy & !grant_in[i].valid & !grant_port[i].valid
           & !accepted_grant[i].valid & !head_port[i].valid & !head_boundary[i].valid
           & !has_entry(enqueue_port[i]) & !has_entry(enqueue_boundary[i])
           & !bank_out[i].valid & !xbi[i].valid & !crossbar_in[i].valid
           & write_queue[i].count = 0 & end_fifo[i].count = 0 & whole_count[i] = 0 & !ingress_connection[i].open
           & !has_entry(held_enqueue[i]) & !held_head[i].valid
         end
         & forall e: egress_t do
           egress_buffer[e].reserved = 0 & !egress_connection[e].open & !pending[e].valid
           & !slice_out[e].valid & !credit_return[e].valid & !held_credit[e].valid
         end;
end;

-- Ingress 1 writes each beat in the next cycle, because its single 1-beat packet gains nothing from a delay
ruleset option0: 0..4; option1: 0..1; bank0: 0..2; hold0: boolean; nap: boolean do
  rule "clock with free inputs"
    !draining
    & write_allowed(0, write_option(0, option0)) & write_allowed(1, write_option(1, option1))
    & bank_allowed(0, bank0)
    & (!hold0 | partner_held[0] > 0)
    & (!nap | !allocator_asleep & allocator_idle())
  ==>
  begin
    clock(write_option(0, option0), write_option(1, option1), bank0, write_queue[1].count, hold0, nap);
  end;
end;

rule "stop new packets"
  !draining & !drained()
==>
begin
  draining := true;
end;

-- Finish written packets, drain every egress and free every partner buffer.
-- A state that this rule leaves unchanged short of drained is a deadlock.
rule "clock while draining"
  draining
==>
var
  write_beat: array [ingress_t] of 0..1;
  bank_write: array [ingress_t] of 0..1;
begin
  for i: ingress_t do
    write_beat[i] := 0;
    if writer[i].active & write_queue[i].count < WRITE_QUEUE then
      write_beat[i] := 1;
    endif;
    bank_write[i] := 0;
    if write_queue[i].count > 0 then
      bank_write[i] := 1;
    endif;
  end;

  clock(write_beat[0], write_beat[1], bank_write[0], bank_write[1], false, false);
  if drained() then
    draining := false;
  endif;
end;

ruleset start_config: config_t do startstate "reset"
begin
  config := start_config;
  draining := false;
  for i: ingress_t do
    clear_writer(writer[i]);
    clear_reader(reader[i]);
    clear_grant(grant_in[i]);
    clear_grant(grant_port[i]);
    clear_grant(accepted_grant[i]);
    clear_beat(bank_out[i]);
    clear_beat(xbi[i]);
    clear_beat(crossbar_in[i]);
    clear_enqueue(enqueue_port[i]);
    clear_enqueue(enqueue_boundary[i]);
    clear_enqueue(held_enqueue[i]);
    clear_message(head_port[i]);
    clear_message(head_boundary[i]);
    clear_message(held_head[i]);
    write_queue[i].count := 0;
    write_queue[i].wait := 0;
    undefine write_queue[i].entry;
    end_fifo[i].count := 0;
    undefine end_fifo[i].entry;
    accept_pointer[i] := 0;
    ingress_connection[i].open := false;
    ingress_connection[i].countdown := 0;
    whole_count[i] := 0;
    destination_count[i] := 0;
    undefine destination[i];
    for ce: egress_t do
      choice[i][ce].valid := false;
      undefine choice[i][ce].path;
    end;
  end;

  for p: path_t do
    slot_queue[p].count := 0;
    slot_queue[p].listed := 0;
    undefine slot_queue[p].entry;
    commit_seq[p] := 0;
    count_mirror[p] := 0;
    unbanked_packets[p] := 0;
    path_list[p].count := 0;
    undefine path_list[p].entry;
    credit[p] := path_credits(p);
    egress_seq[p] := 0;
    partner_held[p] := 0;
  end;

  for e: egress_t do
    undefine pending[e];
    pending[e].valid := false;
    wrr_pointer[e] := 0;
    wrr_used[e] := 0;
    egress_connection[e].open := false;
    egress_connection[e].countdown := 0;
    clear_beat(slice_out[e]);
    undefine slice_path[e];
    slice_next[e] := 0;
    egress_buffer[e].stored := 0;
    egress_buffer[e].reserved := 0;
    egress_buffer[e].packets := 0;
    undefine egress_buffer[e].entry;
    egress_buffer[e].out_left := 0;
    undefine egress_buffer[e].out_path;
    undefine credit_return[e];
    credit_return[e].valid := false;
    undefine held_credit[e];
    held_credit[e].valid := false;
  end;

  allocator_asleep := false;
end; end;

invariant "credit never below zero"
  forall p: path_t do credit[p] >= 0 end;

invariant "reservation covers the stored beats"
  forall e: egress_t do egress_buffer[e].stored <= egress_buffer[e].reserved end;

invariant "path list within its depth"
  forall p: path_t do path_list[p].count <= LIST_DEPTH end;

invariant "path list is the front of its slot queue"
  forall p: path_t do
    path_list[p].count + grants_in_flight(p) + listings_in_flight(p) = slot_queue[p].listed
    & forall k: 0..LIST_DEPTH do
        k >= path_list[p].count
        | (grants_in_flight(p) + k < slot_queue[p].count
           & path_list[p].entry[k] = slot_queue[p].entry[grants_in_flight(p) + k].beats)
      end
  end;

invariant "unlisted packets wait only behind a full list"
  forall p: path_t do
    slot_queue[p].listed <= slot_queue[p].count
    & (slot_queue[p].count = slot_queue[p].listed | slot_queue[p].listed = LIST_DEPTH)
  end;

invariant "count mirror follows the slot"
  forall p: path_t do
    count_mirror[p] + enqueues_in_flight(p) + grants_in_flight(p) = slot_queue[p].count
  end;

invariant "unbanked count follows the bank writes"
  forall p: path_t do
    unbanked_packets[p] + enqueues_in_flight(p) = unbanked_at_partition(p) + ends_in_flight(p)
  end;

-- Cases the run must reach

cover "one slot granted twice within the grant pipeline"
  accepted_grant[0].valid & grant_in[0].valid
  & accepted_grant[0].slot = 0 & grant_in[0].slot = 0;

cover "one ingress granted toward two egresses back to back"
  accepted_grant[0].valid & grant_in[0].valid & accepted_grant[0].slot != grant_in[0].slot;

cover "one egress granted from two ingresses back to back"
  (accepted_grant[1].valid & grant_in[0].valid & grant_in[0].slot = 0)
  | (accepted_grant[0].valid & accepted_grant[0].slot = 0 & grant_in[1].valid);

cover "three whole packets of one ingress in flight"
  whole_count[0] = 3;

cover "packet granted while still being written"
  reader[0].busy & reader[0].unbanked > 0;

cover "full path list"
  path_list[0].count = LIST_DEPTH;

cover "two unlisted packets in a slot"
  slot_queue[0].count = slot_queue[0].listed + 2;

cover "head message listing a packet"
  head_port[0].valid;

cover "ignored end notice"
  crossbar_in[0].valid & crossbar_in[0].end_notice & whole_count[0] > 0;

cover "end notice of a cut-through packet"
  crossbar_in[0].valid & crossbar_in[0].end_notice & whole_count[0] = 0
  & crossbar_in[0].index > 0;

cover "message held while the allocator wakes"
  has_entry(held_enqueue[0]) | held_head[0].valid | held_credit[0].valid;

cover "two ends waiting in the end FIFO"
  end_fifo[0].count = 2;

cover "end behind a later enqueue message"
  unbanked_packets[0] = 2;

cover "beat waiting its longest for a bank"
  write_queue[0].count > 0 & write_queue[0].wait = WRITE_WAIT - 1;
