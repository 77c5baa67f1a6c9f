-- LSU, one bank and L2 as message-passing agents

const
  PORTS : 2;
  FIRST_PORT_REQUESTS : 3;
  SECOND_PORT_REQUESTS : 2;
  REQUESTS : 3;
  LINES : 2;
  WAYS : 1;
  MSHRS : 2;
  TARGETS : 2;
  BANK_QUEUE : 2;
  DEMAND_QUEUE : 2;
  PREFETCH_QUEUE : 1;
  PROBES : 2;
  VERSIONS : 5;

  -- protocol rules, each turned off by one mutant run
  PROMOTE_READ : true;
  PROMOTE_IN_ORDER : true;
  POISON_ON_STORE : true;
  WAIT_ON_POISON : true;
  PREFETCH_YIELDS : true;
  PREFETCH_RESERVE : 2;
  MERGE_REFERENCES : true;

type
  port_t : 0..PORTS-1;
  seq_t : 0..REQUESTS-1;
  issued_t : 0..REQUESTS;
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  way_find_t : 0..WAYS;
  mshr_t : 0..MSHRS-1;
  mshr_find_t : 0..MSHRS;
  target_t : 0..TARGETS-1;
  target_count_t : 0..TARGETS;
  value_t : 0..VERSIONS;
  op_t : enum { load, store };

  request_t : record
    op : op_t;
    line : line_t;
    port : port_t;
    seq : seq_t;
  end;

  target_entry_t : record
    port : port_t;
    seq : seq_t;
    expected : value_t;
    early : boolean;
  end;

  mshr_entry_t : record
    valid : boolean;
    line : line_t;
    prefetch : boolean;
    demand : boolean;
    sent : boolean;
    poisoned : boolean;
    filled : boolean;
    count : target_count_t;
    forwarded : target_count_t;
    targets : array [target_t] of target_entry_t;
  end;

  way_entry_t : record
    valid : boolean;
    line : line_t;
    data : value_t;
    prefetched : boolean;
    referenced : boolean;
    counted : boolean;
  end;

  l2_entry_t : record
    write : boolean;
    line : line_t;
    data : value_t;
    mshr : mshr_t;
  end;

  read_entry_t : record
    valid : boolean;
    line : line_t;
    data : value_t;
  end;

  fill_entry_t : record
    valid : boolean;
    mshr : mshr_t;
    data : value_t;
  end;

  probe_entry_t : record
    valid : boolean;
    line : line_t;
  end;

var
  -- lsu
  issued : array [port_t] of issued_t;
  answered : array [port_t] of array [seq_t] of boolean;
  probes_left : 0..PROBES;

  -- bank
  queue : array [0..BANK_QUEUE-1] of request_t;
  queue_count : 0..BANK_QUEUE;
  probe : probe_entry_t;
  ways : array [way_t] of way_entry_t;
  mshrs : array [mshr_t] of mshr_entry_t;
  demand_queue : array [0..DEMAND_QUEUE-1] of l2_entry_t;
  demand_count : 0..DEMAND_QUEUE;
  prefetch_queue : array [0..PREFETCH_QUEUE-1] of l2_entry_t;
  prefetch_count : 0..PREFETCH_QUEUE;
  fill : fill_entry_t;

  -- l2
  memory : array [line_t] of value_t;
  reads : array [mshr_t] of read_entry_t;

  -- reference values and per-port progress
  version : array [line_t] of value_t;
  performed : array [port_t] of issued_t;

