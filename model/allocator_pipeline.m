-- Allocator pipeline, cycle by cycle

const
  INGRESSES: 2;
  EGRESSES: 2;
  PATHS: 3;
  SLOTS: 2;
  QUEUE_PACKETS: 2;
  MAX_BEATS: 5;
  EGRESS_BEATS: 10;
  GRANT_TO_BEAT: 3;
  SEQS: 2;

type
  ingress_t: 0..INGRESSES-1;
  egress_t: 0..EGRESSES-1;
  path_t: 0..PATHS-1;
  slot_t: 0..SLOTS-1;
  beats_t: 0..MAX_BEATS;
  index_t: 0..MAX_BEATS-1;
  seq_t: 0..SEQS-1;
  countdown_t: 0..MAX_BEATS;

  queued_packet_t: record
    beats: beats_t;
    seq: seq_t;
  end;

  slot_queue_t: record
    count: 0..QUEUE_PACKETS;
    entry: array [0..QUEUE_PACKETS-1] of queued_packet_t;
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
    from_writer: boolean;
    end_sent: boolean;
  end;

  message_t: record
    valid: boolean;
    slot: slot_t;
    beats: beats_t;
  end;

  beat_t: record
    valid: boolean;
    path: path_t;
    seq: seq_t;
    index: index_t;
    beats: beats_t;
    end_notice: boolean;
    remain: countdown_t;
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
    packets: 0..2;
    entry: array [0..1] of descriptor_t;
    out_left: beats_t;
    out_path: path_t;
  end;

  credit_message_t: record
    valid: boolean;
    path: path_t;
  end;

var
  draining: boolean;

  -- ingress partitions
  writer: array [ingress_t] of writer_t;
  slot_queue: array [path_t] of slot_queue_t;
  commit_seq: array [path_t] of seq_t;
  reader: array [ingress_t] of reader_t;
  grant_in: array [ingress_t] of message_t;
  enqueue_message: array [ingress_t] of message_t;
  head_message: array [ingress_t] of message_t;
  crossbar_in: array [ingress_t] of beat_t;

  -- top path state
  count_mirror: array [path_t] of 0..QUEUE_PACKETS;
  head_known: array [path_t] of boolean;
  waiting: array [path_t] of boolean;
  credit: array [path_t] of -1..2;

  -- allocator
  choice: array [ingress_t] of array [egress_t] of choice_t;
  pending: array [egress_t] of pending_t;
  wrr_pointer: array [egress_t] of ingress_t;
  wrr_used: array [egress_t] of 0..255;
  accept_pointer: array [ingress_t] of egress_t;
  ingress_connection: array [ingress_t] of connection_t;
  egress_connection: array [egress_t] of connection_t;
  destination_count: array [ingress_t] of 0..2;
  destination: array [ingress_t] of array [0..1] of egress_t;

  -- crossbar, egress buffers and link partners
  slice_out: array [egress_t] of beat_t;
  slice_path: array [egress_t] of path_t;
  slice_next: array [egress_t] of 0..MAX_BEATS;
  egress_seq: array [path_t] of seq_t;
  egress_buffer: array [egress_t] of egress_buffer_t;
  partner_held: array [path_t] of 0..2;
  credit_return: array [egress_t] of credit_message_t;

  -- the allocator section's clock and the wake FIFOs in front of it
  allocator_asleep: boolean;
  held_enqueue: array [ingress_t] of message_t;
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

function path_queue_packets(p: path_t): 1..QUEUE_PACKETS;
begin
  if p = 0 then return QUEUE_PACKETS; endif;
  return 1;
end;

function path_credits(p: path_t): 0..2;
begin
  return 1;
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

-- Eligibility terms

function path_ready(p: path_t): boolean;
begin
  return head_known[p] & credit[p] > 0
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

function release_choice(k: 0..2): 0..PATHS;
begin
  switch k
    case 0: return 0;
    case 1: return 1 + 0;
  endswitch;
  return 1 + 2;
