const
  ring_size: 2;
  pointer_count: 4;
  fifo_depth: 1;
  queue_depth: 1;
  reader_count: 2;
  tag_count: 16;

  -- The hit streams run at most stream_lead events ahead of the track link,
  -- or further while a track waits for them, and at most stream_lag events
  -- behind it.  No link runs more than stream_span events past the oldest
  -- event that the partition holds or has yet to see closed.
  stream_lead: 2;
  stream_lag: 2;
  stream_span: 3;

  resets: true;
  lost_records: false;

  close_fifo: true;
  reset_handshake: true;
  tag_valid_bits: true;

type
  tag_t: 0 .. tag_count - 1;
  distance_t: -tag_count .. tag_count;
  layer_t: 0 .. 1;
  slot_t: 0 .. ring_size - 1;
  pointer_t: 0 .. pointer_count - 1;
  reader_t: 0 .. reader_count - 1;

  writer_mode_t: enum { between_events, storing, dropping, discarding };
  writer_t: record
    mode: writer_mode_t;
    fill: pointer_t;
    release_copy: pointer_t;
    closed: tag_t;
    slot_tag: array [slot_t] of tag_t;
  end;

  close_record_t: record
    tag: tag_t;
    stored: boolean;
  end;
  close_queue_t: record
    count: 0 .. fifo_depth;
    entry: array [0 .. fifo_depth - 1] of close_record_t;
  end;

  ring_t: record
    release: pointer_t;
    fill: pointer_t;
    slot_tag: array [slot_t] of tag_t;
    closed: tag_t;
  end;

  content_state_t: enum { free, filling, full, orphan };
  content_t: record
    state: content_state_t;
    owner: tag_t;
  end;

  window_word_t: record
    marker: boolean;
    tag: tag_t;
  end;
  window_queue_t: record
    count: 0 .. queue_depth;
    entry: array [0 .. queue_depth - 1] of window_word_t;
  end;

  reader_state_t: enum { idle, waiting, reading };
  reader_record_t: record
    state: reader_state_t;
    tag: tag_t;
    slot: array [layer_t] of slot_t;
  end;

  reset_domain_t: enum { no_reset, sys_reset, core_reset };
  reset_phase_t: enum { armed, crossing, acknowledging, settled };

-- Tags are held relative to the track link, whose next word always has tag
-- 0.  An end-of-event word moves every other tag back by one instead of
-- moving the link forward, so states that differ only by a tag offset are
-- stored once.  Comparisons still wrap around tag_count.

var
  stream: array [layer_t] of tag_t;

  writer: array [layer_t] of writer_t;
  content: array [layer_t] of array [slot_t] of content_t;
  close_queue: array [layer_t] of close_queue_t;

  ring: array [layer_t] of ring_t;
  end_of_event: tag_t;
  window_queue: window_queue_t;
  reader: array [reader_t] of reader_record_t;

  reset_allowed: boolean;
  reset_domain: reset_domain_t;
  reset_phase: reset_phase_t;
  trailer_in_reset: array [layer_t] of boolean;
  marker_lost: boolean;

-- tag arithmetic

function later_or_equal(x: tag_t; t: tag_t): boolean;
begin
  return (x + tag_count - t) % tag_count < tag_count / 2;
end;

function signed_tag(t: tag_t): distance_t;
begin
  if t >= tag_count / 2 then
    return t - tag_count;
  end;
  return t;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % tag_count;
end;

function previous_tag(t: tag_t): tag_t;
begin
  return (t + tag_count - 1) % tag_count;
end;

procedure copy_tag(var t: tag_t; source: tag_t);
begin
  if isundefined(source) then
    undefine t;
  else
    t := source;
  end;
end;

procedure move_back(var t: tag_t);
begin
  if !isundefined(t) then
    t := previous_tag(t);
  end;
end;

-- slot control state

function stored_count(l: layer_t): 0 .. pointer_count - 1;
begin
  return (ring[l].fill + pointer_count - ring[l].release) % pointer_count;
end;

function ring_holds(l: layer_t; s: slot_t): boolean;
begin
  return (s + ring_size - ring[l].release % ring_size) % ring_size < stored_count(l);
end;

function oldest_tag(l: layer_t): tag_t;
begin
  return ring[l].slot_tag[ring[l].release % ring_size];
end;

function tag_held(t: tag_t): boolean;
begin
  return exists r: reader_t do reader[r].state != idle & reader[r].tag = t end;
end;