function find_way(l : line_t) : way_find_t;
begin
  for w : way_t do
    if ways[w].valid & ways[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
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

function free_mshrs() : mshr_find_t;
var n : mshr_find_t;
begin
  n := 0;
  for m : mshr_t do
    if !mshrs[m].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_mshr() : mshr_t;
begin
  for m : mshr_t do
    if !mshrs[m].valid then
      return m;
    endif;
  endfor;
  error "no free miss entry";
end;

function head_is(op : op_t) : boolean;
begin
  return queue_count > 0 & queue[0].op = op;
end;

function mergeable(m : mshr_find_t) : boolean;
begin
  if m = MSHRS then
    return false;
  endif;
  if mshrs[m].poisoned & WAIT_ON_POISON then
    return false;
  endif;
  if mshrs[m].count = TARGETS then
    return false;
  endif;
  if PROMOTE_READ & mshrs[m].prefetch & !mshrs[m].sent & !mshrs[m].demand then
    return demand_count < DEMAND_QUEUE;
  endif;
  return true;
end;

function budget(p : port_t) : issued_t;
begin
  if p = 0 then
    return FIRST_PORT_REQUESTS;
  endif;
  return SECOND_PORT_REQUESTS;
end;

function outstanding(p : port_t; s : seq_t) : boolean;
begin
  return s < issued[p] & !answered[p][s];
end;

-- where an accepted request is held until its response
function copies(p : port_t; s : seq_t) : 0..BANK_QUEUE+MSHRS*TARGETS;
var n : 0..BANK_QUEUE+MSHRS*TARGETS;
begin
  n := 0;
  for i := 0 to BANK_QUEUE-1 do
    if i < queue_count & queue[i].port = p & queue[i].seq = s then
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

-- message receipt

procedure lsu_receive(p : port_t; s : seq_t; data : value_t; expected : value_t; is_load : boolean);
begin
  assert outstanding(p, s) "response for a request that is not outstanding";
  answered[p][s] := true;
  if is_load then
    assert data = expected "load returns the last store performed before it";
  endif;
end;

procedure bank_receive_fill(m : mshr_t; data : value_t);
begin
  assert mshrs[m].valid & mshrs[m].sent & !mshrs[m].filled "fill for a miss entry that expects none";
  assert !fill.valid "fill while the fill buffer is in use";
  mshrs[m].filled := true;
  fill.valid := true;
  fill.mshr := m;
  fill.data := data;
end;

procedure l2_receive(entry : l2_entry_t);
begin
  if entry.write then
    memory[entry.line] := entry.data;
  else
    assert !reads[entry.mshr].valid "line read with an identifier still outstanding";
    assert mshrs[entry.mshr].valid & mshrs[entry.mshr].line = entry.line "line read for no miss entry";
    reads[entry.mshr].valid := true;
    reads[entry.mshr].line := entry.line;
    reads[entry.mshr].data := memory[entry.line];
    mshrs[entry.mshr].sent := true;
  endif;
end;

-- bank queues and tables

procedure pop_request();
begin
  assert performed[queue[0].port] = queue[0].seq "requests of one port performed in acceptance order";
  performed[queue[0].port] := performed[queue[0].port] + 1;
  for i := 0 to BANK_QUEUE-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure push_demand(entry : l2_entry_t);
begin
  assert demand_count < DEMAND_QUEUE "demand queue overflow";
  demand_queue[demand_count] := entry;
  demand_count := demand_count + 1;
end;

procedure pop_demand();
begin
  for i := 0 to DEMAND_QUEUE-1 do
    if i + 1 < demand_count then
      demand_queue[i] := demand_queue[i+1];
    endif;
  endfor;
  undefine demand_queue[demand_count-1];
  demand_count := demand_count - 1;
end;

procedure pop_prefetch_at(n : 0..PREFETCH_QUEUE-1);
begin
  for i := 0 to PREFETCH_QUEUE-1 do
    if i >= n & i + 1 < prefetch_count then
      prefetch_queue[i] := prefetch_queue[i+1];
    endif;
  endfor;
  undefine prefetch_queue[prefetch_count-1];
  prefetch_count := prefetch_count - 1;
end;

-- a read that jumps the demand queue passes stores performed before it
procedure promote(m : mshr_t);
var n : 0..PREFETCH_QUEUE;
var entry : l2_entry_t;
begin
  n := PREFETCH_QUEUE;
  for i := 0 to PREFETCH_QUEUE-1 do
    if i < prefetch_count & prefetch_queue[i].mshr = m then
      n := i;
    endif;
  endfor;
  assert n < PREFETCH_QUEUE "unsent prefetch read not in the prefetch queue";
  entry := prefetch_queue[n];
  pop_prefetch_at(n);
  if PROMOTE_IN_ORDER then
    push_demand(entry);
  else
    for i := DEMAND_QUEUE-1 to 1 by -1 do
      if i <= demand_count then
        demand_queue[i] := demand_queue[i-1];
      endif;
    endfor;
    demand_queue[0] := entry;
    demand_count := demand_count + 1;
  endif;
end;

procedure count_event(w : way_t);
begin
  assert !ways[w].counted "prefetch event counted twice";
  ways[w].counted := true;
end;

-- only an eviction counts an unreferenced prefetch as unused, a store invalidation does not
procedure remove_line(w : way_t; evicted : boolean);
begin
  cover "a prefetched line is evicted unreferenced"
    evicted & ways[w].prefetched & !ways[w].referenced;
  if evicted & ways[w].prefetched & !ways[w].referenced then
    count_event(w);
  endif;
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].data;
  undefine ways[w].prefetched;
  undefine ways[w].referenced;
  undefine ways[w].counted;
