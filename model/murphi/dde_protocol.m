const
  BANKS: 2;
  QUEUE_DEPTH: 2;
  ROB_SLOTS: 3;
  DIX_FIFO_DEPTH: 1;
  PARTNER_BUFFERS: 2;
  CORE_RESETS: 1;

  -- deliberately broken variants, all false in the real design
  CREDIT_ON_QUEUE_EXIT: false;
  PARTNER_CREDIT_BEFORE_READY: false;
  SHORT_CORE_RESET: false;

type
  bank_t: 0..BANKS-1;
  depth_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  slot_t: 0..ROB_SLOTS-1;
  number_t: 0..2*ROB_SLOTS-1;
  rob_count_t: 0..ROB_SLOTS;
  fifo_count_t: 0..DIX_FIFO_DEPTH;
  buffer_count_t: 0..PARTNER_BUFFERS;
  session_t: 0..CORE_RESETS;

  -- two items at most wait in a bank, so an order bit is enough to catch a
  -- swap, a loss or a repeat.
  order_t: 0..1;

  kind_t: enum { REQUEST, DESCRIPTOR };

  item_t: record
    kind: kind_t;
    order: order_t;
    number: number_t;
  end;

  item_queue_t: record
    count: depth_t;
    entry: array[position_t] of item_t;
  end;

  head_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
  end;

  rob_state_t: enum { FREE, WAITING, DONE };

  rob_entry_t: record
    state: rob_state_t;
    number: number_t;
  end;

  beat_t: record
    count: 0..2;
    number: array[0..1] of number_t;
  end;

  link_message_t: enum { FLIT, READY_LOW, READY_HIGH };

var
  -- front end
  ingress_open: boolean;
  head: head_t;
  credit: array[bank_t] of depth_t;
  issue_order: array[bank_t] of order_t;
  issue_number: number_t;

  -- banks
  queue: array[bank_t] of item_queue_t;
  served_order: array[bank_t] of order_t;
  sweeping: array[bank_t] of boolean;
  owed: array[bank_t] of depth_t;
  free_wire: array[bank_t] of depth_t;

  -- reorder buffer and match stream
  rob: array[slot_t] of rob_entry_t;
  rob_head: slot_t;
  rob_count: rob_count_t;
  beat: beat_t;
  retire_number: number_t;

  -- dram-index link, engine side
  in_reset: boolean;
  resets_left: 0..CORE_RESETS;
  session: session_t;
  dix_fifo: fifo_count_t;
  dix_ready: boolean;
  link_credit: buffer_count_t;
  link_wire: record
    count: 0..PARTNER_BUFFERS+2;
    entry: array[0..PARTNER_BUFFERS+1] of link_message_t;
  end;
  pulse_wire: record
    count: 0..2*PARTNER_BUFFERS;
    entry: array[0..2*PARTNER_BUFFERS-1] of session_t;
  end;

  -- dram-index partner
  partner_sees_ready: boolean;
  partner_session: session_t;
  partner_used: buffer_count_t;
  partner_credited: buffer_count_t;

function next_number(number: number_t): number_t;
begin
  if number = 2*ROB_SLOTS-1 then
    return 0;
  endif;
  return number + 1;
end;

function slot_of(number: number_t): slot_t;
begin
  return number % ROB_SLOTS;
end;

function rob_slot(offset: rob_count_t): slot_t;
begin
  return (rob_head + offset) % ROB_SLOTS;
end;

procedure clear_queue(var fifo: item_queue_t);
begin
  fifo.count := 0;
  undefine fifo.entry;
end;

procedure send_link(message: link_message_t);
begin
  if link_wire.count = PARTNER_BUFFERS+2 then
    error "link wire overflow";
  endif;
  link_wire.entry[link_wire.count] := message;
  link_wire.count := link_wire.count + 1;
end;

