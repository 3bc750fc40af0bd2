-- Path moves and credit resynchronization

const
  ADAPTER_CREDITS: 2;
  PARTNER_CREDITS: 3;
  BACKGROUND_CREDITS: 1;
  EGRESS_PACKETS: 3;
  PROGRAM_LINES: 26;

  -- program lines where each procedure ends
  RESYNC_LOAD: 5;
  MOVE_END: 17;
  TAKE_DOWN_END: 23;

type
  egress_t: 0..1;
  slot_t: 0..2;
  pc_t: 0..PROGRAM_LINES;

  -- ingress HopIDs
  hop_t: enum { HOP_A, HOP_B, HOP_C, HOP_D };

  -- egress HopIDs, each at its own egress
  route_t: enum { ROUTE_X, ROUTE_Y_SAME, ROUTE_Y_OTHER, ROUTE_Z, ROUTE_W, ROUTE_V };

  credit_t: 0..PARTNER_CREDITS;
  counter_t: 0..PARTNER_CREDITS+1;
  adapter_credit_t: 0..ADAPTER_CREDITS;

  action_t: enum { STOP, WAIT_SLOT, WRITE_DRAIN, WAIT_DRAIN, WAIT_PARTNER,
                   LOAD, WRITE_MAP, ENABLE, UNMAP, NOTHING };

  line_t: record
    action: action_t;
    hop: hop_t;
    route: route_t;
  end;

  packet_t: record
    slot: slot_t;
    route: route_t;
  end;

  egress_fifo_t: record
    count: 0..EGRESS_PACKETS;
    entry: array [0..EGRESS_PACKETS-1] of packet_t;
  end;

var
  -- software
  pc: pc_t;
  move_route: route_t;
  drain_polled: egress_t;
  stray_sent: boolean;

  -- ingress adapter and partition
  adapter_on: array [hop_t] of boolean;
  adapter_credits: array [hop_t] of adapter_credit_t;
  rx_link: array [hop_t] of adapter_credit_t;
  table_valid: array [hop_t] of boolean;
  table_route: array [hop_t] of route_t;
  slot_count: array [slot_t] of adapter_credit_t;
  slot_route: array [slot_t] of route_t;
  owner_valid: array [slot_t] of boolean;
  owner_hop: array [slot_t] of hop_t;
  ingress_lost: boolean;

  -- top path state and allocator
  slot_egress: array [slot_t] of egress_t;
  counter: array [slot_t] of counter_t;
  loaded_route: array [slot_t] of route_t;
  -- the counter serves loaded_route from the load until the next stop
  live: array [slot_t] of boolean;
  egress_lost: boolean;
  drain: array [egress_t] of 0..EGRESS_PACKETS;

  -- packets in flight from accept to the tx port
  egress_fifo: array [egress_t] of egress_fifo_t;

  -- egress reverse maps and link partners
  map_valid: array [route_t] of boolean;
  map_slot: array [route_t] of slot_t;
  partner_held: array [route_t] of credit_t;
  tx_link: array [route_t] of counter_t;

-- Configuration

function route_egress(r: route_t): egress_t;
begin
  if r = ROUTE_Y_OTHER | r = ROUTE_V then
    return 1;
  endif;
  return 0;
end;

function partner_buffers(r: route_t): credit_t;
begin
  if r = ROUTE_W | r = ROUTE_V then
    return BACKGROUND_CREDITS;
  endif;
  return PARTNER_CREDITS;
end;

function hop_slot(h: hop_t): slot_t;
begin
  switch h
  case HOP_C: return 1;
  case HOP_D: return 2;
  else return 0;
  endswitch;
end;

function hop_credits(h: hop_t): adapter_credit_t;
begin
  if h = HOP_C | h = HOP_D then
    return 1;
  endif;
  return ADAPTER_CREDITS;
end;

-- Software program

function line(action: action_t; h: hop_t; r: route_t): line_t;
var
  l: line_t;
begin
  l.action := action;
  l.hop := h;
  l.route := r;
  return l;
