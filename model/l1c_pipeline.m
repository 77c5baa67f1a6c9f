-- bank pipeline, one rule firing per rising edge of core_clk

const
  PORTS : 2;
  IDS : 2;
  STORES : 2;
  UNBOUNDED_STREAM : false;
  STREAM_LOADS : 1;
  UNBOUNDED_STALLS : false;
  STALLS : 0;
  QUEUE : 2;
  MSHRS : 2;
  TARGETS : 2;
  RESPONSE_BUFFER : 2;
  GAP_LATENCY : 5;
  GAP_SPACING : 4;
  FORWARD_RETURN : 3;
  CHECK_PROGRESS : false;
  BOUND_FILLS : false;
  INSTALL_BOUND : 24;
  FILL_BOUND : 26;
  CHOICES : 2 + 6 * PORTS;

  -- pipeline rules, each turned off by one mutant run
  SQUASH_YOUNGER : true;
  FILL_YIELDS : true;
  GAPS : true;
  VALID_AFTER_TAG : true;
  STORE_CANCELS_INSTALL : true;
  RETIRE_AFTER_VALID : true;
  HITS_BEFORE_FORWARDS : true;
  FORWARDS_BEFORE_BUFFER : true;

  -- alternatives that the bank design takes instead
  ISSUE_WAITS_FOR_RESPONSES : false;
  MERGE_WHILE_FILLING : true;
  FILL_AFTER_BEAT1 : false;
  GAP_DENIALS : 1;
  GAP_WINDOW : 0;

type
  port_t : 0..PORTS-1;
  seq_t : 0..IDS-1;
  count_t : 0..IDS;
  line_t : enum { line_a, line_b, line_c, line_d };
  way_t : 0..1;
  hit_t : 0..2;
  version_t : 0..STORES;
  op_t : enum { load, store };
  slot_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  mshr_t : 0..MSHRS-1;
  mshr_find_t : 0..MSHRS;
  target_t : 0..TARGETS-1;
  target_count_t : 0..TARGETS;
  phase_t : enum { fill_clear, fill_write, fill_tag, fill_valid, fill_done };
  outcome_t : enum { no_lookup, hit, merge, miss, store_done, blocked };

  request_t : record
    op : op_t;
    line : line_t;
    stream : boolean;
    port : port_t;
    seq : seq_t;
  end;

  entry_t : record
    request : request_t;
    issued : boolean;
    fast : boolean;
  end;

  response_t : record
    stream : boolean;
    port : port_t;
    seq : seq_t;
    fast : boolean;
  end;

  target_entry_t : record
    port : port_t;
    seq : seq_t;
    expected : version_t;
  end;

  mshr_entry_t : record
    valid : boolean;
    line : line_t;
    poisoned : boolean;
    installed : boolean;
    count : target_count_t;
    forwarded : target_count_t;
    targets : array [target_t] of target_entry_t;
  end;

  fill_entry_t : record
    valid : boolean;
    mshr : mshr_t;
    beats : 0..2;
    data : version_t;
    phase : phase_t;
    chunks : 0..4;
    age : 0..FILL_BOUND;
  end;

  sram_t : record
    line : line_t;
    version : version_t;
    whole : boolean;
  end;

  l2_entry_t : record
    valid : boolean;
    write : boolean;
    line : line_t;
    data : version_t;
    mshr : mshr_t;
  end;

  l2_read_t : record
    valid : boolean;
    line : line_t;
    data : version_t;
  end;

var
  -- request side
  input_valid : boolean;
  input_gap : boolean;
  input_request : request_t;
  queue : array [slot_t] of entry_t;
  queue_count : queue_count_t;
  tag_live : boolean;
  tag_slot : slot_t;
  tag_seen : line_t;
  tag_gap : boolean;
  room : boolean;

  -- set 0 holds line_a, line_b and line_d in ways 0 and 1, set 1 holds line_c in way 0
  valid : array [way_t] of boolean;
  tags : array [way_t] of line_t;
  sram : sram_t;

  -- response side
  data_valid : boolean;
  data_response : response_t;
  buffer : array [0..RESPONSE_BUFFER-1] of response_t;
  buffer_count : 0..RESPONSE_BUFFER;
  stall : boolean;
  forward_credit : boolean;
  forward_timer : 0..FORWARD_RETURN;
  gap_request : boolean;
  denials : 0..GAP_DENIALS;

  -- misses and fills
  mshrs : array [mshr_t] of mshr_entry_t;
  l2_head : l2_entry_t;
  fill : fill_entry_t;

  -- top and l2
  gap_timer : 0..GAP_LATENCY;
  gap_quiet : 0..GAP_SPACING;
  memory : array [line_t] of version_t;
  reads : array [mshr_t] of l2_read_t;

  -- lsu and reference
  sent : array [port_t] of count_t;
  performed : array [port_t] of count_t;
  answered : array [port_t] of array [seq_t] of boolean;
  stores_left : 0..STORES;
  stream_left : 0..STREAM_LOADS;
  stalls_left : 0..STALLS;
  version : array [line_t] of version_t;

