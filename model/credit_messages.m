-- Credit and message protocol

const
  PATHS: 2;
  ADAPTER_CREDITS: 2;
  QUEUE_PACKETS: 2;
  PARTNER_CREDITS: 1;
  EGRESS_PACKETS: 1;
  SEQS: 4;
  UP_DEPTH: 3;
  LIST_DEPTH: 1;

type
  path_t: 0..PATHS-1;
  seq_t: 0..SEQS-1;
  adapter_credit_t: 0..ADAPTER_CREDITS;
  queue_count_t: 0..QUEUE_PACKETS;
  partner_credit_t: -1..PARTNER_CREDITS;
  up_kind_t: enum { ENQUEUE, HEAD };

  packet_t: record
    path: path_t;
    seq: seq_t;
  end;

  -- An enqueue message lists its packet when known is set, a head message always does
  up_message_t: record
    kind: up_kind_t;
    known: boolean;
  end;

  slot_queue_t: record
    count: queue_count_t;
    listed: 0..LIST_DEPTH;
    entry: array [0..QUEUE_PACKETS-1] of seq_t;
  end;

  up_channel_t: record
    count: 0..UP_DEPTH;
    entry: array [0..UP_DEPTH-1] of up_message_t;
  end;

var
  -- ingress adapters
  adapter_credits: array [path_t] of adapter_credit_t;
  rx_link: array [path_t] of 0..ADAPTER_CREDITS;
  rx_credit_returns: array [path_t] of 0..ADAPTER_CREDITS;

  -- ingress partition
  commit_seq: array [path_t] of seq_t;
  slot_queue: array [path_t] of slot_queue_t;
  up_channel: array [path_t] of up_channel_t;
  grant_channel: array [path_t] of boolean;

  -- top path state
  count_mirror: array [path_t] of queue_count_t;
  path_list: array [path_t] of 0..LIST_DEPTH;
  egress_credits: array [path_t] of partner_credit_t;
  egress_reserved: 0..EGRESS_PACKETS;

  -- egress buffer and link partner
  egress_count: 0..EGRESS_PACKETS;
  egress_fifo: array [0..EGRESS_PACKETS-1] of packet_t;
  partner_held: array [path_t] of 0..PARTNER_CREDITS;
  partner_last_seq: array [path_t] of seq_t;
  tx_credit_returns: array [path_t] of 0..PARTNER_CREDITS;

-- Channel helpers

procedure push_up(p: path_t; kind: up_kind_t; known: boolean);
begin
  if up_channel[p].count = UP_DEPTH then
    error "partition to top channel overflow";
  endif;
  up_channel[p].entry[up_channel[p].count].kind := kind;
  up_channel[p].entry[up_channel[p].count].known := known;
  up_channel[p].count := up_channel[p].count + 1;
end;

procedure pop_up(p: path_t);
begin
  for k: 0..UP_DEPTH-2 do
    if k + 1 < up_channel[p].count then
      up_channel[p].entry[k] := up_channel[p].entry[k+1];
    endif;
  end;
  up_channel[p].count := up_channel[p].count - 1;
  undefine up_channel[p].entry[up_channel[p].count];
end;

procedure return_rx_credit(p: path_t);
begin
  if rx_credit_returns[p] = ADAPTER_CREDITS then
    error "rx credit return with none outstanding";
  endif;
  rx_credit_returns[p] := rx_credit_returns[p] + 1;
end;

function eligible(p: path_t): boolean;
begin
  return path_list[p] > 0 & egress_credits[p] > 0 & egress_reserved < EGRESS_PACKETS;
end;

function listings_in_flight(p: path_t): 0..UP_DEPTH;
var
  total: 0..UP_DEPTH;
begin
  total := 0;
  for k: 0..UP_DEPTH-1 do
    if k < up_channel[p].count then
      if up_channel[p].entry[k].kind = HEAD | up_channel[p].entry[k].known then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

function granted_not_delivered(p: path_t): 0..EGRESS_PACKETS+1;
var
  total: 0..EGRESS_PACKETS+1;