end;

-- Path A carries HopID A on slot 0 to egress HopID X. Software resynchronizes
-- it, moves it to move_route, takes it down and sets up path B on slot 0.
function program(n: pc_t): line_t;
begin
  switch n

  -- resynchronize path A in place
  case 0: return line(STOP, HOP_A, ROUTE_X);
  case 1: return line(WAIT_SLOT, HOP_A, ROUTE_X);
  case 2: return line(WRITE_DRAIN, HOP_A, ROUTE_X);
  case 3: return line(WAIT_DRAIN, HOP_A, ROUTE_X);
  case 4: return line(WAIT_PARTNER, HOP_A, ROUTE_X);
  case 5: return line(LOAD, HOP_A, ROUTE_X);
  case 6: return line(WRITE_MAP, HOP_A, ROUTE_X);
  case 7: return line(ENABLE, HOP_A, ROUTE_X);

  -- move path A
  case 8: return line(STOP, HOP_A, ROUTE_X);
  case 9: return line(WAIT_SLOT, HOP_A, ROUTE_X);
  case 10: return line(WRITE_DRAIN, HOP_A, ROUTE_X);
  case 11: return line(WAIT_DRAIN, HOP_A, ROUTE_X);
  case 12: return line(WAIT_PARTNER, HOP_A, ROUTE_X);
  case 13: return line(LOAD, HOP_A, move_route);
  case 14: return line(WRITE_MAP, HOP_A, move_route);
  case 15: return line(ENABLE, HOP_A, move_route);
  case 16: return line(UNMAP, HOP_A, ROUTE_X);

  -- take path A down
  case 17: return line(STOP, HOP_A, move_route);
  case 18: return line(WAIT_SLOT, HOP_A, move_route);
  case 19: return line(WRITE_DRAIN, HOP_A, move_route);
  case 20: return line(WAIT_DRAIN, HOP_A, move_route);
  case 21: return line(WAIT_PARTNER, HOP_A, move_route);
  case 22: return line(UNMAP, HOP_A, move_route);

  -- set up path B on the same slot
  case 23: return line(LOAD, HOP_B, ROUTE_Z);
  case 24: return line(WRITE_MAP, HOP_B, ROUTE_Z);
  case 25: return line(ENABLE, HOP_B, ROUTE_Z);

  else return line(NOTHING, HOP_A, ROUTE_X);
  endswitch;
end;

function packets_of(s: slot_t; r: route_t): 0..2*EGRESS_PACKETS;
var
  total: 0..2*EGRESS_PACKETS;
begin
  total := 0;
  for e: egress_t do
    for k: 0..EGRESS_PACKETS-1 do
      if k < egress_fifo[e].count then
        if egress_fifo[e].entry[k].slot = s & egress_fifo[e].entry[k].route = r then
          total := total + 1;
        endif;
      endif;
    end;
  end;
  return total;
end;

function slot_in_switch(s: slot_t): boolean;
begin
  for e: egress_t do
    for k: 0..EGRESS_PACKETS-1 do
      if k < egress_fifo[e].count then
        if egress_fifo[e].entry[k].slot = s then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

-- The table write rule with valid 1 (specification, Path moves and credit resynchronization)
function table_write_taken(h: hop_t): boolean;
var
  s: slot_t;
begin
  s := hop_slot(h);
  if owner_valid[s] & owner_hop[s] != h then
    return false;
  endif;
  return slot_count[s] = 0;
end;

function step_ready(l: line_t): boolean;
var
  s: slot_t;
begin
  s := hop_slot(l.hop);
  switch l.action
  case WAIT_SLOT:
    -- a packet sent before the stop reaches the rx front before the poll
    return slot_count[s] = 0 & rx_link[l.hop] = 0;
  case WAIT_DRAIN:
    return drain[drain_polled] = 0;
  case WAIT_PARTNER:
    -- every return has reached the switch, not only left the partner
    return partner_held[l.route] = 0 & tx_link[l.route] = 0;
  case ENABLE:
    return table_write_taken(l.hop);
  else
    return true;
  endswitch;
