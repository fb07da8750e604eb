const
  BUCKETS: 2;
  DATA_BUCKETS: 1;
  WAYS: 2;
  TAGS: 2;
  CHUNKS: 4;
  WINDOW: 2;
  OFFSETS: 1;
  QUEUE_DEPTH: 2;
  WRITE_BACK_DEPTH: 2;
  INJECTIONS: 1;
  INJECTED_BITS: 2;
  HEAD_WAIT_LIMIT: 16;
  WRITE_BACK_WAIT_LIMIT: 8;

  -- design options, the results hold either way
  SCRUB_CANCEL: true;
  FORCED_SCRUB_HOLDS: true;

  -- deliberately broken variants, all false in the real design
  NO_BUCKET_INTERLOCK: false;
  SCRUB_IGNORES_INTERLOCK: false;
  DESCRIPTOR_AT_INPUT: false;

type
  bucket_t: 0..BUCKETS-1;
  data_bucket_t: 0..DATA_BUCKETS-1;
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);
  chunk_t: 0..CHUNKS-1;
  slot_t: 0..WINDOW-1;
  offset_t: 0..OFFSETS-1;
  depth_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  write_back_count_t: 0..WRITE_BACK_DEPTH;
  write_back_position_t: 0..WRITE_BACK_DEPTH-1;

  ecc_t: enum { CLEAN, ONE_BIT, TWO_BITS };

  entry_t: record
    valid: boolean;
    rank: rank_t;
    tag: tag_t;
    chunk: chunk_t;
    offset: offset_t;
    ecc: ecc_t;
  end;

  line_t: array[way_t] of entry_t;

  kind_t: enum { EMPTY, REQUEST, DESCRIPTOR, SCRUB };

  item_t: record
    kind: kind_t;
    bucket: bucket_t;
    tag: tag_t;
    chunk: chunk_t;
    offset: offset_t;
    inject: ecc_t;
    inject_way: way_t;
    forced: boolean;
    overwritten: boolean;
  end;

  newest_t: record
    written: boolean;
    chunk: chunk_t;
  end;

  result_t: record
    hit: boolean;
    way: way_t;
    matched: chunk_t;
    offset: offset_t;
  end;

  write_back_t: record
    bucket: bucket_t;
    scrub: boolean;
    forced: boolean;
    line: line_t;
  end;

var
  -- front end
  credit: depth_t;
  open_chunk: chunk_t;
  injections_left: 0..INJECTIONS;

  -- bank
  sweep_bucket: 0..BUCKETS;
  owed: depth_t;
  input: item_t;
  queue: record
    count: depth_t;
    entry: array[position_t] of item_t;
  end;
  stage3: item_t;
  stage4: item_t;
  stage5: item_t;
  stage6: item_t;
  stage6_line: line_t;
  stage7: item_t;
  stage7_line: line_t;
  write_back: record
    count: write_back_count_t;
    entry: array[write_back_position_t] of write_back_t;
  end;
  bucket_sram: array[data_bucket_t] of line_t;
  descriptor_sram: array[slot_t] of chunk_t;
  newest: newest_t;
  scrub_bucket: bucket_t;
  head_wait: 0..HEAD_WAIT_LIMIT+1;
  write_back_wait: 0..WRITE_BACK_WAIT_LIMIT+1;

  -- sequential reference
  reference_bucket: array[data_bucket_t] of line_t;
  reference_descriptor: array[slot_t] of chunk_t;
  reference_newest: newest_t;

function bits(ecc: ecc_t): 0..2;
begin
  switch ecc
    case ONE_BIT: return 1;
    case TWO_BITS: return 2;
  endswitch;
  return 0;
end;

function has_data(bucket: bucket_t): boolean;
begin
  return bucket < DATA_BUCKETS;
end;

-- window and expiry

function age(chunk: chunk_t; newest: newest_t): chunk_t;
begin
  return (newest.chunk + CHUNKS - chunk) % CHUNKS;
end;