function stale_pulse_in_flight(): boolean;
begin
  for i: 0..2*PARTNER_BUFFERS-1 do
    if i < pulse_wire.count & pulse_wire.entry[i] != session then
      return true;
    endif;
  endfor;
  return false;
end;

function low_in_flight(): boolean;
begin
  for i: 0..PARTNER_BUFFERS+1 do
    if i < link_wire.count & link_wire.entry[i] = READY_LOW then
      return true;
    endif;
  endfor;
  return false;
end;

procedure return_credit(b: bank_t);
begin
  if free_wire[b] = QUEUE_DEPTH then
    error "more credits returned than items issued";
  endif;
  free_wire[b] := free_wire[b] + 1;
end;

-- core reset clears every engine register, never the partner or the wires
procedure clear_core();
begin
  ingress_open := false;
  undefine head;
  head.valid := false;
  for b: bank_t do
    credit[b] := 0;
    issue_order[b] := 0;
    served_order[b] := 0;
    clear_queue(queue[b]);
    sweeping[b] := false;
    owed[b] := 0;
    free_wire[b] := 0;
  endfor;
  issue_number := 0;
  for s: slot_t do
    rob[s].state := FREE;
    undefine rob[s].number;
  endfor;
  rob_head := 0;
  rob_count := 0;
  beat.count := 0;
  undefine beat.number;
  retire_number := 0;
  dix_fifo := 0;
  link_credit := 0;
  dix_ready := false;
  in_reset := true;
end;

function drained(): boolean;
begin
  return !in_reset & ingress_open & !head.valid & rob_count = 0 & beat.count = 0
       & (forall b: bank_t do queue[b].count = 0 & free_wire[b] = 0 endforall)
       & dix_fifo = 0 & link_wire.count = 0 & pulse_wire.count = 0
       & partner_used = 0 & partner_sees_ready
       & link_credit = PARTNER_BUFFERS;
end;

startstate
begin
  clear_core();
  resets_left := CORE_RESETS;
  session := 0;
  link_wire.count := 0;
  undefine link_wire.entry;
  pulse_wire.count := 0;
  undefine pulse_wire.entry;
  partner_sees_ready := false;
  partner_session := 0;
  partner_used := 0;
  partner_credited := 0;
end;

-- reset

rule "core reset asserted"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  session := session + 1;
  clear_core();
  send_link(READY_LOW);
end;

-- the reset must outlast the link round trip, so that the partner has seen
-- dix_ready low and every credit that it sent before then has landed.
rule "core reset released"
  in_reset & (SHORT_CORE_RESET | (!low_in_flight() & !stale_pulse_in_flight()))
==>
begin
  in_reset := false;
  for b: bank_t do
    sweeping[b] := true;
    owed[b] := QUEUE_DEPTH;
  endfor;
end;

rule "dix_ready rises"
  !in_reset & !dix_ready
==>
begin
  dix_ready := true;
  send_link(READY_HIGH);
end;

ruleset b: bank_t do
  rule "bank sweep ends"
    sweeping[b]
  ==>
  begin
    sweeping[b] := false;
  end;

  rule "bank returns an initial credit"
    !sweeping[b] & owed[b] > 0
  ==>
  begin
    owed[b] := owed[b] - 1;
    return_credit(b);
  end;

  rule "credit lands"
    free_wire[b] > 0
  ==>
  begin
    free_wire[b] := free_wire[b] - 1;
    if credit[b] = QUEUE_DEPTH then
      error "credit counter above the queue depth";
    endif;
    credit[b] := credit[b] + 1;
  end;
endruleset;

rule "ingress opens"
  !in_reset & !ingress_open
  & (forall b: bank_t do credit[b] = QUEUE_DEPTH endforall)
==>
begin
  ingress_open := true;
end;

-- bank

procedure serve(b: bank_t; item: item_t);
var
  slot: slot_t;