function is_closed(l: layer_t; t: tag_t): boolean;
begin
  return !isundefined(ring[l].closed) & later_or_equal(ring[l].closed, t);
end;

function release_ready(l: layer_t): boolean;
begin
  return stored_count(l) > 0
         & is_closed(1 - l, oldest_tag(l))
         & !isundefined(end_of_event)
         & later_or_equal(end_of_event, oldest_tag(l))
         & !tag_held(oldest_tag(l));
end;

-- environment bound

function too_far_past(t: tag_t; base: tag_t; limit: 0 .. tag_count): boolean;
var d: 0 .. tag_count - 1;
begin
  d := (t + tag_count - base) % tag_count;
  return d < tag_count / 2 & d > limit;
end;

function within_span(t: tag_t): boolean;
begin
  if !isundefined(end_of_event) then
    if too_far_past(t, end_of_event, stream_span + 1) then return false; end;
  end;
  for l: layer_t do
    if !isundefined(ring[l].closed) then
      if too_far_past(t, ring[l].closed, stream_span + 1) then return false; end;
    end;
    for i: 0 .. fifo_depth - 1 do
      if i < close_queue[l].count then
        if too_far_past(t, close_queue[l].entry[i].tag, stream_span + 1) then return false; end;
      end;
    end;
  end;
  for r: reader_t do
    if reader[r].state != idle then
      if too_far_past(t, reader[r].tag, stream_span) then return false; end;
    end;
  end;
  for l: layer_t do
    for s: slot_t do
      if ring_holds(l, s) then
        if too_far_past(t, ring[l].slot_tag[s], stream_span) then return false; end;
      end;
    end;
  end;
  return true;
end;

-- reset progress

function reset_in_flight(): boolean;
begin
  return reset_phase = crossing | reset_phase = acknowledging;
end;

-- Each side also waits out the other side's reset once it has cleared its
-- own half, as the RTL's ready flops do.
function writers_held(): boolean;
begin
  return reset_handshake
         & (reset_domain = sys_reset & reset_in_flight()
            | reset_domain = core_reset & reset_phase = acknowledging);
end;

function core_held(): boolean;
begin
  return reset_handshake & reset_domain = core_reset & reset_in_flight();
end;

function core_waits(): boolean;
begin
  return core_held() | reset_handshake & reset_domain = sys_reset & reset_phase = acknowledging;
end;

-- hit writer

procedure free_content(l: layer_t; s: slot_t);
begin
  undefine content[l][s];
  content[l][s].state := free;
end;

procedure send_close(l: layer_t; t: tag_t; stored: boolean);
var n: 0 .. fifo_depth;
begin
  if close_fifo then
    n := close_queue[l].count;
    close_queue[l].entry[n].tag := t;
    close_queue[l].entry[n].stored := stored;
    close_queue[l].count := n + 1;
  else
    writer[l].closed := t;
  end;
end;

function record_lost(l: layer_t): boolean;
begin
  return close_fifo & close_queue[l].count = fifo_depth;
end;

procedure open_event(l: layer_t);
var s: slot_t;
begin
  if (writer[l].fill + pointer_count - writer[l].release_copy) % pointer_count < ring_size then
    s := writer[l].fill % ring_size;
    -- while the core waits out its own reset it reads no slot, so the writer
    -- may still refill slots that the core has forgotten
    assert "slot written while stored" core_held() | content[l][s].state = free;
    content[l][s].state := filling;
    content[l][s].owner := stream[l];
    writer[l].mode := storing;
  else
    cover "ring full drops an event" true;
    writer[l].mode := dropping;
  end;
end;

-- A record that finds the fifo full is lost and its event is taken as
-- dropped, so a stored event gives its slot back without moving the fill
-- position, or the core would count one slot too few.
procedure close_event(l: layer_t);
var s: slot_t;
begin
  s := writer[l].fill % ring_size;
  -- hit trivially in runs that keep every record
  cover "close record lost to a full fifo" !lost_records | record_lost(l);
  if record_lost(l) then
    if writer[l].mode = storing then
      free_content(l, s);
    end;
  elsif writer[l].mode = storing then
    content[l][s].state := full;
    if !close_fifo then
      writer[l].slot_tag[s] := stream[l];
    end;
    writer[l].fill := (writer[l].fill + 1) % pointer_count;
    send_close(l, stream[l], true);
  else
    send_close(l, stream[l], false);
  end;
  writer[l].mode := between_events;
end;

-- clearing each side