function in_window(chunk: chunk_t; newest: newest_t): boolean;
begin
  return newest.written & age(chunk, newest) < WINDOW;
end;

function expired(chunk: chunk_t; newest: newest_t): boolean;
begin
  return newest.written & age(chunk, newest) >= WINDOW
       & age(chunk, newest) <= CHUNKS - 2;
end;

function usable(entry: entry_t): boolean;
begin
  return entry.valid & entry.ecc != TWO_BITS;
end;

procedure invalidate(var entry: entry_t);
var
  rank: rank_t;
begin
  rank := entry.rank;
  undefine entry;
  entry.valid := false;
  entry.rank := rank;
  entry.ecc := CLEAN;
end;

-- what a request can observe of a line
function effective(line: line_t; newest: newest_t): line_t;
var
  result: line_t;
begin
  result := line;
  for w: way_t do
    if !usable(result[w]) | expired(result[w].chunk, newest) then
      invalidate(result[w]);
    else
      result[w].ecc := CLEAN;
    endif;
  endfor;
  return result;
end;

function same_line(a: line_t; b: line_t): boolean;
begin
  for w: way_t do
    if a[w].valid != b[w].valid | a[w].rank != b[w].rank then
      return false;
    endif;
    if a[w].valid then
      if a[w].tag != b[w].tag | a[w].chunk != b[w].chunk
         | a[w].offset != b[w].offset then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function same_result(a: result_t; b: result_t): boolean;
begin
  if a.hit != b.hit | a.way != b.way then
    return false;
  endif;
  if a.hit then
    return a.matched = b.matched & a.offset = b.offset;
  endif;
  return true;
end;

-- lookup and update of one bucket

procedure lookup(var line: line_t; var result: result_t; item: item_t;
                 newest: newest_t; descriptor: array[slot_t] of chunk_t);
var
  found: boolean;
  chosen: way_t;
  old_rank: rank_t;
begin
  undefine result;
  found := false;
  for w: way_t do
    if !found & usable(line[w]) & line[w].tag = item.tag
       & in_window(line[w].chunk, newest) then
      found := true;
      chosen := w;
    endif;
  endfor;
  result.hit := found;
  if found then
    result.matched := descriptor[line[chosen].chunk % WINDOW];
    result.offset := line[chosen].offset;
  endif;

  -- victim choice
  if !found then
    for w: way_t do
      if !found & usable(line[w]) & line[w].tag = item.tag
         & !expired(line[w].chunk, newest) then
        found := true;
        chosen := w;
      endif;
    endfor;
  endif;
  if !found then
    for w: way_t do
      if !found & (!usable(line[w]) | expired(line[w].chunk, newest)) then
        found := true;
        chosen := w;
      endif;
    endfor;
  endif;
  if !found then
    chosen := 0;
    for w: way_t do
      if line[w].rank > line[chosen].rank then
        chosen := w;
      endif;
    endfor;
  endif;
  result.way := chosen;

  -- ranks
  old_rank := line[chosen].rank;
  for w: way_t do
    if w != chosen & line[w].rank < old_rank then
      line[w].rank := line[w].rank + 1;
    endif;
  endfor;
  if !result.hit then
    line[chosen].valid := true;
    line[chosen].tag := item.tag;
    line[chosen].chunk := item.chunk;
    line[chosen].offset := item.offset;
    line[chosen].ecc := CLEAN;
  endif;
  line[chosen].rank := 0;

  -- write-back form
  for w: way_t do
    if line[w].valid & line[w].ecc = TWO_BITS then
      invalidate(line[w]);
    elsif line[w].valid then
      line[w].ecc := CLEAN;
    endif;
  endfor;
end;

procedure scrub(var line: line_t);
begin
  for w: way_t do
    if !usable(line[w]) | expired(line[w].chunk, newest) then
      invalidate(line[w]);
    else
      line[w].ecc := CLEAN;
    endif;
  endfor;
end;

function fresh_line(): line_t;
var
  line: line_t;
