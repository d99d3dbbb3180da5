const
  reader_count: 2;
  a_bin_hits: 1;
  b_bin_hits: 2;
  candidate_limit: 1;
  matcher_depth: 4;
  stall_free: 3;
  output_depth: 1;
  marker_depth: 1;
  event_count: 2;
  event_tracks: 2;
  step_count: a_bin_hits + 2 * b_bin_hits;

  stall_counts_read_word: true;
  matcher_entry_per_hit: true;
  hold_until_drained: true;

type
  reader_t: 0 .. reader_count - 1;
  bank_t: 0 .. 1;
  bank_index_t: 0 .. 3;
  tag_t: 0 .. event_count - 1;
  step_t: 0 .. step_count - 1;
  doublet_count_t: 0 .. candidate_limit;

  -- A track reads one layer-A bin, then two layer-B bins of which the
  -- first may be empty.
  shape_t: record
    a_bank: bank_t;
    a_words: 1 .. a_bin_hits;
    b_bank: bank_t;
    b_first_empty: boolean;
  end;

  track_t: record
    active: boolean;
    step: step_t;
    shape: shape_t;
    tag: tag_t;
  end;

  -- a word on its way from the SRAM to the window comparison
  word_t: record
    valid: boolean;
    layer_b: boolean;
    empty_bin: boolean;
    step: step_t;
    last: boolean;
    tag: tag_t;
  end;

  matcher_entry_t: record
    tag: tag_t;
    doublets: doublet_count_t;
    last: boolean;
  end;

  -- a doublet, or the end entry that closes a track
  output_entry_t: record
    tag: tag_t;
    track_end: boolean;
  end;

  reader_state_t: record
    track: track_t;
    requesting: boolean;
    read: word_t;
    compare: word_t;
    expected: step_t;
    candidates: 0 .. candidate_limit;
    matcher_count: 0 .. matcher_depth;
    matcher: array [0 .. matcher_depth - 1] of matcher_entry_t;
    output_count: 0 .. output_depth;
    output: array [0 .. output_depth - 1] of output_entry_t;
  end;

  window_t: record
    valid: boolean;
    marker: boolean;
    tag: tag_t;
    shape: shape_t;
  end;

var
  reader: array [reader_t] of reader_state_t;
  priority: array [bank_index_t] of reader_t;
  forward_next: reader_t;
  marker_count: 0 .. marker_depth;
  marker_tag: array [0 .. marker_depth - 1] of tag_t;
  window: window_t;
  link_event: 0 .. event_count;
  link_tracks: 0 .. event_tracks;
  sent_event: 0 .. event_count;

-- track script

function steps_in(shape: shape_t): 1 .. step_count;
begin
  if shape.b_first_empty then
    return shape.a_words + 1 + b_bin_hits;
  end;
  return shape.a_words + 2 * b_bin_hits;
end;

function step_layer_b(shape: shape_t; s: step_t): boolean;
begin
  return s >= shape.a_words;
end;

function step_empty(shape: shape_t; s: step_t): boolean;
begin
  return shape.b_first_empty & s = shape.a_words;
end;

function step_bank(shape: shape_t; s: step_t): bank_index_t;
begin
  if s < shape.a_words then
    return shape.a_bank;
  end;
  if shape.b_first_empty & s = shape.a_words | !shape.b_first_empty & s < shape.a_words + b_bin_hits then
    return 2 + shape.b_bank;
  end;
  return 3 - shape.b_bank;
end;

-- arbitration

function presents_word(r: reader_t): boolean;
begin
  return reader[r].requesting & !step_empty(reader[r].track.shape, reader[r].track.step);
end;

function requested_bank(r: reader_t): bank_index_t;
begin
  return step_bank(reader[r].track.shape, reader[r].track.step);
end;

function wins(r: reader_t): boolean;
var k: bank_index_t;
    other: reader_t;
begin
  if !presents_word(r) then
    return false;
  end;
  k := requested_bank(r);
  other := priority[k];
  if other = r then
    return true;
  end;
  return !(presents_word(other) & requested_bank(other) = k);
end;

-- request register