begin
  if item.order != served_order[b] then
    error "bank serves an item out of issue order";
  endif;
  served_order[b] := 1 - served_order[b];
  if item.kind = REQUEST then
    slot := slot_of(item.number);
    if rob[slot].state != WAITING | rob[slot].number != item.number then
      error "result for an anchor that is not outstanding";
    endif;
    rob[slot].state := DONE;
  endif;
end;

-- an item that finds the queue empty may read its bucket straight from the
-- input register. Otherwise it waits in the queue behind older items.
procedure arrive(b: bank_t; item: item_t; bypass: boolean);
begin
  if bypass & queue[b].count = 0 then
    serve(b, item);
    if !CREDIT_ON_QUEUE_EXIT then
      return_credit(b);
    endif;
  else
    if queue[b].count = QUEUE_DEPTH then
      error "item arrives at a full bank queue";
    endif;
    queue[b].entry[queue[b].count] := item;
    queue[b].count := queue[b].count + 1;
  endif;
end;

ruleset b: bank_t do
  rule "queue head reads its bucket"
    queue[b].count > 0
  ==>
  begin
    serve(b, queue[b].entry[0]);
    if queue[b].count = 2 then
      queue[b].entry[0] := queue[b].entry[1];
    endif;
    queue[b].count := queue[b].count - 1;
    undefine queue[b].entry[queue[b].count];
    return_credit(b);
  end;
endruleset;

-- front end

ruleset b: bank_t do
  rule "candidate reaches the head"
    ingress_open & !head.valid
  ==>
  begin
    head.valid := true;
    head.kind := REQUEST;
    head.bank := b;
  end;
endruleset;

rule "chunk closes"
  ingress_open & !head.valid
==>
begin
  head.valid := true;
  head.kind := DESCRIPTOR;
end;

ruleset bypass: boolean do
  rule "anchor issues"
    head.valid & head.kind = REQUEST & credit[head.bank] > 0
    & rob_count < ROB_SLOTS
  ==>
  var
    item: item_t;
    slot: slot_t;
    b: bank_t;
  begin
    b := head.bank;
    slot := slot_of(issue_number);
    if rob[slot].state != FREE then
      error "reorder slot reused before retire";
    endif;
    rob[slot].state := WAITING;
    rob[slot].number := issue_number;
    rob_count := rob_count + 1;
    credit[b] := credit[b] - 1;

    item.kind := REQUEST;
    item.order := issue_order[b];
    item.number := issue_number;
    issue_order[b] := 1 - issue_order[b];
    issue_number := next_number(issue_number);
    undefine head;
    head.valid := false;
    arrive(b, item, bypass);
  end;
endruleset;

rule "anchor dropped without credit"
  head.valid & head.kind = REQUEST & credit[head.bank] = 0
==>
begin
  undefine head;
  head.valid := false;
end;

ruleset bypass0: boolean; bypass1: boolean do
  rule "descriptor issues"
    head.valid & head.kind = DESCRIPTOR
    & (forall b: bank_t do credit[b] > 0 endforall)
  ==>
  var
    item: item_t;
  begin
    undefine head;
    head.valid := false;
    for b: bank_t do
      credit[b] := credit[b] - 1;
      undefine item;
      item.kind := DESCRIPTOR;
      item.order := issue_order[b];
      issue_order[b] := 1 - issue_order[b];
      arrive(b, item, b = 0 ? bypass0 : bypass1);
    endfor;
  end;
endruleset;

-- retire and match stream

procedure retire_head(miss: boolean);
begin
  beat.number[beat.count] := rob[rob_head].number;
  beat.count := beat.count + 1;
  if miss & dix_fifo < DIX_FIFO_DEPTH then
    dix_fifo := dix_fifo + 1;
  endif;
  rob[rob_head].state := FREE;
  undefine rob[rob_head].number;
  rob_head := rob_slot(1);
  rob_count := rob_count - 1;
end;