begin
  for w: way_t do
    undefine line[w];
    line[w].valid := false;
    line[w].rank := w;
    line[w].ecc := CLEAN;
  endfor;
  return line;
end;

-- hazards

function request_holds(bucket: bucket_t): boolean;
begin
  if (stage3.kind = REQUEST & stage3.bucket = bucket)
     | (stage4.kind = REQUEST & stage4.bucket = bucket)
     | (stage5.kind = REQUEST & stage5.bucket = bucket)
     | (stage6.kind = REQUEST & stage6.bucket = bucket)
     | (stage7.kind = REQUEST & stage7.bucket = bucket) then
    return true;
  endif;
  for i: write_back_position_t do
    if i < write_back.count & !write_back.entry[i].scrub
       & write_back.entry[i].bucket = bucket then
      return true;
    endif;
  endfor;
  return false;
end;

-- a forced scrub is never cancelled, so that requests to a busy bucket
-- cannot keep its scrub from landing. Requests wait for it instead.
function forced_scrub_holds(bucket: bucket_t): boolean;
begin
  if !FORCED_SCRUB_HOLDS then
    return false;
  endif;
  if (stage3.kind = SCRUB & stage3.forced & stage3.bucket = bucket)
     | (stage4.kind = SCRUB & stage4.forced & stage4.bucket = bucket)
     | (stage5.kind = SCRUB & stage5.forced & stage5.bucket = bucket)
     | (stage6.kind = SCRUB & stage6.forced & stage6.bucket = bucket)
     | (stage7.kind = SCRUB & stage7.forced & stage7.bucket = bucket) then
    return true;
  endif;
  for i: write_back_position_t do
    if i < write_back.count & write_back.entry[i].scrub
       & write_back.entry[i].forced & write_back.entry[i].bucket = bucket then
      return true;
    endif;
  endfor;
  return false;
end;

function scrub_busy(): boolean;
begin
  if stage3.kind = SCRUB | stage4.kind = SCRUB | stage5.kind = SCRUB
     | stage6.kind = SCRUB | stage7.kind = SCRUB then
    return true;
  endif;
  for i: write_back_position_t do
    if i < write_back.count & write_back.entry[i].scrub then
      return true;
    endif;
  endfor;
  return false;
end;

function holds_chunk(line: line_t; chunk: chunk_t): boolean;
begin
  for w: way_t do
    if usable(line[w]) & line[w].chunk = chunk then
      return true;
    endif;
  endfor;
  return false;
end;

function request_of_chunk(item: item_t; chunk: chunk_t): boolean;
begin
  return item.kind = REQUEST & has_data(item.bucket) & item.chunk = chunk;
end;

-- the chunk number wraps in a few descriptors here, against 2^19 in the
-- design. A descriptor is held back while any copy of an entry would wrap
-- into the window, which stands for the scrubber's visit bound.
function wrap_safe(): boolean;
var
  chunk: chunk_t;
begin
  chunk := (open_chunk + 1) % CHUNKS;
  for b: data_bucket_t do
    if holds_chunk(bucket_sram[b], chunk) then
      return false;
    endif;
  endfor;
  for i: write_back_position_t do
    if i < write_back.count & has_data(write_back.entry[i].bucket)
       & holds_chunk(write_back.entry[i].line, chunk) then
      return false;
    endif;
  endfor;
  if (stage6.kind = REQUEST | stage6.kind = SCRUB) & has_data(stage6.bucket)
     & holds_chunk(stage6_line, chunk) then
    return false;
  endif;
  if stage7.kind != EMPTY & has_data(stage7.bucket)
     & holds_chunk(stage7_line, chunk) then
    return false;
  endif;
  for i: position_t do
    if i < queue.count & request_of_chunk(queue.entry[i], chunk) then
      return false;
    endif;
  endfor;
  return !request_of_chunk(input, chunk) & !request_of_chunk(stage3, chunk)
       & !request_of_chunk(stage4, chunk) & !request_of_chunk(stage5, chunk)
       & !request_of_chunk(stage6, chunk);