begin
  total := 0;
  if grant_channel[p] then
    total := 1;
  endif;
  for k: 0..EGRESS_PACKETS-1 do
    if k < egress_count then
      if egress_fifo[k].path = p then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

-- Ingress adapter

ruleset p: path_t do

  rule "adapter sends a packet"
    adapter_credits[p] > 0
  ==>
  begin
    adapter_credits[p] := adapter_credits[p] - 1;
    rx_link[p] := rx_link[p] + 1;
  end;

  rule "adapter takes a credit return"
    rx_credit_returns[p] > 0
  ==>
  begin
    rx_credit_returns[p] := rx_credit_returns[p] - 1;
    if adapter_credits[p] = ADAPTER_CREDITS then
      error "adapter receives more credits than it was given";
    endif;
    adapter_credits[p] := adapter_credits[p] + 1;
  end;

end;

-- Ingress partition

ruleset p: path_t do

  rule "rx front accepts a header"
    rx_link[p] > 0
  ==>
  var
    listed: boolean;
  begin
    rx_link[p] := rx_link[p] - 1;
    if slot_queue[p].count = QUEUE_PACKETS then
      return_rx_credit(p);
    else
      -- list the packet when none waits unlisted and the list has room
      listed := slot_queue[p].count = slot_queue[p].listed & slot_queue[p].listed < LIST_DEPTH;
      slot_queue[p].entry[slot_queue[p].count] := commit_seq[p];
      slot_queue[p].count := slot_queue[p].count + 1;
      if listed then
        slot_queue[p].listed := slot_queue[p].listed + 1;
      endif;
      commit_seq[p] := (commit_seq[p] + 1) % SEQS;
      push_up(p, ENQUEUE, listed);
    endif;
  end;

  -- Drops for an unconfigured HopID, a length over 256 or no room
  rule "rx front drops a packet with a credit"
    rx_link[p] > 0
  ==>
  begin
    rx_link[p] := rx_link[p] - 1;
    return_rx_credit(p);
  end;

  rule "read engine takes a grant"
    grant_channel[p]
  ==>
  begin
    grant_channel[p] := false;
    if slot_queue[p].count = 0 then
      error "grant for an empty slot";
    endif;
    if slot_queue[p].listed = 0 then
      error "grant for a slot with no listed packet";
    endif;
    if egress_count = EGRESS_PACKETS then
      error "egress buffer overrun";
    endif;

    egress_fifo[egress_count].path := p;
    egress_fifo[egress_count].seq := slot_queue[p].entry[0];
    egress_count := egress_count + 1;

    for k: 0..QUEUE_PACKETS-2 do
      if k + 1 < slot_queue[p].count then
        slot_queue[p].entry[k] := slot_queue[p].entry[k+1];
      endif;
    end;
    slot_queue[p].count := slot_queue[p].count - 1;
    undefine slot_queue[p].entry[slot_queue[p].count];
    slot_queue[p].listed := slot_queue[p].listed - 1;
    return_rx_credit(p);

    -- list the oldest unlisted packet, whose enqueue message went up earlier
    if slot_queue[p].count > slot_queue[p].listed then
      slot_queue[p].listed := slot_queue[p].listed + 1;
      push_up(p, HEAD, true);
    endif;
  end;

end;

-- Top path state and allocator