function request_done(r: reader_t): boolean;
begin
  return !reader[r].requesting | step_empty(reader[r].track.shape, reader[r].track.step) | wins(r);
end;

function free_reader(r: reader_t): boolean;
begin
  return !reader[r].track.active
         | request_done(r) & reader[r].requesting
           & reader[r].track.step + 1 = steps_in(reader[r].track.shape);
end;

function takes_track(r: reader_t): boolean;
begin
  return window.valid & !window.marker & free_reader(r)
         & !exists q: reader_t do q < r & free_reader(q) end;
end;

-- A reader stops requesting layer-B words while its matcher has fewer
-- than stall_free free entries at the start of the cycle, less one for a
-- layer-B hit in the candidate register.
function stalled(r: reader_t; s: step_t; room: 0 .. matcher_depth): boolean;
var w: word_t;
begin
  w := reader[r].compare;
  if stall_counts_read_word & w.valid & w.layer_b & !w.empty_bin then
    return step_layer_b(reader[r].track.shape, s) & room < stall_free + 1;
  end;
  return step_layer_b(reader[r].track.shape, s) & room < stall_free;
end;

-- holds and order

function word_of(w: word_t; t: tag_t): boolean;
begin
  return w.valid & w.tag = t;
end;

function matcher_holds(r: reader_t; t: tag_t): boolean;
begin
  return exists i: 0 .. matcher_depth - 1 do
           i < reader[r].matcher_count & reader[r].matcher[i].tag = t
         end;
end;

function output_holds(r: reader_t; t: tag_t): boolean;
begin
  return exists i: 0 .. output_depth - 1 do
           i < reader[r].output_count & reader[r].output[i].tag = t
         end;
end;

function holds(r: reader_t; t: tag_t): boolean;
begin
  if reader[r].track.active & reader[r].track.tag = t then
    return true;
  end;
  return hold_until_drained
         & (word_of(reader[r].read, t) | word_of(reader[r].compare, t) | matcher_holds(r, t));
end;

function anything_of(t: tag_t): boolean;
begin
  return exists r: reader_t do
           reader[r].track.active & reader[r].track.tag = t
           | word_of(reader[r].read, t) | word_of(reader[r].compare, t)
           | matcher_holds(r, t) | output_holds(r, t)
         end;
end;

function marker_due(): boolean;
begin
  return marker_count > 0
         & !exists r: reader_t do holds(r, sent_event) | output_holds(r, sent_event) end;
end;

-- reader pipeline

procedure take_track(r: reader_t);
begin
  reader[r].track.active := true;
  reader[r].track.step := 0;
  reader[r].track.shape := window.shape;
  reader[r].track.tag := window.tag;
  reader[r].requesting := true;
  undefine window;
  window.valid := false;
end;

procedure issue(r: reader_t; var w: word_t);
var shape: shape_t;
    s: step_t;
begin
  shape := reader[r].track.shape;
  s := reader[r].track.step;
  w.valid := true;
  w.layer_b := step_layer_b(shape, s);
  w.empty_bin := step_empty(shape, s);
  w.step := s;
  w.last := s + 1 = steps_in(shape);
  w.tag := reader[r].track.tag;
end;

procedure advance(r: reader_t; room: 0 .. matcher_depth);
var s: step_t;
begin
  s := reader[r].track.step;
  if s + 1 = steps_in(reader[r].track.shape) then
    undefine reader[r].track;
    reader[r].track.active := false;
    reader[r].requesting := false;
  else
    reader[r].track.step := s + 1;
    if s + 1 = reader[r].track.shape.a_words then
      undefine reader[r].track.shape.a_bank;
    end;
    reader[r].requesting := !stalled(r, s + 1, room);
  end;
end;

procedure push_matcher(r: reader_t; t: tag_t; doublets: doublet_count_t; last: boolean);
var n: 0 .. matcher_depth;
begin
  n := reader[r].matcher_count;
  assert "matcher queue overflow" n < matcher_depth;
  reader[r].matcher[n].tag := t;
  reader[r].matcher[n].doublets := doublets;
  reader[r].matcher[n].last := last;
  reader[r].matcher_count := n + 1;