end;

-- reference

function matches_reference(bucket: data_bucket_t): boolean;
var
  seen: line_t;
  expected: line_t;
begin
  seen := effective(bucket_sram[bucket], reference_newest);
  expected := effective(reference_bucket[bucket], reference_newest);
  return same_line(seen, expected);
end;

function same_window(): boolean;
begin
  if newest.written != reference_newest.written then
    return false;
  endif;
  if !newest.written then
    return true;
  endif;
  if newest.chunk != reference_newest.chunk then
    return false;
  endif;
  for s: slot_t do
    if isundefined(descriptor_sram[s]) != isundefined(reference_descriptor[s]) then
      return false;
    endif;
    if !isundefined(descriptor_sram[s]) then
      if descriptor_sram[s] != reference_descriptor[s] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- a bucket whose last update has reached the SRAM
function settled(bucket: bucket_t): boolean;
begin
  if (stage6.kind = REQUEST | stage6.kind = SCRUB) & stage6.bucket = bucket then
    return false;
  endif;
  if stage7.kind != EMPTY & stage7.bucket = bucket then
    return false;
  endif;
  for i: write_back_position_t do
    if i < write_back.count & write_back.entry[i].bucket = bucket then
      return false;
    endif;
  endfor;
  return true;
end;

procedure reference_request(item: item_t; var result: result_t);
var
  line: line_t;
begin
  line := reference_bucket[item.bucket];
  lookup(line, result, item, reference_newest, reference_descriptor);
  if item.inject = TWO_BITS then
    invalidate(line[item.inject_way]);
  endif;
  reference_bucket[item.bucket] := line;
end;

procedure reference_descriptor_write(item: item_t);
begin
  reference_descriptor[item.chunk % WINDOW] := item.chunk;
  reference_newest.written := true;
  reference_newest.chunk := item.chunk;
  for b: data_bucket_t do
    reference_bucket[b] := effective(reference_bucket[b], reference_newest);
  endfor;
end;

procedure descriptor_write(item: item_t);
begin
  descriptor_sram[item.chunk % WINDOW] := item.chunk;
  newest.written := true;
  newest.chunk := item.chunk;
end;

-- one clock edge

-- a write that lands between an item's read and its compare makes the lazy
-- read below differ from the real one, unless it leaves the bucket looking
-- the same to a request.
procedure mark_overwritten(var item: item_t; entry: write_back_t);
var
  before: line_t;
  after: line_t;
begin
  if (item.kind = REQUEST | item.kind = SCRUB) & item.bucket = entry.bucket
     & has_data(entry.bucket) then
    before := effective(bucket_sram[entry.bucket], newest);
    after := effective(entry.line, newest);
    if !same_line(before, after) then
      item.overwritten := true;
    endif;
  endif;
end;

procedure cancel_scrub(var item: item_t; bucket: bucket_t);
begin
  if item.kind = SCRUB & item.bucket = bucket
     & !(FORCED_SCRUB_HOLDS & item.forced) then
    undefine item;
    item.kind := EMPTY;
  endif;
end;

procedure enter_stage6(item: item_t);
var
  line: line_t;
  result: result_t;
  expected: result_t;