-- requests with an identifier: loads, then stores, of line_a, line_b and line_d
function choice_port(c : 0..CHOICES-1) : port_t;
begin
  return (c - 2) / 6;
end;

function choice_op(c : 0..CHOICES-1) : op_t;
begin
  if (c - 2) % 6 < 3 then
    return load;
  endif;
  return store;
end;

function choice_line(c : 0..CHOICES-1) : line_t;
begin
  switch (c - 2) % 3
  case 0: return line_a;
  case 1: return line_b;
  else return line_d;
  endswitch;
end;

function find_mshr(l : line_t) : mshr_find_t;
begin
  for m : mshr_t do
    if mshrs[m].valid & mshrs[m].line = l then
      return m;
    endif;
  endfor;
  return MSHRS;
end;

function free_mshr() : mshr_find_t;
begin
  for m : mshr_t do
    if !mshrs[m].valid then
      return m;
    endif;
  endfor;
  return MSHRS;
end;

-- way 2 is a miss, and line_c always hits way 0 of its own set
function hit_way() : hit_t;
var r : request_t;
begin
  r := queue[tag_slot].request;
  if r.line = line_c then
    return 0;
  endif;
  if valid[0] & (isundefined(tag_seen) ? tags[0] : tag_seen) = r.line then
    return 0;
  endif;
  if valid[1] & tags[1] = r.line then
    return 1;
  endif;
  return 2;
end;

-- a hit or an acknowledgement needs a place that no stall can take away
function response_room() : boolean;
begin
  if ISSUE_WAITS_FOR_RESPONSES then
    return true;
  endif;
  if data_valid then
    return buffer_count + 1 < RESPONSE_BUFFER;
  endif;
  return buffer_count < RESPONSE_BUFFER;
end;

function outcome() : outcome_t;
var r : request_t;
var m : mshr_find_t;
begin
  if !tag_live then
    return no_lookup;
  endif;
  r := queue[tag_slot].request;
  if r.op = store then
    if !l2_head.valid & response_room() then
      return store_done;
    endif;
    return blocked;
  endif;
  if hit_way() < 2 then
    if response_room() then
      return hit;
    endif;
    return blocked;
  endif;
  m := find_mshr(r.line);
  if m < MSHRS then
    if mshrs[m].poisoned | mshrs[m].count = TARGETS
       | (!MERGE_WHILE_FILLING & fill.valid & fill.mshr = m) then
      return blocked;
    endif;
    return merge;
  endif;
  if free_mshr() < MSHRS & !l2_head.valid then
    return miss;
  endif;
  return blocked;
end;

function completes() : boolean;
var o : outcome_t;
begin
  o := outcome();
  return o != no_lookup & o != blocked;
end;

-- a store in the tag stage to the line that the fill is installing
function store_to_fill() : boolean;
begin
  return tag_live & fill.valid & queue[tag_slot].request.op = store
    & queue[tag_slot].request.line = mshrs[fill.mshr].line;
end;

function first_waiting() : queue_count_t;
begin
  for i := 0 to QUEUE-1 do
    if i < queue_count & !queue[i].issued then
      return i;
    endif;
  endfor;
  return QUEUE;
end;

function forward_ready() : boolean;
begin
  return fill.valid & fill.beats = 2 & forward_credit
    & mshrs[fill.mshr].forwarded < mshrs[fill.mshr].count;
end;

function outstanding(p : port_t; s : seq_t) : boolean;
begin
  return s < sent[p] & !answered[p][s];
end;