end;

procedure add_target(m : mshr_t; r : request_t);
var t : target_t;
begin
  t := mshrs[m].count;
  mshrs[m].targets[t].port := r.port;
  mshrs[m].targets[t].seq := r.seq;
  mshrs[m].targets[t].expected := version[r.line];
  mshrs[m].targets[t].early := mshrs[m].prefetch & !mshrs[m].sent;
  mshrs[m].count := mshrs[m].count + 1;
  mshrs[m].demand := true;
end;

procedure clear_mshr(m : mshr_t);
begin
  undefine mshrs[m];
  mshrs[m].valid := false;
end;

startstate
begin
  for p : port_t do
    issued[p] := 0;
    performed[p] := 0;
    for s : seq_t do
      answered[p][s] := false;
    endfor;
  endfor;
  probes_left := PROBES;
  undefine queue;
  queue_count := 0;
  undefine probe;
  probe.valid := false;
  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  for m : mshr_t do
    clear_mshr(m);
    undefine reads[m];
    reads[m].valid := false;
  endfor;
  undefine demand_queue;
  demand_count := 0;
  undefine prefetch_queue;
  prefetch_count := 0;
  undefine fill;
  fill.valid := false;
  for l : line_t do
    memory[l] := 0;
    version[l] := 0;
  endfor;
end;

-- lsu and prefetcher

ruleset p : port_t; op : op_t; l : line_t do
  rule "port sends a request"
    issued[p] < budget(p) & queue_count < BANK_QUEUE
  ==>
  begin
    queue[queue_count].op := op;
    queue[queue_count].line := l;
    queue[queue_count].port := p;
    queue[queue_count].seq := issued[p];
    queue_count := queue_count + 1;
    issued[p] := issued[p] + 1;
  endrule;
endruleset;

ruleset l : line_t do
  rule "prefetcher sends a probe"
    probes_left > 0
  ==>
  begin
    probe.valid := true;
    probe.line := l;
    probes_left := probes_left - 1;
  endrule;
endruleset;

-- bank lookups

rule "load hits"
  head_is(load) & find_way(queue[0].line) < WAYS
==>
var w : way_t;
begin
  w := find_way(queue[0].line);
  if ways[w].prefetched & !ways[w].referenced then
    count_event(w);
  endif;
  ways[w].referenced := true;
  lsu_receive(queue[0].port, queue[0].seq, ways[w].data, version[queue[0].line], true);
  pop_request();
endrule;

rule "load merges into a miss entry"
  head_is(load) & find_way(queue[0].line) = WAYS & mergeable(find_mshr(queue[0].line))