begin
  undefine stage6_line;
  switch item.kind
    case DESCRIPTOR:
      if !DESCRIPTOR_AT_INPUT then
        descriptor_write(item);
      endif;
      reference_descriptor_write(item);
    case REQUEST:
      if !has_data(item.bucket) then
        stage6 := item;
        return;
      endif;
      if item.overwritten then
        error "request compares a bucket written after its read";
      endif;
      if !same_window() then
        error "request sees a descriptor out of issue order";
      endif;
      line := bucket_sram[item.bucket];
      if !matches_reference(item.bucket) then
        error "stale bucket compared";
      endif;
      lookup(line, result, item, newest, descriptor_sram);
      if item.inject != CLEAN then
        line[item.inject_way].ecc := item.inject;
      endif;
      reference_request(item, expected);
      if !same_result(result, expected) then
        error "result or victim differs from the sequential reference";
      endif;
      stage6_line := line;
    case SCRUB:
      if !has_data(item.bucket) then
        stage6 := item;
        return;
      endif;
      if item.overwritten then
        error "scrubber holds a stale copy of its bucket";
      endif;
      line := bucket_sram[item.bucket];
      scrub(line);
      stage6_line := line;
  endswitch;

  -- keep only what the later stages use
  undefine stage6;
  stage6.kind := EMPTY;
  if item.kind = REQUEST then
    stage6.kind := REQUEST;
    stage6.bucket := item.bucket;
    stage6.chunk := item.chunk;
  elsif item.kind = SCRUB then
    stage6.kind := SCRUB;
    stage6.bucket := item.bucket;
    stage6.forced := item.forced;
  endif;
end;

procedure write_sram(entry: write_back_t);
begin
  mark_overwritten(stage3, entry);
  mark_overwritten(stage4, entry);
  mark_overwritten(stage5, entry);
  if has_data(entry.bucket) then
    bucket_sram[entry.bucket] := entry.line;
  endif;
  if entry.scrub then
    scrub_bucket := (entry.bucket + 1) % BUCKETS;
  endif;
end;

function queue_head(): item_t;
begin
  if queue.count > 0 then
    return queue.entry[0];
  endif;
  return input;
end;

function head_reads(head: item_t): boolean;
begin
  if head.kind = DESCRIPTOR then
    return true;
  elsif head.kind = REQUEST then
    return write_back.count < WRITE_BACK_DEPTH
         & (NO_BUCKET_INTERLOCK | !request_holds(head.bucket))
         & !forced_scrub_holds(head.bucket);
  endif;
  return false;
end;

function scrub_may_start(): boolean;
begin
  return sweep_bucket = BUCKETS & !scrub_busy()
       & (SCRUB_IGNORES_INTERLOCK | !request_holds(scrub_bucket));
end;

-- a scrubber kept out of the port too long takes the next read slot ahead
-- of the queue. Its timer is left free here, so it may fall due in any cycle
-- where that changes what happens.
function forcing_matters(): boolean;
begin
  return write_back.count < WRITE_BACK_DEPTH & scrub_may_start()
       & (head_reads(queue_head()) | write_back.count > 0);
end;

procedure clock(arrival: item_t; scrub_due: boolean);
var
  head: item_t;
  from_queue: boolean;
  read: boolean;
  scrub_read: boolean;
  port_free: boolean;
  forced: boolean;
  formed: boolean;
  entry: write_back_t;