-- where a request with an identifier is held until its response
function copies(p : port_t; s : seq_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if input_valid & !input_gap & !input_request.stream
     & input_request.port = p & input_request.seq = s then
    n := n + 1;
  endif;
  for i := 0 to QUEUE-1 do
    if i < queue_count & !queue[i].request.stream
       & queue[i].request.port = p & queue[i].request.seq = s then
      n := n + 1;
    endif;
  endfor;
  if data_valid & !data_response.stream & data_response.port = p & data_response.seq = s then
    n := n + 1;
  endif;
  for i := 0 to RESPONSE_BUFFER-1 do
    if i < buffer_count & !buffer[i].stream & buffer[i].port = p & buffer[i].seq = s then
      n := n + 1;
    endif;
  endfor;
  for m : mshr_t do
    if mshrs[m].valid then
      for t : target_t do
        if t >= mshrs[m].forwarded & t < mshrs[m].count
           & mshrs[m].targets[t].port = p & mshrs[m].targets[t].seq = s then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

procedure lsu_receive(r : response_t);
begin
  if !r.stream then
    assert outstanding(r.port, r.seq) "response for a request that is not outstanding";
    answered[r.port][r.seq] := true;
  endif;
end;

procedure push_buffer(r : response_t);
begin
  assert buffer_count < RESPONSE_BUFFER "response buffer overflow";
  buffer[buffer_count] := r;
  buffer_count := buffer_count + 1;
end;

procedure pop_buffer();
begin
  for i := 0 to RESPONSE_BUFFER-1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i+1];
    endif;
  endfor;
  undefine buffer[buffer_count-1];
  buffer_count := buffer_count - 1;
end;

procedure remove_entry(n : slot_t);
begin
  for i := 0 to QUEUE-1 do
    if i >= n & i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure clear_mshr(m : mshr_t);
begin
  undefine mshrs[m];
  mshrs[m].valid := false;
end;

procedure l2_take();
begin
  if l2_head.write then
    memory[l2_head.line] := l2_head.data;
  else
    assert !reads[l2_head.mshr].valid "line read with an identifier still outstanding";
    reads[l2_head.mshr].valid := true;
    reads[l2_head.mshr].line := l2_head.line;
    reads[l2_head.mshr].data := memory[l2_head.line];
  endif;
  undefine l2_head;
  l2_head.valid := false;
end;

procedure fill_beat(m : mshr_t);
begin
  if !fill.valid then
    assert mshrs[m].valid & mshrs[m].line = reads[m].line "fill for a miss entry that expects none";
    fill.valid := true;
    fill.mshr := m;
    fill.beats := 1;
    fill.data := reads[m].data;
    fill.phase := fill_clear;
    fill.chunks := 0;
    fill.age := 0;
    undefine reads[m];
    reads[m].valid := false;
  else
    assert fill.mshr = m & fill.beats = 1 "beat of another fill between the two beats of one fill";
    fill.beats := 2;
  endif;
end;

startstate
begin
  input_valid := false;
  input_gap := false;
  undefine input_request;
  undefine queue;
  queue_count := 0;
  tag_live := false;
  undefine tag_slot;
  undefine tag_seen;
  tag_gap := false;
  room := true;
  valid[0] := true;
  tags[0] := line_a;
  valid[1] := true;
  tags[1] := line_b;
  sram.line := line_a;
  sram.version := 0;
  sram.whole := true;
  data_valid := false;
  undefine data_response;
  undefine buffer;
  buffer_count := 0;
  stall := false;
  forward_credit := true;
  forward_timer := 0;
  gap_request := false;
  denials := 0;
  for m : mshr_t do
    clear_mshr(m);
    undefine reads[m];
    reads[m].valid := false;
  endfor;
  undefine l2_head;
  l2_head.valid := false;
  undefine fill;
  fill.valid := false;
  gap_timer := 0;
  gap_quiet := GAP_SPACING;
  for l : line_t do
    memory[l] := 0;
    version[l] := 0;
  endfor;
  for p : port_t do
    sent[p] := 0;
    performed[p] := 0;
    for s : seq_t do
      answered[p][s] := false;
    endfor;
  endfor;
  stores_left := STORES;
  stream_left := STREAM_LOADS;
  stalls_left := STALLS;
end;