ruleset miss0: boolean; miss1: boolean; pair: boolean do
  rule "match beat loads"
    beat.count = 0 & rob_count > 0 & rob[rob_head].state = DONE
    & (pair ? (rob_count > 1 & rob[rob_slot(1)].state = DONE) : !miss1)
  ==>
  begin
    retire_head(miss0);
    if pair then
      retire_head(miss1);
    endif;
  end;
endruleset;

rule "match beat taken"
  beat.count > 0
==>
begin
  for i: 0..1 do
    if i < beat.count then
      if beat.number[i] != retire_number then
        error "result leaves out of issue order";
      endif;
      retire_number := next_number(retire_number);
    endif;
  endfor;
  beat.count := 0;
  undefine beat.number;
end;

-- dram-index link

rule "flit sent"
  dix_fifo > 0 & dix_ready & link_credit > 0
==>
begin
  dix_fifo := dix_fifo - 1;
  link_credit := link_credit - 1;
  send_link(FLIT);
end;

rule "partner takes a link message"
  link_wire.count > 0
==>
begin
  switch link_wire.entry[0]
    case FLIT:
      if partner_credited = 0 then
        error "flit arrives without a free credited buffer";
      endif;
      partner_credited := partner_credited - 1;
      partner_used := partner_used + 1;
    case READY_LOW:
      partner_sees_ready := false;
      partner_credited := 0;
      partner_session := partner_session + 1;
    case READY_HIGH:
      partner_sees_ready := true;
  endswitch;
  for i: 0..PARTNER_BUFFERS do
    if i < link_wire.count - 1 then
      link_wire.entry[i] := link_wire.entry[i+1];
    endif;
  endfor;
  link_wire.count := link_wire.count - 1;
  undefine link_wire.entry[link_wire.count];
end;

rule "partner frees a buffer"
  partner_used > 0
==>
begin
  partner_used := partner_used - 1;
end;

rule "partner returns a credit"
  (partner_sees_ready | PARTNER_CREDIT_BEFORE_READY)
  & partner_used + partner_credited < PARTNER_BUFFERS
==>
begin
  partner_credited := partner_credited + 1;
  if pulse_wire.count = 2*PARTNER_BUFFERS then
    error "credit wire overflow";
  endif;
  pulse_wire.entry[pulse_wire.count] := partner_session;
  pulse_wire.count := pulse_wire.count + 1;
end;

-- the session tag counts the resets that the partner had seen when it sent
-- the pulse. It is a checking aid only, the engine sees a bare pulse.
rule "credit pulse lands"
  pulse_wire.count > 0
==>
begin
  if dix_ready then
    if pulse_wire.entry[0] != session then
      error "credit from before the core reset is counted";
    endif;
    if link_credit = PARTNER_BUFFERS then
      error "link credit above the partner buffers";
    endif;
    link_credit := link_credit + 1;
  elsif pulse_wire.entry[0] = session then
    error "credit pulse lost while dix_ready is low";
  endif;
  for i: 0..2*PARTNER_BUFFERS-2 do
    if i < pulse_wire.count - 1 then
      pulse_wire.entry[i] := pulse_wire.entry[i+1];
    endif;
  endfor;
  pulse_wire.count := pulse_wire.count - 1;
  undefine pulse_wire.entry[pulse_wire.count];
end;

-- properties

invariant "credits plus items in flight equal the queue depth"
  forall b: bank_t do
    in_reset | credit[b] + free_wire[b] + queue[b].count + owed[b] = QUEUE_DEPTH
  endforall;

invariant "reorder buffer holds exactly the outstanding anchors"
  forall s: slot_t do
    (rob[s].state = FREE)
    = !(exists k: slot_t do k < rob_count & rob_slot(k) = s endexists)
  endforall;

invariant "engine never holds more link credits than free partner buffers"
  link_credit + partner_used <= PARTNER_BUFFERS;

liveness "everything drains and every credit comes home"
  drained();