begin
  -- head of the queue stage
  head := queue_head();
  from_queue := queue.count > 0;
  forced := scrub_due & forcing_matters();
  read := !forced & head_reads(head);

  -- result register into the write-back buffer
  formed := stage7.kind != EMPTY;
  undefine entry;
  if formed then
    entry.bucket := stage7.bucket;
    entry.scrub := stage7.kind = SCRUB;
    if entry.scrub then
      entry.forced := stage7.forced;
    endif;
    if has_data(stage7.bucket) then
      entry.line := stage7_line;
    endif;
  endif;

  -- scrubber takes a port cycle nobody else wants
  scrub_read := forced
              | (!read & write_back.count = 0 & scrub_may_start());
  port_free := !(read & head.kind = REQUEST) & !scrub_read;

  -- waiting time, saturating one above its limit
  if head.kind = EMPTY | read then
    head_wait := 0;
  elsif head_wait <= HEAD_WAIT_LIMIT then
    head_wait := head_wait + 1;
  endif;
  if write_back.count = 0 | port_free then
    write_back_wait := 0;
  elsif write_back_wait <= WRITE_BACK_WAIT_LIMIT then
    write_back_wait := write_back_wait + 1;
  endif;

  -- a request read drops any scrub of the same bucket still in flight
  if read & head.kind = REQUEST & SCRUB_CANCEL then
    cancel_scrub(stage3, head.bucket);
    cancel_scrub(stage4, head.bucket);
    cancel_scrub(stage5, head.bucket);
    cancel_scrub(stage6, head.bucket);
    if stage6.kind = EMPTY then
      undefine stage6_line;
    endif;
    if formed & entry.scrub & entry.bucket = head.bucket
       & !(FORCED_SCRUB_HOLDS & entry.forced) then
      formed := false;
    endif;
    for i: write_back_position_t do
      if i < write_back.count then
        if write_back.entry[i].scrub & write_back.entry[i].bucket = head.bucket
           & !(FORCED_SCRUB_HOLDS & write_back.entry[i].forced) then
          if i = 0 & write_back.count = 2 then
            write_back.entry[0] := write_back.entry[1];
          endif;
          write_back.count := write_back.count - 1;
          undefine write_back.entry[write_back.count];
        endif;
      endif;
    endfor;
  endif;

  -- write-back buffer, written from its own registers only
  if port_free & write_back.count > 0 then
    write_sram(write_back.entry[0]);
    if write_back.count = 2 then
      write_back.entry[0] := write_back.entry[1];
    endif;
    write_back.count := write_back.count - 1;
    undefine write_back.entry[write_back.count];
  endif;
  if formed then
    if write_back.count = WRITE_BACK_DEPTH then
      error "write-back buffer overflow";
    endif;
    write_back.entry[write_back.count] := entry;
    write_back.count := write_back.count + 1;
  endif;

  -- pipeline advance, descriptors end at edge 6
  undefine stage7;
  stage7.kind := EMPTY;
  undefine stage7_line;
  if stage6.kind = REQUEST | stage6.kind = SCRUB then
    stage7.kind := stage6.kind;
    stage7.bucket := stage6.bucket;
    if stage6.kind = SCRUB then
      stage7.forced := stage6.forced;
    endif;
    if has_data(stage6.bucket) then
      stage7_line := stage6_line;
    endif;
  endif;
  enter_stage6(stage5);
  stage5 := stage4;
  stage4 := stage3;
  undefine stage3;
  stage3.kind := EMPTY;
  if read then
    stage3 := head;
    stage3.overwritten := false;
    credit := credit + 1;
  elsif scrub_read then
    stage3.kind := SCRUB;
    stage3.bucket := scrub_bucket;
    stage3.forced := forced;
    stage3.overwritten := false;
  endif;

  -- queue and input register
  if read & from_queue then
    if queue.count = 2 then
      queue.entry[0] := queue.entry[1];
    endif;
    queue.count := queue.count - 1;
    undefine queue.entry[queue.count];
  endif;
  if input.kind != EMPTY & !(read & !from_queue) then
    if queue.count = QUEUE_DEPTH then
      error "item arrives at a full bank queue";
    endif;
    queue.entry[queue.count] := input;
    queue.count := queue.count + 1;
  endif;
  input := arrival;
  if arrival.kind = DESCRIPTOR & DESCRIPTOR_AT_INPUT then
    descriptor_write(arrival);
  endif;

  -- initial credits after the sweep
  if owed > 0 then
    owed := owed - 1;
    credit := credit + 1;
  endif;
end;

function no_arrival(): item_t;
var
  item: item_t;
begin
  undefine item;
  item.kind := EMPTY;
  return item;
end;