-- choice 0 sends nothing, 1 a stream load of line_c, 2 and up a request with an identifier
ruleset choice : 0..CHOICES-1; stall_in : boolean; l2_event : 0..MSHRS+1 do
  rule "clock"
    (choice = 0 | (room
                   & (choice != 1 | stream_left > 0)
                   & (choice < 2 | (sent[choice_port(choice)] < IDS
                                    & (choice_op(choice) = load | stores_left > 0)))))
    & (!stall_in | UNBOUNDED_STALLS | stalls_left > 0)
    & (l2_event != 1 | l2_head.valid)
    & (l2_event < 2
       | (!fill.valid & reads[l2_event-2].valid)
       | (fill.valid & fill.mshr = l2_event-2 & fill.beats = 1))
  ==>
  var o : outcome_t;
  var r : request_t;
  var slot : slot_t;
  var way : hit_t;
  var m : mshr_find_t;
  var read_sram : boolean;
  var write_chunk : boolean;
  var yielded : boolean;
  var clear_victim : boolean;
  var write_tag : boolean;
  var set_valid : boolean;
  var retire : boolean;
  var hit_out : boolean;
  var send_forward : boolean;
  var forward_waits : boolean;
  var candidate : 0..QUEUE;
  var bypass : boolean;
  var issue_live : boolean;
  var marker : boolean;
  var response : response_t;
  var t : target_entry_t;
  var new_request : request_t;
  var old_tag : line_t;
  begin
    old_tag := tags[0];

    -- tag stage
    o := outcome();
    read_sram := false;
    way := 2;
    if tag_live then
      slot := tag_slot;
      r := queue[slot].request;
      way := hit_way();
      read_sram := o = hit & way = 0;
    endif;

    -- fill writer
    write_chunk := false;
    yielded := false;
    clear_victim := false;
    write_tag := false;
    set_valid := false;
    retire := false;
    if fill.valid then
      m := fill.mshr;
      switch fill.phase
      case fill_clear:
        if (fill.beats = 2 | !FILL_AFTER_BEAT1) & !mshrs[m].poisoned then
          clear_victim := true;
        endif;
      case fill_write:
        if !mshrs[m].poisoned & (fill.chunks < 2 | fill.beats = 2) then
          if read_sram & FILL_YIELDS then
            yielded := true;
          else
            write_chunk := true;
          endif;
        endif;
      case fill_tag:
        if !mshrs[m].poisoned then
          write_tag := true;
          if !VALID_AFTER_TAG & !(STORE_CANCELS_INSTALL & store_to_fill()) then
            set_valid := true;
          endif;
        endif;
      case fill_valid:
        if !mshrs[m].poisoned & !(STORE_CANCELS_INSTALL & store_to_fill()) then
          set_valid := true;
        endif;
        if !RETIRE_AFTER_VALID & fill.beats = 2
           & mshrs[m].forwarded = mshrs[m].count then
          retire := true;
        endif;
      case fill_done:
        if fill.beats = 2 & mshrs[m].forwarded = mshrs[m].count then
          retire := true;
        endif;
      endswitch;
    endif;
    assert !(read_sram & write_chunk) "data SRAM read and written at one edge";

    -- output register
    hit_out := !stall & (buffer_count > 0 | data_valid);
    if HITS_BEFORE_FORWARDS then
      send_forward := forward_ready()
                      & (!hit_out | (buffer_count > 0 & FORWARDS_BEFORE_BUFFER));
    else
      send_forward := forward_ready();
    endif;
    if send_forward then
      hit_out := false;
    endif;
    forward_waits := forward_ready() & !send_forward;
    if data_valid & data_response.fast & !stall & buffer_count = 0 then
      assert hit_out "hit or acknowledgement leaves at its fixed latency";
    endif;

    -- cases that the properties are about
    cover "a request is replayed" o = blocked;
    cover "a load merges into a miss entry" o = merge;
    cover "a fill is installed" set_valid;
    cover "a store cancels an install in the same cycle"
      fill.valid & fill.phase = fill_valid & store_to_fill();
    cover "a poisoned fill is forwarded" send_forward & mshrs[fill.mshr].poisoned;
    cover "a chunk write yields to a hit"
      yielded | (!UNBOUNDED_STREAM & STREAM_LOADS = 0);
    cover "a chunk is written in a gap slot"
      (write_chunk & tag_gap) | (!UNBOUNDED_STREAM & STREAM_LOADS = 0);
    cover "a hit waits in the response buffer"
      (data_valid & stall) | (!UNBOUNDED_STALLS & STALLS = 0);

    -- issue select
    marker := input_valid & input_gap;
    candidate := QUEUE;
    bypass := false;
    if !marker & !(ISSUE_WAITS_FOR_RESPONSES & (stall | buffer_count > 0)) then
      candidate := first_waiting();
      if candidate = QUEUE & input_valid then
        bypass := true;
      endif;
    endif;
    issue_live := (candidate < QUEUE | bypass)
                  & !(o = blocked & SQUASH_YOUNGER);

    -- edge: output register and response buffer
    if hit_out then
      if buffer_count > 0 then
        response := buffer[0];
        pop_buffer();
        if data_valid then
          push_buffer(data_response);
        endif;
      else
        response := data_response;
      endif;
      lsu_receive(response);
    else
      if data_valid then
        push_buffer(data_response);
      endif;
    endif;
    if send_forward then
      t := mshrs[fill.mshr].targets[mshrs[fill.mshr].forwarded];
      assert fill.data = t.expected "forwarded data is the line before any later store";
      response.stream := false;
      response.port := t.port;
      response.seq := t.seq;
      response.fast := false;
      lsu_receive(response);
      mshrs[fill.mshr].forwarded := mshrs[fill.mshr].forwarded + 1;
      forward_credit := false;
      forward_timer := FORWARD_RETURN;
    elsif forward_timer = 1 then
      forward_credit := true;
      forward_timer := 0;
    elsif forward_timer > 1 then
      forward_timer := forward_timer - 1;
    endif;
    undefine data_response;
    data_valid := false;

    -- edge: tag stage results
    if o = hit | o = store_done then
      data_valid := true;
      data_response.stream := r.stream;
      if !r.stream then
        data_response.port := r.port;
        data_response.seq := r.seq;
      endif;
      data_response.fast := queue[slot].fast;
    endif;
    if o = hit & way < 2 & r.line != line_c then
      if way = 0 then
        assert sram.whole & sram.line = r.line "a way is read for a hit only while its line is valid and not being filled";
        assert sram.version = version[r.line] "load returns the last store performed before it";
      else
        assert version[r.line] = 0 "load returns the last store performed before it";
      endif;
    endif;
    if o = store_done then
      version[r.line] := version[r.line] + 1;
      if way < 2 then
        valid[way] := false;
      endif;
      m := find_mshr(r.line);
      if m < MSHRS then
        mshrs[m].poisoned := true;
      endif;
      l2_head.valid := true;
      l2_head.write := true;
      l2_head.line := r.line;
      l2_head.data := version[r.line];
    endif;
    if o = merge | o = miss then
      if o = miss then
        m := free_mshr();
        mshrs[m].valid := true;
        mshrs[m].line := r.line;
        mshrs[m].poisoned := false;
        mshrs[m].installed := false;
        mshrs[m].count := 0;
        mshrs[m].forwarded := 0;
        l2_head.valid := true;
        l2_head.write := false;
        l2_head.line := r.line;
        undefine l2_head.data;
        l2_head.mshr := m;
      else
        m := find_mshr(r.line);
      endif;
      mshrs[m].targets[mshrs[m].count].port := r.port;
      mshrs[m].targets[mshrs[m].count].seq := r.seq;
      mshrs[m].targets[mshrs[m].count].expected := version[r.line];
      mshrs[m].count := mshrs[m].count + 1;
    endif;
    if o != no_lookup & o != blocked & !r.stream then
      assert performed[r.port] = r.seq "requests of one port performed in acceptance order";
      performed[r.port] := performed[r.port] + 1;
    endif;

    -- edge: fill writer
    if fill.valid then
      m := fill.mshr;
      if fill.beats = 2 & BOUND_FILLS then
        assert fill.age < FILL_BOUND "fill buffer is free within its bound";
        fill.age := fill.age + 1;
      endif;
      switch fill.phase
      case fill_clear:
        if clear_victim then
          valid[0] := false;
          fill.phase := fill_write;
        elsif fill.beats = 2 | !FILL_AFTER_BEAT1 then
          fill.phase := fill_done;
        endif;
      case fill_write:
        if mshrs[m].poisoned then
          fill.phase := fill_done;
        elsif write_chunk then
          if fill.chunks = 0 then
            sram.line := mshrs[m].line;
            sram.version := fill.data;
            sram.whole := false;
          endif;
          fill.chunks := fill.chunks + 1;
          if fill.chunks = 4 then
            sram.whole := true;
            fill.phase := fill_tag;
          endif;
        endif;
      case fill_tag:
        if write_tag then
          tags[0] := mshrs[m].line;
          if VALID_AFTER_TAG then
            fill.phase := fill_valid;
          else
            if set_valid then
              assert !BOUND_FILLS | fill.age <= INSTALL_BOUND "fill is installed within its bound";
              valid[0] := true;
              mshrs[m].installed := true;
            endif;
            fill.phase := fill_done;
          endif;
        else
          fill.phase := fill_done;
        endif;
      case fill_valid:
        if set_valid then
          assert !BOUND_FILLS | fill.age <= INSTALL_BOUND "fill is installed within its bound";
          valid[0] := true;
          mshrs[m].installed := true;
        endif;
        fill.phase := fill_done;
      case fill_done:
      endswitch;
      if retire then
        clear_mshr(m);
        undefine fill;
        fill.valid := false;
      endif;
    endif;
    if (yielded | forward_waits) & gap_quiet >= GAP_WINDOW then
      if denials < GAP_DENIALS then
        denials := denials + 1;
      endif;
    else
      denials := 0;
    endif;
    gap_request := GAPS & denials = GAP_DENIALS;

    -- edge: queue, issue and tag SRAM read
    if o = blocked then
      queue[slot].issued := false;
      queue[slot].fast := false;
    elsif o != no_lookup then
      remove_entry(slot);
      if candidate < QUEUE & candidate > slot then
        candidate := candidate - 1;
      endif;
    endif;
    if input_valid & !input_gap then
      assert queue_count < QUEUE "request queue overflow";
      queue[queue_count].request := input_request;
      queue[queue_count].issued := false;
      queue[queue_count].fast := false;
      if bypass then
        candidate := queue_count;
        queue[queue_count].fast := issue_live;
      endif;
      queue_count := queue_count + 1;
    endif;
    undefine tag_slot;
    undefine tag_seen;
    tag_live := false;
    tag_gap := marker;
    if issue_live then
      queue[candidate].issued := true;
      tag_live := true;
      tag_slot := candidate;
      -- read before write when the fill writes the same row at this edge
      if write_tag then
        tag_seen := old_tag;
      endif;
    endif;

    -- edge: l2 and fill beats
    if l2_event = 1 then
      l2_take();
    elsif l2_event > 1 then
      fill_beat(l2_event-2);
    endif;

    -- edge: top gap logic and the new input
    if gap_quiet < GAP_SPACING then
      gap_quiet := gap_quiet + 1;
    endif;
    marker := false;
    if gap_timer = 1 then
      if gap_quiet >= GAP_SPACING then
        marker := true;
        gap_timer := 0;
        gap_quiet := 0;
      endif;
    elsif gap_timer > 1 then
      gap_timer := gap_timer - 1;
    elsif gap_request then
      gap_timer := GAP_LATENCY - 1;
    endif;
    stall := stall_in;
    if stall_in & !UNBOUNDED_STALLS then
      stalls_left := stalls_left - 1;
    endif;
    undefine input_request;
    input_valid := false;
    input_gap := false;
    if marker then
      input_valid := true;
      input_gap := true;
    elsif choice != 0 then
      if choice = 1 then
        new_request.op := load;
        new_request.stream := true;
        new_request.line := line_c;
        undefine new_request.port;
        undefine new_request.seq;
        if !UNBOUNDED_STREAM then
          stream_left := stream_left - 1;
        endif;
      else
        new_request.op := choice_op(choice);
        new_request.stream := false;
        new_request.line := choice_line(choice);
        new_request.port := choice_port(choice);
        new_request.seq := sent[new_request.port];
        sent[new_request.port] := sent[new_request.port] + 1;
        if new_request.op = store then
          stores_left := stores_left - 1;
        endif;
      endif;
      input_valid := true;
      input_request := new_request;
    endif;
    room := !(gap_timer = 1 & gap_quiet + 1 >= GAP_SPACING)
            & queue_count - (completes() ? 1 : 0)
              + ((input_valid & !input_gap) ? 1 : 0) < QUEUE;
  endrule;
endruleset;

-- properties

invariant "a valid way holds the last performed store"
  (!valid[0] | (sram.whole & sram.line = tags[0] & sram.version = version[tags[0]]))
  & (!valid[1] | version[tags[1]] = 0);

invariant "a line with a miss entry is not valid"
  forall m : mshr_t do
    !mshrs[m].valid | mshrs[m].installed
    | !((valid[0] & tags[0] = mshrs[m].line) | (valid[1] & tags[1] = mshrs[m].line))
  endforall;

invariant "every outstanding request is held exactly once"
  forall p : port_t do forall s : seq_t do
    copies(p, s) = (outstanding(p, s) ? 1 : 0)
  endforall endforall;

liveness "every request can still be answered"
  !CHECK_PROGRESS
  | forall p : port_t do forall s : seq_t do !outstanding(p, s) endforall endforall;