procedure clear_sys_side(keep_orphans: boolean);
begin
  for l: layer_t do
    writer[l].mode := discarding;
    writer[l].fill := 0;
    writer[l].release_copy := 0;
    undefine writer[l].closed;
    undefine writer[l].slot_tag;
    undefine close_queue[l];
    close_queue[l].count := 0;
    for s: slot_t do
      if keep_orphans & content[l][s].state = full then
        content[l][s].state := orphan;
      elsif !keep_orphans | content[l][s].state != orphan then
        free_content(l, s);
      end;
    end;
  end;
end;

procedure clear_core_ring();
begin
  for l: layer_t do
    ring[l].release := 0;
    ring[l].fill := 0;
    undefine ring[l].slot_tag;
    if tag_valid_bits then
      undefine ring[l].closed;
    else
      ring[l].closed := 0;
    end;
    for s: slot_t do
      if content[l][s].state != filling then
        free_content(l, s);
      end;
    end;
  end;
end;

procedure clear_reader(r: reader_t);
begin
  undefine reader[r];
  reader[r].state := idle;
end;

procedure settle_reset();
begin
  reset_phase := settled;
  marker_lost := false;
  for l: layer_t do
    trailer_in_reset[l] := false;
  end;
end;

-- window queue

procedure push_word(marker: boolean);
var n: 0 .. queue_depth;
begin
  n := window_queue.count;
  window_queue.entry[n].marker := marker;
  window_queue.entry[n].tag := 0;
  window_queue.count := n + 1;
end;

procedure pop_word();
begin
  for i: 0 .. queue_depth - 1 do
    if i + 1 < window_queue.count then
      window_queue.entry[i] := window_queue.entry[i + 1];
    end;
  end;
  window_queue.count := window_queue.count - 1;
  undefine window_queue.entry[window_queue.count];
end;

procedure end_event_at(t: tag_t);
begin
  if isundefined(end_of_event) then
    end_of_event := t;
  elsif later_or_equal(t, end_of_event) then
    end_of_event := t;
  end;
end;

procedure advance_link();
begin
  for l: layer_t do
    move_back(stream[l]);
    move_back(writer[l].closed);
    for s: slot_t do
      move_back(writer[l].slot_tag[s]);
      move_back(ring[l].slot_tag[s]);
      move_back(content[l][s].owner);
    end;
    for i: 0 .. fifo_depth - 1 do
      move_back(close_queue[l].entry[i].tag);
    end;
    move_back(ring[l].closed);
  end;
  move_back(end_of_event);
  for i: 0 .. queue_depth - 1 do
    move_back(window_queue.entry[i].tag);
  end;
  for r: reader_t do
    move_back(reader[r].tag);
  end;
end;

-- start

ruleset allowed: boolean do
  startstate begin
    undefine stream;
    undefine writer;
    undefine content;
    undefine close_queue;
    undefine ring;
    undefine end_of_event;
    undefine window_queue;
    undefine reader;

    for l: layer_t do
      stream[l] := 0;
      writer[l].mode := between_events;
      writer[l].fill := 0;
      writer[l].release_copy := 0;
      close_queue[l].count := 0;
      ring[l].release := 0;
      ring[l].fill := 0;
      for s: slot_t do
        content[l][s].state := free;
      end;
      trailer_in_reset[l] := false;
    end;
    marker_lost := false;
    window_queue.count := 0;
    for r: reader_t do
      reader[r].state := idle;
    end;

    reset_allowed := allowed & resets;
    reset_domain := no_reset;
    if allowed then
      reset_phase := armed;
    else
      reset_phase := settled;
    end;
  end;
end;

-- hit streams

ruleset l: layer_t do

  rule "hit word"
    writer[l].mode = between_events | writer[l].mode = storing
  ==>
  var s: slot_t;
  begin
    if writer[l].mode = between_events then
      open_event(l);
    else
      s := writer[l].fill % ring_size;
      assert "hit written outside its own slot"
        content[l][s].state = filling & content[l][s].owner = stream[l];
    end;
  end;

  -- A stream passes at most one trailer while a reset crosses, which stands
  -- for a crossing that is shorter than an event.  Unless records may be
  -- lost, it also holds its trailer while the close fifo is full.  A stream
  -- may pass the bounds by one event when a track waits for its next close
  -- record, as after a reset or a lost record.
  rule "trailer word"
    ((signed_tag(stream[l]) < stream_lead | exists r: reader_t do reader[r].state = waiting end)
     & within_span(next_tag(stream[l]))
     | writer[l].mode = discarding & !writers_held()
     | close_queue[l].count = 0 & !writers_held()
       & exists r: reader_t do reader[r].state = waiting & !is_closed(l, reader[r].tag) end)
    & (lost_records | !record_lost(l))
    & !(reset_in_flight() & trailer_in_reset[l])
  ==>
  begin
    if reset_in_flight() then
      trailer_in_reset[l] := true;
    end;
    switch writer[l].mode
    case between_events:
      open_event(l);
      close_event(l);
    case storing, dropping:
      close_event(l);
    case discarding:
      if !writers_held() then
        if !record_lost(l) then
          send_close(l, stream[l], false);
        end;
        writer[l].mode := between_events;
      end;
    end;
    stream[l] := next_tag(stream[l]);
  end;

  rule "release pointer crosses to clk_sys"
    writer[l].release_copy != ring[l].release & !writers_held()
  ==>
  begin
    writer[l].release_copy := (writer[l].release_copy + 1) % pointer_count;
  end;