ruleset p: path_t do

  rule "path state takes an enqueue message"
    up_channel[p].count > 0 & up_channel[p].entry[0].kind = ENQUEUE
  ==>
  begin
    if count_mirror[p] = QUEUE_PACKETS then
      error "count mirror overflow";
    endif;
    count_mirror[p] := count_mirror[p] + 1;
    if up_channel[p].entry[0].known then
      if path_list[p] = LIST_DEPTH then
        error "path list overflow";
      endif;
      path_list[p] := path_list[p] + 1;
    endif;
    pop_up(p);
  end;

  rule "path state takes a head message"
    up_channel[p].count > 0 & up_channel[p].entry[0].kind = HEAD
  ==>
  begin
    if path_list[p] = LIST_DEPTH then
      error "path list overflow";
    endif;
    if count_mirror[p] <= path_list[p] then
      error "head message names a packet the top has not counted";
    endif;
    path_list[p] := path_list[p] + 1;
    pop_up(p);
  end;

  rule "allocator grants the path"
    eligible(p)
  ==>
  begin
    if count_mirror[p] = 0 then
      error "grant with no packet counted";
    endif;
    if grant_channel[p] then
      error "second grant before the first arrived";
    endif;
    egress_credits[p] := egress_credits[p] - 1;
    egress_reserved := egress_reserved + 1;
    count_mirror[p] := count_mirror[p] - 1;
    path_list[p] := path_list[p] - 1;
    grant_channel[p] := true;
  end;

  rule "path state takes an egress credit"
    tx_credit_returns[p] > 0
  ==>
  begin
    tx_credit_returns[p] := tx_credit_returns[p] - 1;
    if egress_credits[p] = PARTNER_CREDITS then
      error "egress credit beyond the partner buffer";
    endif;
    egress_credits[p] := egress_credits[p] + 1;
  end;

end;

-- Egress and link partner

rule "egress sends the head packet"
  egress_count > 0
==>
var
  packet: packet_t;
begin
  packet := egress_fifo[0];
  for k: 0..EGRESS_PACKETS-1 do
    if k + 1 < egress_count then
      egress_fifo[k] := egress_fifo[k+1];
    endif;
  end;
  egress_count := egress_count - 1;
  undefine egress_fifo[egress_count];
  egress_reserved := egress_reserved - 1;

  if partner_held[packet.path] = PARTNER_CREDITS then
    error "link partner buffer overrun";
  endif;
  partner_held[packet.path] := partner_held[packet.path] + 1;

  -- check order per path
  if packet.seq != (partner_last_seq[packet.path] + 1) % SEQS then
    error "packet out of order on its path";
  endif;
  partner_last_seq[packet.path] := packet.seq;
end;

ruleset p: path_t do

  rule "link partner frees a packet"
    partner_held[p] > 0
  ==>
  begin
    partner_held[p] := partner_held[p] - 1;
    tx_credit_returns[p] := tx_credit_returns[p] + 1;
  end;

end;

startstate "reset"
begin
  for p: path_t do
    adapter_credits[p] := ADAPTER_CREDITS;
    rx_link[p] := 0;
    commit_seq[p] := 0;
    rx_credit_returns[p] := 0;
    slot_queue[p].count := 0;
    slot_queue[p].listed := 0;
    undefine slot_queue[p].entry;
    up_channel[p].count := 0;
    undefine up_channel[p].entry;
    grant_channel[p] := false;
    count_mirror[p] := 0;
    path_list[p] := 0;
    egress_credits[p] := PARTNER_CREDITS;
    partner_held[p] := 0;
    partner_last_seq[p] := SEQS - 1;
    tx_credit_returns[p] := 0;
  end;
  egress_reserved := 0;
  egress_count := 0;
  undefine egress_fifo;
end;

invariant "egress credit never below zero"
  forall p: path_t do egress_credits[p] >= 0 end;

invariant "egress credits conserved"
  forall p: path_t do
    egress_credits[p] + granted_not_delivered(p) + partner_held[p]
      + tx_credit_returns[p] = PARTNER_CREDITS
  end;

invariant "adapter credits conserved"
  forall p: path_t do
    adapter_credits[p] + rx_link[p] + slot_queue[p].count
      + rx_credit_returns[p] = ADAPTER_CREDITS
  end;

invariant "path list follows the slot's listed packets"
  forall p: path_t do
    path_list[p] + listings_in_flight(p) + (grant_channel[p] ? 1 : 0) = slot_queue[p].listed
    & slot_queue[p].listed <= slot_queue[p].count
  end;

liveness "every credit can come home"
  egress_count = 0 &
  forall p: path_t do
    adapter_credits[p] = ADAPTER_CREDITS & egress_credits[p] = PARTNER_CREDITS
    & slot_queue[p].count = 0 & path_list[p] = 0
  end;