end;

procedure take_step(l: line_t);
var
  s: slot_t;
begin
  s := hop_slot(l.hop);
  switch l.action

  case STOP:
    adapter_on[l.hop] := false;
    table_valid[l.hop] := false;
    if owner_hop[s] = l.hop then
      owner_valid[s] := false;
    endif;
    live[s] := false;

  case WRITE_DRAIN:
    -- read the path status egress, then load its drain count
    drain_polled := slot_egress[s];
    drain[drain_polled] := egress_fifo[drain_polled].count;

  case WAIT_DRAIN:
    if slot_in_switch(s) then
      error "drain count reads 0 with a packet of the path in the switch";
    endif;

  case LOAD:
    counter[s] := partner_buffers(l.route);
    loaded_route[s] := l.route;
    live[s] := true;
    adapter_credits[l.hop] := hop_credits(l.hop);
    if l.hop = HOP_A then
      egress_lost := false;
      ingress_lost := false;
    endif;

  case WRITE_MAP:
    map_valid[l.route] := true;
    map_slot[l.route] := s;

  case ENABLE:
    table_valid[l.hop] := true;
    table_route[l.hop] := l.route;
    owner_valid[s] := true;
    owner_hop[s] := l.hop;
    adapter_on[l.hop] := true;

  case UNMAP:
    map_valid[l.route] := false;

  else
  endswitch;
end;

rule "software takes its next step"
  pc < PROGRAM_LINES & step_ready(program(pc))
==>
begin
  take_step(program(pc));
  pc := pc + 1;
end;

-- Ingress adapters and rx front

ruleset h: hop_t do

  rule "adapter sends a packet"
    adapter_on[h] & adapter_credits[h] > 0
  ==>
  begin
    adapter_credits[h] := adapter_credits[h] - 1;
    rx_link[h] := rx_link[h] + 1;
  end;

  rule "rx front looks up a header"
    rx_link[h] > 0
  ==>
  var
    s: slot_t;
  begin
    rx_link[h] := rx_link[h] - 1;
    s := hop_slot(h);
    if table_valid[h] then
      if slot_count[s] > 0 & slot_route[s] != table_route[h] then
        error "slot holds packets of two table entries";
      endif;
      slot_count[s] := slot_count[s] + 1;
      slot_route[s] := table_route[h];
      slot_egress[s] := route_egress(table_route[h]);
    else
      -- drop for an unconfigured HopID, with a credit
      if adapter_credits[h] = hop_credits(h) then
        error "adapter receives more credits than it was given";
      endif;
      adapter_credits[h] := adapter_credits[h] + 1;
    endif;
  end;

end;

rule "rx front drops a packet of A for a bad HEC"
  rx_link[HOP_A] > 0 & !ingress_lost & pc < RESYNC_LOAD
==>
begin
  rx_link[HOP_A] := rx_link[HOP_A] - 1;
  ingress_lost := true;
end;

-- Allocator and read engine

ruleset s: slot_t do

  rule "allocator grants the slot and the packet is read"
    slot_count[s] > 0 & counter[s] > 0
    & egress_fifo[route_egress(slot_route[s])].count < EGRESS_PACKETS
  ==>
  var
    e: egress_t;
  begin
    if slot_route[s] != loaded_route[s] then
      error "packet granted on a credit loaded for another egress HopID";
    endif;
    counter[s] := counter[s] - 1;
    slot_count[s] := slot_count[s] - 1;

    e := route_egress(slot_route[s]);
    egress_fifo[e].entry[egress_fifo[e].count].slot := s;
    egress_fifo[e].entry[egress_fifo[e].count].route := slot_route[s];
    egress_fifo[e].count := egress_fifo[e].count + 1;

    -- the credit goes to the slot's owner HopID
    if adapter_credits[owner_hop[s]] = hop_credits(owner_hop[s]) then
      error "adapter receives more credits than it was given";
    endif;
    adapter_credits[owner_hop[s]] := adapter_credits[owner_hop[s]] + 1;
  end;