end;

-- track link

-- trk_ready stays low until both sides of a reset are out of it
rule "track word"
  window_queue.count < queue_depth & !reset_in_flight()
==>
begin
  push_word(false);
end;

rule "end-of-event word"
  window_queue.count < queue_depth & !reset_in_flight()
  & within_span(1)
  & forall l: layer_t do signed_tag(stream[l]) > - stream_lag end
==>
begin
  push_word(true);
  advance_link();
end;

-- slot control

procedure take_record(l: layer_t);
var head: close_record_t;
begin
  head := close_queue[l].entry[0];
  for i: 0 .. fifo_depth - 1 do
    if i + 1 < close_queue[l].count then
      close_queue[l].entry[i] := close_queue[l].entry[i + 1];
    end;
  end;
  close_queue[l].count := close_queue[l].count - 1;
  undefine close_queue[l].entry[close_queue[l].count];

  if !isundefined(ring[l].closed) & tag_valid_bits then
    assert "close records out of order"
      head.tag != ring[l].closed & later_or_equal(head.tag, ring[l].closed);
  end;
  ring[l].closed := head.tag;
  if head.stored then
    assert "stored record with a full ring" stored_count(l) < ring_size;
    ring[l].slot_tag[ring[l].fill % ring_size] := head.tag;
    ring[l].fill := (ring[l].fill + 1) % pointer_count;
  end;
end;

procedure look_up(r: reader_t);
var t: tag_t;
    dropped: boolean;
    pending: boolean;
    found: boolean;
    found_any: boolean;
begin
  t := reader[r].tag;
  dropped := false;
  pending := false;
  found_any := false;
  for l: layer_t do
    found := false;
    for s: slot_t do
      if ring_holds(l, s) & ring[l].slot_tag[s] = t then
        reader[r].slot[l] := s;
        found := true;
        found_any := true;
      end;
    end;
    if !found then
      undefine reader[r].slot[l];
      if is_closed(l, t) then
        assert "stored event found dropped"
          !exists s: slot_t do
            (content[l][s].state = filling | content[l][s].state = full)
            & content[l][s].owner = t
          end;
        assert "event found dropped before it arrived"
          (stream[l] != t & later_or_equal(stream[l], t))
          | (stream[l] = t & (writer[l].mode = dropping | writer[l].mode = discarding));
        dropped := true;
      else
        pending := true;
      end;
    end;
  end;

  if pending then
    undefine reader[r].slot;
  elsif dropped then
    if found_any then
      cover "track of an event dropped in one layer only" true;
    end;
    clear_reader(r);
  else
    reader[r].state := reading;
  end;
end;

-- The ring is renumbered after every release, so that the release pointer
-- stays at 0 and states that differ only by ring position are stored once.
procedure renumber_ring(l: layer_t);
var old_content: array [slot_t] of content_t;
    old_ring_tag: array [slot_t] of tag_t;
    old_writer_tag: array [slot_t] of tag_t;
begin
  writer[l].fill := (writer[l].fill + pointer_count - 1) % pointer_count;
  writer[l].release_copy := (writer[l].release_copy + pointer_count - 1) % pointer_count;
  ring[l].release := (ring[l].release + pointer_count - 1) % pointer_count;
  ring[l].fill := (ring[l].fill + pointer_count - 1) % pointer_count;

  old_content := content[l];
  old_ring_tag := ring[l].slot_tag;
  old_writer_tag := writer[l].slot_tag;
  for s: slot_t do
    content[l][s] := old_content[(s + 1) % ring_size];
    copy_tag(ring[l].slot_tag[s], old_ring_tag[(s + 1) % ring_size]);
    copy_tag(writer[l].slot_tag[s], old_writer_tag[(s + 1) % ring_size]);
  end;

  for r: reader_t do
    if !isundefined(reader[r].slot[l]) then
      reader[r].slot[l] := (reader[r].slot[l] + ring_size - 1) % ring_size;
    end;
  end;