startstate
begin
  credit := 0;
  open_chunk := 0;
  injections_left := INJECTIONS;
  sweep_bucket := 0;
  owed := 0;
  input := no_arrival();
  queue.count := 0;
  undefine queue.entry;
  stage3 := no_arrival();
  stage4 := no_arrival();
  stage5 := no_arrival();
  stage6 := no_arrival();
  undefine stage6_line;
  stage7 := no_arrival();
  undefine stage7_line;
  write_back.count := 0;
  undefine write_back.entry;
  -- contents before the sweep are arbitrary
  for b: data_bucket_t do
    for w: way_t do
      undefine bucket_sram[b][w];
      bucket_sram[b][w].valid := true;
      bucket_sram[b][w].rank := 0;
      bucket_sram[b][w].ecc := TWO_BITS;
    endfor;
    reference_bucket[b] := fresh_line();
  endfor;
  undefine descriptor_sram;
  undefine newest;
  newest.written := false;
  scrub_bucket := 0;
  head_wait := 0;
  write_back_wait := 0;
  undefine reference_descriptor;
  undefine reference_newest;
  reference_newest.written := false;
end;

-- reset sweep

rule "sweep cycle"
  sweep_bucket < BUCKETS
==>
begin
  if has_data(sweep_bucket) then
    bucket_sram[sweep_bucket] := fresh_line();
  endif;
  sweep_bucket := sweep_bucket + 1;
  if sweep_bucket = BUCKETS then
    owed := QUEUE_DEPTH;
  endif;
end;

-- traffic

ruleset scrub_due: boolean do
  rule "idle cycle"
    sweep_bucket = BUCKETS & (!scrub_due | forcing_matters())
  ==>
  begin
    clock(no_arrival(), scrub_due);
  end;

  rule "descriptor cycle"
    sweep_bucket = BUCKETS & (!scrub_due | forcing_matters())
    & credit > 0 & wrap_safe()
  ==>
  var
    item: item_t;
  begin
    undefine item;
    item.kind := DESCRIPTOR;
    item.chunk := open_chunk;
    open_chunk := (open_chunk + 1) % CHUNKS;
    credit := credit - 1;
    clock(item, scrub_due);
  end;
endruleset;

ruleset scrub_due: boolean; bucket: data_bucket_t; tag: tag_t;
        offset: offset_t; inject: ecc_t; inject_way: way_t do
  rule "request cycle"
    sweep_bucket = BUCKETS & (!scrub_due | forcing_matters()) & credit > 0
    & (inject = CLEAN ? inject_way = 0 : injections_left > 0 & bits(inject) = INJECTED_BITS)
  ==>
  var
    item: item_t;
  begin
    item.kind := REQUEST;
    item.bucket := bucket;
    item.tag := tag;
    item.chunk := open_chunk;
    item.offset := offset;
    item.inject := inject;
    if inject = CLEAN then
      undefine item.inject_way;
    else
      item.inject_way := inject_way;
      injections_left := injections_left - 1;
    endif;
    item.overwritten := false;
    credit := credit - 1;
    clock(item, scrub_due);
  end;
endruleset;

-- buckets without contents only take port cycles and write-back places
ruleset scrub_due: boolean; bucket: bucket_t do
  rule "request cycle, other bucket"
    sweep_bucket = BUCKETS & (!scrub_due | forcing_matters()) & credit > 0
    & !has_data(bucket)
  ==>
  var
    item: item_t;
  begin
    undefine item;
    item.kind := REQUEST;
    item.bucket := bucket;
    item.overwritten := false;
    credit := credit - 1;
    clock(item, scrub_due);
  end;
endruleset;

-- properties

invariant "credits plus items in flight equal the queue depth"
  sweep_bucket < BUCKETS
  | credit + owed + queue.count + (input.kind = EMPTY ? 0 : 1) = QUEUE_DEPTH;

invariant "no insertion lost"
  forall b: data_bucket_t do
    b >= sweep_bucket | !settled(b) | matches_reference(b)
  endforall;

invariant "ranks stay a permutation"
  sweep_bucket < BUCKETS
  | forall b: data_bucket_t do
      forall v: way_t do
        forall w: way_t do
          v = w | bucket_sram[b][v].rank != bucket_sram[b][w].rank
        endforall
      endforall
    endforall;

invariant "queue head reads within its wait limit"
  head_wait <= HEAD_WAIT_LIMIT;

invariant "write-back drains within its wait limit"
  write_back_wait <= WRITE_BACK_WAIT_LIMIT;