==>
var m : mshr_t;
begin
  m := find_mshr(queue[0].line);
  cover "a load merges into a prefetch whose read is not sent" mshrs[m].prefetch & !mshrs[m].sent;
  if mshrs[m].prefetch & !mshrs[m].demand then
    if PROMOTE_READ & !mshrs[m].sent then
      promote(m);
    endif;
  endif;
  add_target(m, queue[0]);
  pop_request();
endrule;

rule "load misses"
  head_is(load) & find_way(queue[0].line) = WAYS & find_mshr(queue[0].line) = MSHRS
  & free_mshrs() > 0 & demand_count < DEMAND_QUEUE
==>
var m : mshr_t;
var entry : l2_entry_t;
begin
  m := free_mshr();
  mshrs[m].valid := true;
  mshrs[m].line := queue[0].line;
  mshrs[m].prefetch := false;
  mshrs[m].demand := false;
  mshrs[m].sent := false;
  mshrs[m].poisoned := false;
  mshrs[m].filled := false;
  mshrs[m].count := 0;
  mshrs[m].forwarded := 0;
  add_target(m, queue[0]);
  entry.write := false;
  entry.line := queue[0].line;
  undefine entry.data;
  entry.mshr := m;
  push_demand(entry);
  pop_request();
endrule;

rule "store"
  head_is(store) & demand_count < DEMAND_QUEUE
==>
var w : way_find_t;
var m : mshr_find_t;
var entry : l2_entry_t;
begin
  assert version[queue[0].line] < VERSIONS "store version range";
  version[queue[0].line] := version[queue[0].line] + 1;
  w := find_way(queue[0].line);
  if w < WAYS then
    remove_line(w, false);
  endif;
  m := find_mshr(queue[0].line);
  if m < MSHRS & POISON_ON_STORE then
    mshrs[m].poisoned := true;
  endif;
  entry.write := true;
  entry.line := queue[0].line;
  entry.data := version[queue[0].line];
  undefine entry.mshr;
  push_demand(entry);
  lsu_receive(queue[0].port, queue[0].seq, 0, 0, false);
  pop_request();
endrule;

rule "probe"
  probe.valid
==>
var m : mshr_t;
var entry : l2_entry_t;
begin
  cover "a probe is dropped to keep a miss entry for demand"
    find_way(probe.line) = WAYS & find_mshr(probe.line) = MSHRS & free_mshrs() = 1;
  if find_way(probe.line) = WAYS & find_mshr(probe.line) = MSHRS
     & free_mshrs() >= PREFETCH_RESERVE & free_mshrs() > 0
     & prefetch_count < PREFETCH_QUEUE then
    m := free_mshr();
    mshrs[m].valid := true;
    mshrs[m].line := probe.line;
    mshrs[m].prefetch := true;
    mshrs[m].demand := false;
    mshrs[m].sent := false;
    mshrs[m].poisoned := false;
    mshrs[m].filled := false;
    mshrs[m].count := 0;
    mshrs[m].forwarded := 0;
    entry.write := false;
    entry.line := probe.line;
    undefine entry.data;
    entry.mshr := m;
    prefetch_queue[prefetch_count] := entry;
    prefetch_count := prefetch_count + 1;
  endif;
  undefine probe;
  probe.valid := false;
endrule;

-- l2 request queues

rule "l2 takes the demand head"
  demand_count > 0
==>
begin
  l2_receive(demand_queue[0]);
  pop_demand();
endrule;

rule "l2 takes the prefetch head"
  prefetch_count > 0 & (demand_count = 0 | !PREFETCH_YIELDS)
==>
begin
  l2_receive(prefetch_queue[0]);
  pop_prefetch_at(0);
endrule;

-- fills, in any order

ruleset m : mshr_t do
  rule "l2 sends a fill"
    reads[m].valid & !fill.valid
  ==>
  begin
    bank_receive_fill(m, reads[m].data);
    undefine reads[m];
    reads[m].valid := false;
  endrule;