end;

procedure release_oldest(l: layer_t);
var s: slot_t;
    t: tag_t;
begin
  s := ring[l].release % ring_size;
  t := ring[l].slot_tag[s];
  assert "slot released before its last track"
    t != 0 & later_or_equal(0, t)
    & !exists i: 0 .. queue_depth - 1 do
         i < window_queue.count & !window_queue.entry[i].marker
         & later_or_equal(t, window_queue.entry[i].tag)
       end;
  if content[l][s].state = full then
    free_content(l, s);
  end;
  undefine ring[l].slot_tag[s];
  ring[l].release := (ring[l].release + 1) % pointer_count;
  renumber_ring(l);
end;

procedure take_window_word();
var chosen: reader_t;
    t: tag_t;
begin
  if window_queue.count > 0 then
    t := window_queue.entry[0].tag;
    if window_queue.entry[0].marker then
      end_event_at(t);
      pop_word();
    elsif exists r: reader_t do reader[r].state = idle end then
        cover "a later track ends an event whose marker was lost"
        !resets
        | isundefined(end_of_event)
          & exists l: layer_t do
              exists s: slot_t do ring_holds(l, s) & ring[l].slot_tag[s] = previous_tag(t) end
            end;
      chosen := reader_count - 1;
      for r := reader_count - 1 to 0 by -1 do
        if reader[r].state = idle then
          chosen := r;
        end;
      end;
      reader[chosen].state := waiting;
      reader[chosen].tag := t;
      end_event_at(previous_tag(t));
      pop_word();
    end;
  end;
end;

-- One rule is one clk_core cycle.  Which close records have crossed and
-- which readers have read their last word are chosen freely, and the rest
-- of the cycle follows from the state.

ruleset visible: 0 .. 3; finished: 0 .. (1 << reader_count) - 1 do
  rule "clk_core cycle"
    (forall l: layer_t do ((visible >> l) & 1) = 1 -> close_queue[l].count > 0 end)
    & (forall r: reader_t do ((finished >> r) & 1) = 1 -> reader[r].state = reading end)
  ==>
  begin
    for l: layer_t do
      if ((visible >> l) & 1) = 1 & close_fifo & close_queue[l].count > 0 & !core_waits() then
        take_record(l);
      end;
    end;

    for r: reader_t do
      if reader[r].state = reading & ((finished >> r) & 1) = 1 then
        cover "track of an event stored in both layers gives its result" true;
        clear_reader(r);
      elsif reader[r].state = waiting then
        look_up(r);
      end;
    end;

    for l: layer_t do
      if release_ready(l) then
        release_oldest(l);
      end;
    end;

    take_window_word();
  end;
end;

ruleset l: layer_t do

  rule "fill pointer crosses to clk_core"
    !close_fifo & ring[l].fill != writer[l].fill & !reset_in_flight()
  ==>
  begin
    ring[l].slot_tag[ring[l].fill % ring_size] := writer[l].slot_tag[ring[l].fill % ring_size];
    ring[l].fill := (ring[l].fill + 1) % pointer_count;
  end;

  rule "closed tag crosses to clk_core"
    !close_fifo & !isundefined(writer[l].closed) & !reset_in_flight()
    & (isundefined(ring[l].closed) | ring[l].closed != writer[l].closed)
  ==>
  begin
    ring[l].closed := writer[l].closed;
  end;

end;

-- resets

ruleset keep: 0 .. queue_depth do
  rule "rst_sys_n in mid-traffic"
    reset_allowed & reset_phase = armed & keep <= window_queue.count
  ==>
  begin
    reset_domain := sys_reset;
    clear_sys_side(true);
    for i: 0 .. queue_depth - 1 do
      if i >= keep then
        undefine window_queue.entry[i];
      end;
    end;
    window_queue.count := keep;
    reset_phase := crossing;
  end;
end;

rule "clk_core sees rst_sys_n"
  reset_domain = sys_reset & reset_phase = crossing