end;

function write_allowed(i: ingress_t; choice: 0..1+2*PATHS): boolean;
begin
  if choice = 0 then
    return true;
  elsif choice = 1 then
    return writer[i].active;
  endif;
  return !writer[i].active & path_ingress((choice - 2) / 2) = i
         & slot_queue[(choice - 2) / 2].count < path_queue_packets((choice - 2) / 2)
         & (choice % 2 = 0 | path_long_packets((choice - 2) / 2));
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
           & forall ce: egress_t do !choice[i][ce].valid end
         end;
end;

procedure clock(write0: 0..1+2*PATHS; write1: 0..1+2*PATHS; drain0: 0..1; release0: 0..PATHS;
                nap: boolean);
var
  runs: boolean;
  message_seen: boolean;
  enqueue_seen: array [ingress_t] of message_t;
  head_seen: array [ingress_t] of message_t;
  credit_seen: array [egress_t] of credit_message_t;
  write_choice: array [ingress_t] of 0..1+2*PATHS;
  drain: array [egress_t] of 0..1;
  release: array [egress_t] of 0..PATHS;
  accepted: array [ingress_t] of choice_t;
  accepted_egress: array [ingress_t] of egress_t;
  granted: array [egress_t] of pending_t;
  selected: array [egress_t] of source_t;
  next_choice: array [ingress_t] of array [egress_t] of choice_t;
  credit_delta: array [path_t] of -1..2;
  best: choice_t;
  candidate: path_t;
  enqueued: boolean;
  headed: boolean;
  p: path_t;
  e: egress_t;
  b: beats_t;
  readable: beats_t;