end;

procedure compare_word(r: reader_t);
var w: word_t;
begin
  w := reader[r].compare;
  if w.step = 0 then
    assert "word read twice or lost" reader[r].expected = 0;
    reader[r].candidates := 0;
  else
    assert "word read twice or lost" w.step = reader[r].expected;
  end;

  if !w.empty_bin & !w.layer_b then
    if reader[r].candidates < candidate_limit then
      reader[r].candidates := reader[r].candidates + 1;
    end;
  elsif !w.empty_bin & matcher_entry_per_hit then
    push_matcher(r, w.tag, reader[r].candidates, w.last);
  elsif !w.empty_bin then
    for i: 1 .. candidate_limit do
      if i <= reader[r].candidates then
        push_matcher(r, w.tag, 1, w.last & i = reader[r].candidates);
      end;
    end;
  end;

  if w.last then
    reader[r].expected := 0;
    reader[r].candidates := 0;
  else
    reader[r].expected := w.step + 1;
  end;
end;

-- The entry of a track's last hit gives its doublets and then the end
-- entry, one a cycle.
procedure drain_matcher(r: reader_t);
var n: 0 .. output_depth;
    head: matcher_entry_t;
begin
  n := reader[r].output_count;
  assert "output fifo overflow" n < output_depth;
  head := reader[r].matcher[0];
  reader[r].output[n].tag := head.tag;
  reader[r].output[n].track_end := head.doublets = 0;
  reader[r].output_count := n + 1;
  if head.doublets > 1 | head.doublets = 1 & head.last then
    reader[r].matcher[0].doublets := head.doublets - 1;
  else
    for i: 0 .. matcher_depth - 1 do
      if i + 1 < reader[r].matcher_count then
        reader[r].matcher[i] := reader[r].matcher[i + 1];
      end;
    end;
    reader[r].matcher_count := reader[r].matcher_count - 1;
    undefine reader[r].matcher[reader[r].matcher_count];
  end;
end;

-- roi_doublet_out

procedure pop_output(r: reader_t);
begin
  for i: 0 .. output_depth - 1 do
    if i + 1 < reader[r].output_count then
      reader[r].output[i] := reader[r].output[i + 1];
    end;
  end;
  reader[r].output_count := reader[r].output_count - 1;
  undefine reader[r].output[reader[r].output_count];
end;

procedure send_marker();
begin
  assert "marker sent before a doublet of its event" !anything_of(sent_event);
  for i: 0 .. marker_depth - 1 do
    if i + 1 < marker_count then
      marker_tag[i] := marker_tag[i + 1];
    end;
  end;
  marker_count := marker_count - 1;
  undefine marker_tag[marker_count];
  sent_event := sent_event + 1;
end;

-- start

startstate
begin
  undefine reader;
  for r: reader_t do
    reader[r].track.active := false;
    reader[r].requesting := false;
    reader[r].read.valid := false;
    reader[r].compare.valid := false;
    reader[r].expected := 0;
    reader[r].candidates := 0;
    reader[r].matcher_count := 0;
    reader[r].output_count := 0;
  end;
  for k: bank_index_t do
    priority[k] := 0;
  end;
  forward_next := 0;
  marker_count := 0;
  undefine marker_tag;
  undefine window;
  window.valid := false;
  link_event := 0;
  link_tracks := 0;
  sent_event := 0;
end;

-- window link

ruleset a_bank: bank_t; a_words: 1 .. a_bin_hits; b_bank: bank_t; b_first_empty: boolean do
  rule "track arrives"
    !window.valid & link_event < event_count & link_tracks < event_tracks
  ==>
  begin
    link_tracks := link_tracks + 1;
    window.valid := true;
    window.marker := false;
    window.tag := link_event;
    window.shape.a_bank := a_bank;
    window.shape.a_words := a_words;
    window.shape.b_bank := b_bank;
    window.shape.b_first_empty := b_first_empty;
  end;
end;

rule "end-of-event marker arrives"
  !window.valid & link_event < event_count