endruleset;

rule "bank forwards a target"
  fill.valid & mshrs[fill.mshr].forwarded < mshrs[fill.mshr].count
==>
var t : target_entry_t;
begin
  t := mshrs[fill.mshr].targets[mshrs[fill.mshr].forwarded];
  if t.early then
    assert fill.data <= t.expected "load merged into an unsent prefetch sees a later store";
  endif;
  lsu_receive(t.port, t.seq, fill.data, t.expected, true);
  mshrs[fill.mshr].forwarded := mshrs[fill.mshr].forwarded + 1;
endrule;

ruleset w : way_t do
  rule "bank completes a fill"
    fill.valid & mshrs[fill.mshr].forwarded = mshrs[fill.mshr].count
    & (!ways[w].valid | forall v : way_t do ways[v].valid endforall)
  ==>
  var m : mshr_t;
  begin
    m := fill.mshr;
    cover "a poisoned fill is forwarded and dropped" mshrs[m].poisoned & mshrs[m].count > 0;
    cover "a prefetch fill is installed" !mshrs[m].poisoned & mshrs[m].prefetch;
    if !mshrs[m].poisoned then
      assert fill.data = version[mshrs[m].line] "line installed with data older than a performed store";
      if ways[w].valid then
        remove_line(w, true);
      endif;
      ways[w].valid := true;
      ways[w].line := mshrs[m].line;
      ways[w].data := fill.data;
      ways[w].prefetched := mshrs[m].prefetch;
      ways[w].referenced := mshrs[m].demand & MERGE_REFERENCES;
      ways[w].counted := mshrs[m].prefetch & mshrs[m].demand;
    endif;
    clear_mshr(m);
    undefine fill;
    fill.valid := false;
  endrule;
endruleset;

rule "all requests answered"
  (forall p : port_t do issued[p] = budget(p) & performed[p] = budget(p) endforall)
  & probes_left = 0 & !probe.valid & demand_count = 0 & prefetch_count = 0 & !fill.valid
  & (forall m : mshr_t do !mshrs[m].valid & !reads[m].valid endforall)
==>
begin
  for p : port_t do
    for s : seq_t do
      assert !outstanding(p, s) "request left without a response";
    endfor;
  endfor;
endrule;

-- properties

cover "a load waits for a poisoned miss entry"
  head_is(load) & find_mshr(queue[0].line) < MSHRS & mshrs[find_mshr(queue[0].line)].poisoned;

cover "a load waits for a full miss entry"
  head_is(load) & find_mshr(queue[0].line) < MSHRS
  & mshrs[find_mshr(queue[0].line)].count = TARGETS;

invariant "every outstanding request is held exactly once"
  forall p : port_t do forall s : seq_t do
    copies(p, s) = (outstanding(p, s) ? 1 : 0)
  endforall endforall;

invariant "prefetches leave a miss entry for demand"
  (exists m : mshr_t do !mshrs[m].valid | mshrs[m].demand | !mshrs[m].prefetch endexists);

invariant "one miss entry per line"
  forall m : mshr_t do forall n : mshr_t do
    m = n | !mshrs[m].valid | !mshrs[n].valid | mshrs[m].line != mshrs[n].line
  endforall endforall;

invariant "a line with a miss entry is not present"
  forall m : mshr_t do
    !mshrs[m].valid | find_way(mshrs[m].line) = WAYS
  endforall;

invariant "a present line holds the last performed store"
  forall w : way_t do
    !ways[w].valid | ways[w].data = version[ways[w].line]
  endforall;

invariant "one prefetch event per prefetched line"
  forall w : way_t do
    !ways[w].valid | (ways[w].prefetched & ways[w].counted = ways[w].referenced)
    | (!ways[w].prefetched & !ways[w].counted)
  endforall;

liveness "every outstanding request can still be answered"
  forall p : port_t do forall s : seq_t do !outstanding(p, s) endforall endforall;