begin
  write_choice[0] := write0;
  write_choice[1] := write1;

  -- pass messages through the wake FIFOs
  -- A running section takes the held message first and holds the new one behind it, a stopped one holds
  -- each new message, and any message wakes it for the next cycle.
  runs := !allocator_asleep;
  message_seen := false;
  for i: ingress_t do
    if held_enqueue[i].valid | enqueue_message[i].valid | held_head[i].valid | head_message[i].valid then
      message_seen := true;
    endif;
    if !runs & held_enqueue[i].valid & enqueue_message[i].valid then
      error "enqueue wake FIFO overflow";
    endif;
    if !runs & held_head[i].valid & head_message[i].valid then
      error "head wake FIFO overflow";
    endif;
    if held_enqueue[i].valid then
      enqueue_seen[i] := held_enqueue[i];
      held_enqueue[i] := enqueue_message[i];
    elsif runs then
      enqueue_seen[i] := enqueue_message[i];
    else
      enqueue_seen[i].valid := false;
      undefine enqueue_seen[i].slot;
      undefine enqueue_seen[i].beats;
      held_enqueue[i] := enqueue_message[i];
    endif;
    if held_head[i].valid then
      head_seen[i] := held_head[i];
      held_head[i] := head_message[i];
    elsif runs then
      head_seen[i] := head_message[i];
    else
      head_seen[i].valid := false;
      undefine head_seen[i].slot;
      undefine head_seen[i].beats;
      held_head[i] := head_message[i];
    endif;
    if !held_enqueue[i].valid then
      undefine held_enqueue[i].slot;
      undefine held_enqueue[i].beats;
    endif;
    if !held_head[i].valid then
      undefine held_head[i].slot;
      undefine held_head[i].beats;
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

  -- let only egress 0 stall its tx and hold its partner's credits
  drain[0] := drain0;
  release[0] := release0;
  for ce: egress_t do
    if ce != 0 then
      drain[ce] := 0;
      if egress_buffer[ce].stored > 0 then
        drain[ce] := 1;
      endif;
      release[ce] := 0;
      for q: path_t do
        if release[ce] = 0 & release_allowed(ce, q + 1) then
          release[ce] := q + 1;
        endif;
      end;
    endif;
  end;
  for q: path_t do
    credit_delta[q] := 0;
  end;

  -- decide the accept stage
  for i: ingress_t do
    accepted[i].valid := false;
    for k: 0..EGRESSES-1 do
      if runs then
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
      endif;
    end;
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
        if path_ingress(q) = i & path_egress(q) = ce & head_known[q] & credit[q] > 0 then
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
      enqueued := enqueue_seen[i].valid & enqueue_seen[i].slot = path_slot(q);
      headed := head_seen[i].valid & head_seen[i].slot = path_slot(q);

      if accepted[i].valid & accepted[i].path = q then
        if count_mirror[q] = 0 then
          error "accept with no packet counted";
        endif;
        if headed then
          error "head message for a path being accepted";
        endif;
        if enqueued then
          count_mirror[q] := count_mirror[q] + 1;
        endif;
        count_mirror[q] := count_mirror[q] - 1;
        head_known[q] := false;
        waiting[q] := true;

      elsif headed then
        if !waiting[q] then
          error "head message while not waiting";
        endif;
        waiting[q] := false;
        if enqueued then
          count_mirror[q] := count_mirror[q] + 1;
        endif;
        if head_seen[i].beats != 0 | enqueued then
          head_known[q] := true;
        elsif count_mirror[q] > 0 then
          error "head message says empty while packets are counted";
        endif;

      elsif enqueued then
        if count_mirror[q] = 0 & !waiting[q] then
          head_known[q] := true;
        endif;
        count_mirror[q] := count_mirror[q] + 1;
      endif;
    end;

    if credit[q] + credit_delta[q] > path_credits(q) then
      error "credit above the link partner buffer";
    endif;
    credit[q] := credit[q] + credit_delta[q];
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
        if egress_buffer[de].packets = 2 then
          egress_buffer[de].entry[0] := egress_buffer[de].entry[1];
        endif;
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
    clear slice_out[oe];
    slice_out[oe].valid := false;
    undefine slice_out[oe].path;
    undefine slice_out[oe].index;
    undefine slice_out[oe].beats;
    undefine slice_out[oe].seq;
    undefine slice_out[oe].end_notice;
    undefine slice_out[oe].remain;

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
      if crossbar_in[i].end_notice then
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
        if destination_count[i] = 2 then
          destination[i][0] := destination[i][1];
        endif;
        destination_count[i] := destination_count[i] - 1;
        undefine destination[i][destination_count[i]];
      endif;
    endif;
  end;

  -- run the read engines
  for i: ingress_t do
    clear crossbar_in[i];
    crossbar_in[i].valid := false;
    undefine crossbar_in[i].path;
    undefine crossbar_in[i].seq;
    undefine crossbar_in[i].index;
    undefine crossbar_in[i].beats;
    undefine crossbar_in[i].end_notice;
    undefine crossbar_in[i].remain;
    clear head_message[i];
    head_message[i].valid := false;
    undefine head_message[i].slot;
    undefine head_message[i].beats;

    if grant_in[i].valid then
      if reader[i].busy then
        error "grant while the read engine is busy";
      endif;
      p := path_of(i, grant_in[i].slot);
      if slot_queue[p].count = 0 then
        error "grant for an empty slot";
      endif;
      reader[i].busy := true;
      reader[i].path := p;
      reader[i].beats := slot_queue[p].entry[0].beats;
      reader[i].seq := slot_queue[p].entry[0].seq;
      reader[i].next := 0;
      reader[i].end_sent := false;
      reader[i].from_writer := writer[i].active & slot_queue[p].count = 1;
      if reader[i].from_writer then
        reader[i].from_writer := writer[i].path = p;
      endif;

      head_message[i].valid := true;
      head_message[i].slot := grant_in[i].slot;
      if slot_queue[p].count > 1 then
        head_message[i].beats := slot_queue[p].entry[1].beats;
      else
        head_message[i].beats := 0;
      endif;
    endif;

    if reader[i].busy then
      if reader[i].from_writer then
        readable := writer[i].beats - writer[i].left;
      else
        readable := reader[i].beats;
      endif;

      -- a beat not yet written leaves as a gap
      if reader[i].next < readable then
        crossbar_in[i].valid := true;
        crossbar_in[i].path := reader[i].path;
        crossbar_in[i].index := reader[i].next;
        crossbar_in[i].beats := reader[i].beats;
        if reader[i].next = 0 then
          crossbar_in[i].seq := reader[i].seq;
        endif;
        crossbar_in[i].end_notice := false;
        if readable = reader[i].beats & !reader[i].end_sent then
          crossbar_in[i].end_notice := true;
          crossbar_in[i].remain := reader[i].beats - 1 - reader[i].next;
          reader[i].end_sent := true;
        endif;

        -- free the packet and its ingress credit after the last beat
        if reader[i].next = reader[i].beats - 1 then
          p := reader[i].path;
          if slot_queue[p].count = 2 then
            slot_queue[p].entry[0] := slot_queue[p].entry[1];
          endif;
          slot_queue[p].count := slot_queue[p].count - 1;
          undefine slot_queue[p].entry[slot_queue[p].count];
          clear reader[i];
          reader[i].busy := false;
          undefine reader[i].path;
          undefine reader[i].beats;
          undefine reader[i].seq;
          undefine reader[i].next;
          undefine reader[i].from_writer;
          undefine reader[i].end_sent;
        else
          reader[i].next := reader[i].next + 1;
        endif;
      endif;
    endif;
  end;

  -- write the ingress queues
  for i: ingress_t do
    clear enqueue_message[i];
    enqueue_message[i].valid := false;
    undefine enqueue_message[i].slot;
    undefine enqueue_message[i].beats;

    if write_choice[i] = 1 then
      writer[i].left := writer[i].left - 1;
      if writer[i].left = 0 then
        if reader[i].busy then
          reader[i].from_writer := false;
        endif;
        clear writer[i];
        writer[i].active := false;
        undefine writer[i].path;
        undefine writer[i].beats;
        undefine writer[i].left;
      endif;

    elsif write_choice[i] >= 2 then
      p := (write_choice[i] - 2) / 2;
      if write_choice[i] % 2 = 0 then
        b := 1;
      else
        b := MAX_BEATS;
      endif;
      slot_queue[p].entry[slot_queue[p].count].beats := b;
      slot_queue[p].entry[slot_queue[p].count].seq := commit_seq[p];
      slot_queue[p].count := slot_queue[p].count + 1;
      commit_seq[p] := (commit_seq[p] + 1) % SEQS;
      enqueue_message[i].valid := true;
      enqueue_message[i].slot := path_slot(p);
      enqueue_message[i].beats := b;

      -- report a packet that becomes the new head in the grant cycle
      if head_message[i].valid then
        if head_message[i].slot = path_slot(p) & head_message[i].beats = 0 then
          head_message[i].beats := b;
        endif;
      endif;

      if b > 1 then
        writer[i].active := true;
        writer[i].path := p;
        writer[i].beats := b;
        writer[i].left := b - 1;
      endif;
    endif;
  end;

  -- apply the accepts
  for i: ingress_t do
    clear grant_in[i];
    grant_in[i].valid := false;
    undefine grant_in[i].slot;
    undefine grant_in[i].beats;

    if accepted[i].valid then
      p := accepted[i].path;
      e := accepted_egress[i];
      if ingress_connection[i].open | egress_connection[e].open then
        error "accept on an open connection";
      endif;
      ingress_connection[i].open := true;
      ingress_connection[i].countdown := 0;
      egress_connection[e].open := true;
      egress_connection[e].countdown := 0;

      if destination_count[i] = 2 then
        error "destination queue overflow";
      endif;
      destination[i][destination_count[i]] := e;
      destination_count[i] := destination_count[i] + 1;

      if egress_buffer[e].reserved + MAX_BEATS > EGRESS_BEATS then
        error "egress reservation beyond the buffer";
      endif;
      egress_buffer[e].reserved := egress_buffer[e].reserved + MAX_BEATS;

      grant_in[i].valid := true;
      grant_in[i].slot := path_slot(p);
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
       & !exists i: ingress_t do crossbar_in[i].valid & crossbar_in[i].index = 0
                                & crossbar_in[i].path = q end then
      if commit_seq[q] != egress_seq[q] then
        error "sequence numbers of a drained path disagree";
      endif;
      commit_seq[q] := 0;
      egress_seq[q] := 0;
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
           & !head_known[p] & !waiting[p]
         end
         & forall i: ingress_t do
           !writer[i].active & !reader[i].busy & !grant_in[i].valid
           & !head_message[i].valid & !enqueue_message[i].valid & !crossbar_in[i].valid
         end
         & forall e: egress_t do
           egress_buffer[e].reserved = 0 & !egress_connection[e].open & !pending[e].valid
           & !slice_out[e].valid & !credit_return[e].valid & !held_credit[e].valid
         end
         & forall i: ingress_t do !held_enqueue[i].valid & !held_head[i].valid end;