==>
begin
  clear_core_ring();
  for r: reader_t do
    if reader[r].state = reading then
      clear_reader(r);
    end;
  end;
  -- the writers have waited since their own reset, so both sides start
  -- again from the same ring position
  if reset_handshake then
    for l: layer_t do
      writer[l].fill := 0;
      writer[l].release_copy := 0;
    end;
    reset_phase := acknowledging;
  else
    settle_reset();
  end;
end;

rule "rst_core_n in mid-traffic"
  reset_allowed & reset_phase = armed
==>
begin
  marker_lost :=
    exists i: 0 .. queue_depth - 1 do i < window_queue.count & window_queue.entry[i].marker end;
  reset_domain := core_reset;
  clear_core_ring();
  if tag_valid_bits then
    undefine end_of_event;
  else
    end_of_event := 0;
  end;
  for r: reader_t do
    clear_reader(r);
  end;
  undefine window_queue;
  window_queue.count := 0;
  reset_phase := crossing;
end;

rule "clk_sys sees rst_core_n"
  reset_domain = core_reset & reset_phase = crossing
==>
begin
  clear_sys_side(false);
  if reset_handshake then
    reset_phase := acknowledging;
  else
    settle_reset();
  end;
end;

rule "reset acknowledge crosses back"
  reset_phase = acknowledging
==>
begin
  settle_reset();
end;

-- properties

-- covers of the resets hold trivially in runs without resets
cover "sys reset while a reader reads"
  !resets
  | reset_domain = sys_reset & reset_phase = crossing
    & exists r: reader_t do reader[r].state = reading end;

cover "core reset loses an end-of-event word"
  !resets | marker_lost;

invariant "release pointer passes a fill position"
  reset_in_flight()
  | forall l: layer_t do
      stored_count(l) <= ring_size
      & (writer[l].fill + pointer_count - ring[l].release) % pointer_count <= ring_size
      & (writer[l].fill + pointer_count - ring[l].fill) % pointer_count <= ring_size
    end;

invariant "track reads another event's slot"
  forall r: reader_t do
    reader[r].state = reading
    -> forall l: layer_t do
         (content[l][reader[r].slot[l]].state = full | content[l][reader[r].slot[l]].state = orphan)
         & content[l][reader[r].slot[l]].owner = reader[r].tag
       end
  end;

function tag_at(l: layer_t; i: 0 .. ring_size - 1): tag_t;
begin
  return ring[l].slot_tag[(ring[l].release + i) % ring_size];
end;

invariant "stored slots out of tag order"
  forall l: layer_t do
    forall i: 1 .. ring_size - 1 do
      i < stored_count(l)
      -> later_or_equal(tag_at(l, i), tag_at(l, i - 1)) & tag_at(l, i) != tag_at(l, i - 1)
    end
  end;

function near(t: tag_t; base: tag_t): boolean;
begin
  return (t + tag_count - base) % tag_count < tag_count / 2;
end;

function tags_within_half(base: tag_t): boolean;
begin
  if !near(0, base) then return false; end;
  for l: layer_t do
    if !near(stream[l], base) then return false; end;
    for i: 0 .. fifo_depth - 1 do
      if i < close_queue[l].count then
        if !near(close_queue[l].entry[i].tag, base) then return false; end;
      end;
    end;
    for s: slot_t do
      if ring_holds(l, s) then
        if !near(ring[l].slot_tag[s], base) then return false; end;
      end;
      if content[l][s].state != free then
        if !near(content[l][s].owner, base) then return false; end;
      end;
      if !isundefined(writer[l].slot_tag[s]) then
        if !near(writer[l].slot_tag[s], base) then return false; end;
      end;
    end;
    if !isundefined(ring[l].closed) then
      if !near(ring[l].closed, base) then return false; end;
    end;
    if !isundefined(writer[l].closed) then
      if !near(writer[l].closed, base) then return false; end;
    end;
  end;
  if !isundefined(end_of_event) then
    if !near(end_of_event, base) then return false; end;
  end;
  for i: 0 .. queue_depth - 1 do
    if i < window_queue.count then
      if !near(window_queue.entry[i].tag, base) then return false; end;
    end;
  end;
  for r: reader_t do
    if reader[r].state != idle then
      if !near(reader[r].tag, base) then return false; end;
    end;
  end;
  return true;
end;

-- Every tag in use lies within half the tag space, so each modular
-- comparison gives the answer that an unbounded count would.
invariant "tags in use span half the tag space"
  exists base: tag_t do tags_within_half(base) end;

liveness "every track can finish"
  forall r: reader_t do reader[r].state = idle end;

liveness "every slot can be released"
  forall l: layer_t do stored_count(l) = 0 end;