end;

-- Egress and link partners

ruleset e: egress_t do

  rule "packet leaves the tx port"
    egress_fifo[e].count > 0
  ==>
  var
    packet: packet_t;
  begin
    packet := egress_fifo[e].entry[0];
    for k: 0..EGRESS_PACKETS-2 do
      if k + 1 < egress_fifo[e].count then
        egress_fifo[e].entry[k] := egress_fifo[e].entry[k+1];
      endif;
    end;
    egress_fifo[e].count := egress_fifo[e].count - 1;
    undefine egress_fifo[e].entry[egress_fifo[e].count];
    if drain[e] > 0 then
      drain[e] := drain[e] - 1;
    endif;

    if partner_held[packet.route] = partner_buffers(packet.route) then
      error "link partner buffer overrun";
    endif;
    partner_held[packet.route] := partner_held[packet.route] + 1;
  end;

end;

ruleset r: route_t do

  rule "link partner frees a packet"
    partner_held[r] > 0
  ==>
  begin
    partner_held[r] := partner_held[r] - 1;
    tx_link[r] := tx_link[r] + 1;
  end;

  rule "reverse map takes a credit return"
    tx_link[r] > 0
  ==>
  var
    s: slot_t;
  begin
    tx_link[r] := tx_link[r] - 1;
    if map_valid[r] & slot_egress[map_slot[r]] = route_egress(r) then
      s := map_slot[r];
      if live[s] & loaded_route[s] != r then
        error "credit returned on another egress HopID raises the path's counter";
      endif;
      if counter[s] = PARTNER_CREDITS + 1 then
        error "credit counter beyond the link partner buffers";
      endif;
      counter[s] := counter[s] + 1;
    else
      -- discarded by the reverse map or the egress check
      if exists t: slot_t do live[t] & loaded_route[t] = r end then
        error "credit return of a loaded path discarded";
      endif;
    endif;
  end;

  -- A credit that the old partner still owed, after software has left its HopID
  rule "old link partner sends a stray return"
    !stray_sent
    & (r = ROUTE_X & pc >= MOVE_END | r = move_route & pc >= TAKE_DOWN_END)
  ==>
  begin
    stray_sent := true;
    tx_link[r] := tx_link[r] + 1;
  end;

end;

-- Stands for a return that met an invalid reverse map entry
rule "a credit return of X is lost"
  tx_link[ROUTE_X] > 0 & !egress_lost & pc < RESYNC_LOAD
==>
begin
  tx_link[ROUTE_X] := tx_link[ROUTE_X] - 1;
  egress_lost := true;
end;

-- Reset and configuration of paths A, C and D

ruleset other_egress: boolean do
  startstate "paths A, C and D configured"
  begin
    move_route := other_egress ? ROUTE_Y_OTHER : ROUTE_Y_SAME;
    pc := 0;
    drain_polled := 0;
    stray_sent := false;

    for h: hop_t do
      adapter_on[h] := h != HOP_B;
      adapter_credits[h] := (h = HOP_B) ? 0 : hop_credits(h);
      rx_link[h] := 0;
      table_valid[h] := h != HOP_B;
    end;
    table_route[HOP_A] := ROUTE_X;
    table_route[HOP_B] := ROUTE_Z;
    table_route[HOP_C] := ROUTE_W;
    table_route[HOP_D] := ROUTE_V;

    for s: slot_t do
      slot_count[s] := 0;
      owner_valid[s] := true;
      slot_egress[s] := 0;
      live[s] := true;
    end;
    slot_route[0] := ROUTE_X;
    slot_route[1] := ROUTE_W;
    slot_route[2] := ROUTE_V;
    slot_egress[2] := 1;
    owner_hop[0] := HOP_A;
    owner_hop[1] := HOP_C;
    owner_hop[2] := HOP_D;
    counter[0] := PARTNER_CREDITS;
    counter[1] := BACKGROUND_CREDITS;
    counter[2] := BACKGROUND_CREDITS;
    loaded_route[0] := ROUTE_X;
    loaded_route[1] := ROUTE_W;
    loaded_route[2] := ROUTE_V;
    ingress_lost := false;
    egress_lost := false;

    for e: egress_t do
      drain[e] := 0;
      egress_fifo[e].count := 0;
      undefine egress_fifo[e].entry;
    end;

    for r: route_t do
      map_valid[r] := r = ROUTE_X | r = ROUTE_W | r = ROUTE_V;
      map_slot[r] := 0;
      partner_held[r] := 0;
      tx_link[r] := 0;
    end;
    map_slot[ROUTE_W] := 1;
    map_slot[ROUTE_V] := 2;
  end;