end;

ruleset option0: 0..4; option1: 0..1; drain0: 0..1; release_option: 0..2; nap: boolean do
  rule "clock with free inputs"
    !draining
    & write_allowed(0, write_option(0, option0)) & write_allowed(1, write_option(1, option1))
    & (drain0 = 0 | egress_buffer[0].stored > 0)
    & release_allowed(0, release_choice(release_option))
  ==>
  begin
    clock(write_option(0, option0), write_option(1, option1), drain0,
          release_choice(release_option), nap);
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
  drain0: 0..1;
  release0: 0..PATHS;
begin
  for i: ingress_t do
    write_beat[i] := 0;
    if writer[i].active then
      write_beat[i] := 1;
    endif;
  end;
  drain0 := 0;
  if egress_buffer[0].stored > 0 then
    drain0 := 1;
  endif;
  release0 := 0;
  for q: path_t do
    if release0 = 0 & release_allowed(0, q + 1) then
      release0 := q + 1;
    endif;
  end;

  clock(write_beat[0], write_beat[1], drain0, release0, false);
  if drained() then
    draining := false;
  endif;
end;

startstate "reset"
begin
  draining := false;
  for i: ingress_t do
    clear writer[i];
    writer[i].active := false;
    undefine writer[i].path;
    undefine writer[i].beats;
    undefine writer[i].left;
    clear reader[i];
    reader[i].busy := false;
    undefine reader[i].path;
    undefine reader[i].beats;
    undefine reader[i].seq;
    undefine reader[i].next;
    undefine reader[i].from_writer;
    undefine reader[i].end_sent;
    undefine grant_in[i];
    grant_in[i].valid := false;
    undefine enqueue_message[i];
    enqueue_message[i].valid := false;
    undefine head_message[i];
    head_message[i].valid := false;
    undefine crossbar_in[i];
    crossbar_in[i].valid := false;
    accept_pointer[i] := 0;
    ingress_connection[i].open := false;
    ingress_connection[i].countdown := 0;
    destination_count[i] := 0;
    undefine destination[i];
    for ce: egress_t do
      choice[i][ce].valid := false;
      undefine choice[i][ce].path;
    end;
  end;

  for p: path_t do
    slot_queue[p].count := 0;
    undefine slot_queue[p].entry;
    commit_seq[p] := 0;
    count_mirror[p] := 0;
    head_known[p] := false;
    waiting[p] := false;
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
    undefine slice_out[e];
    slice_out[e].valid := false;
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
  for i: ingress_t do
    undefine held_enqueue[i];
    held_enqueue[i].valid := false;
    undefine held_head[i];
    held_head[i].valid := false;
  end;
end;

invariant "credit never below zero"
  forall p: path_t do credit[p] >= 0 end;

invariant "reservation covers the stored beats"
  forall e: egress_t do egress_buffer[e].stored <= egress_buffer[e].reserved end;