==>
begin
  window.valid := true;
  window.marker := true;
  window.tag := link_event;
  link_event := link_event + 1;
  link_tracks := 0;
end;

-- One rule is one clk_core cycle, with dbl_ready chosen freely.  Every
-- decision is taken from the state at the start of the cycle.

ruleset ready: boolean do
  rule "clk_core cycle"
    sent_event < event_count
  ==>
  var win: array [reader_t] of boolean;
      done: array [reader_t] of boolean;
      take: array [reader_t] of boolean;
      drain: array [reader_t] of boolean;
      room: array [reader_t] of 0 .. matcher_depth;
      due: boolean;
      grants: 0 .. reader_count;
      words: 0 .. 4;
      chosen: reader_t;
      found: boolean;
  begin
    due := marker_due();
    for r: reader_t do
      win[r] := wins(r);
      done[r] := request_done(r);
      take[r] := takes_track(r);
      drain[r] := reader[r].matcher_count > 0 & reader[r].output_count < output_depth;
      room[r] := matcher_depth - reader[r].matcher_count;
    end;

    if exists k: bank_index_t do
         forall r: reader_t do presents_word(r) & requested_bank(r) = k end
       end then
      cover "every reader requests one bank" true;
    end;
    if exists r: reader_t do reader[r].track.active & !reader[r].requesting end then
      cover "a reader stalls on its matcher" true;
    end;
    if exists r: reader_t do reader[r].matcher_count = matcher_depth end then
      cover "a matcher queue is full" true;
    end;
    if marker_count > 0
       & exists r: reader_t do reader[r].track.active & reader[r].track.tag != sent_event end then
      cover "a reader starts the next event before the marker leaves" true;
    end;

    -- bank arbiters
    for k: bank_index_t do
      grants := 0;
      for r: reader_t do
        if win[r] & requested_bank(r) = k then
          grants := grants + 1;
          priority[k] := (r + 1) % reader_count;
        end;
      end;
      assert "two grants on one bank" grants <= 1;
    end;
    for r: reader_t do
      words := 0;
      for k: bank_index_t do
        if win[r] & requested_bank(r) = k then
          words := words + 1;
        end;
      end;
      assert "two words in one cycle to one reader" words <= 1;
    end;

    -- roi_doublet_out, which takes end entries without using the link
    found := false;
    for i: 0 .. reader_count - 1 do
      if !found then
        chosen := (forward_next + i) % reader_count;
        if reader[chosen].output_count > 0 & reader[chosen].output[0].tag = sent_event
           & (ready | reader[chosen].output[0].track_end) then
          found := true;
        end;
      end;
    end;
    if found then
      pop_output(chosen);
      forward_next := (chosen + 1) % reader_count;
    end;

    -- readers, last stage first
    for r: reader_t do
      if drain[r] then
        drain_matcher(r);
      end;

      if reader[r].compare.valid then
        compare_word(r);
      end;
      reader[r].compare := reader[r].read;

      undefine reader[r].read;
      reader[r].read.valid := false;
      if reader[r].requesting & done[r] then
        issue(r, reader[r].read);
        advance(r, room[r]);
      elsif reader[r].track.active & !reader[r].requesting then
        reader[r].requesting := !stalled(r, reader[r].track.step, room[r]);
      end;

      if take[r] then
        take_track(r);
      end;
    end;

    -- roi_win_in
    if window.valid & window.marker & marker_count < marker_depth then
      marker_tag[marker_count] := window.tag;
      marker_count := marker_count + 1;
      undefine window;
      window.valid := false;
    end;

    if ready & due & !found then
      send_marker();
    end;
  end;
end;

-- properties

invariant "output fifo out of event order"
  forall r: reader_t do
    forall i: 0 .. output_depth - 1 do
      i + 1 < reader[r].output_count -> reader[r].output[i].tag <= reader[r].output[i + 1].tag
    end
  end;

liveness "the workload can complete"
  sent_event = event_count;

invariant "doublet after the marker of its event"
  forall r: reader_t do
    forall i: 0 .. output_depth - 1 do
      i < reader[r].output_count -> reader[r].output[i].tag >= sent_event
    end
  end;