end;

-- Properties

invariant "egress credits conserved while a path is loaded"
  forall s: slot_t do
    live[s] ->
      counter[s] + packets_of(s, loaded_route[s]) + partner_held[loaded_route[s]]
        + tx_link[loaded_route[s]] + ((s = 0 & egress_lost) ? 1 : 0)
        = partner_buffers(loaded_route[s])
  end;

invariant "ingress credits conserved while an entry is valid"
  forall h: hop_t do
    table_valid[h] ->
      adapter_credits[h] + rx_link[h] + slot_count[hop_slot(h)]
        + ((h = HOP_A & ingress_lost) ? 1 : 0) = hop_credits(h)
  end;

liveness "every path ends with its credits home"
  pc = PROGRAM_LINES
  & forall s: slot_t do
      slot_count[s] = 0 & counter[s] = partner_buffers(loaded_route[s])
    end
  & forall h: hop_t do
      rx_link[h] = 0 & (adapter_on[h] -> adapter_credits[h] = hop_credits(h))
    end
  & forall e: egress_t do egress_fifo[e].count = 0 end
  & forall r: route_t do partner_held[r] = 0 & tx_link[r] = 0 end;

function at_line(action: action_t): boolean;
var
  l: line_t;
begin
  l := program(pc);
  return l.action = action;
end;

function line_route(): route_t;
var
  l: line_t;
begin
  l := program(pc);
  return l.route;
end;

cover "packet of a stopped path still in the egress once its slot is empty"
  at_line(WAIT_DRAIN) & !live[0] & slot_count[0] = 0 & slot_in_switch(0);

cover "drain count waiting for a packet of another path"
  at_line(WAIT_DRAIN) & drain[drain_polled] > 0 & !slot_in_switch(0);

cover "link partner holding a packet of the path at the drain"
  at_line(WAIT_PARTNER) & partner_held[line_route()] > 0;

cover "credit return of the path on the link at the drain"
  at_line(WAIT_PARTNER) & tx_link[line_route()] > 0 & partner_held[line_route()] = 0;

cover "stray return on its way while slot 0 is loaded for path B"
  pc > TAKE_DOWN_END & stray_sent & (tx_link[ROUTE_X] > 0 | tx_link[move_route] > 0);

cover "path status still naming path A's other egress after path B is loaded"
  pc > TAKE_DOWN_END & slot_egress[0] = 1;

cover "ingress and egress credit lost before the resynchronization"
  ingress_lost & egress_lost;

cover "packet of path B behind one of path C"
  egress_fifo[0].count = 2 & egress_fifo[0].entry[0].slot = 1
  & egress_fifo[0].entry[1].route = ROUTE_Z;

cover "drain count of the other egress waiting for path D"
  at_line(WAIT_DRAIN) & drain_polled = 1 & drain[1] > 0 & !slot_in_switch(0);

cover "packet of the moved path behind one of path D"
  egress_fifo[1].count = 2 & egress_fifo[1].entry[0].slot = 2
  & egress_fifo[1].entry[1].slot = 0;

cover "packet of path A in the egress, one at its partner and a return on the link"
  at_line(WAIT_DRAIN) & packets_of(0, ROUTE_X) > 0 & partner_held[ROUTE_X] > 0 & tx_link[ROUTE_X] > 0;
