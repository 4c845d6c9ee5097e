-- Scone-KDT visit pipeline and insert writes

const
  NODES: 3;
  REQUESTS: 4;
  CONTEXTS: 2;
  QUEUE: 2;
  CLEARS: 1;
  RING_READS: 1;
  LANES: 2;

  -- Two banks instead of four, so that distinct nodes share a bank at this size.
  BANKS: 2;

  -- Guards of the plan. The fault runs turn each one off to show that a check catches it.
  NEAR_SNAPSHOT_CHECK: true;
  FAR_SNAPSHOT_CHECK: true;
  QUERY_WAITS_FOR_WRITES: true;
  CLEAR_WAITS_FOR_CONTEXTS: true;
  CLEAR_IGNORES_QUEUE: true;

type
  node_t: 0..NODES-1;
  count_t: 0..NODES;
  ring_target_t: 0..NODES;
  hold_t: 0..(1 << CONTEXTS) - 1;
  bank_t: 0..BANKS-1;
  tag_t: 0..REQUESTS-1;
  total_t: 0..REQUESTS;
  context_t: 0..CONTEXTS-1;
  lane_count_t: 0..LANES;
  epoch_t: 0..CLEARS;
  clear_count_t: 0..CLEARS;
  ring_count_t: 0..RING_READS;
  depth_t: 0..NODES-1;

  request_kind_t: enum { QUERY, INSERT };
  arrival_t: enum { NO_ARRIVAL, QUERY_ARRIVAL, INSERT_ARRIVAL };
  status_t: enum { INSERTED, FULL };

  -- Owner and epoch are checker fields: the insert that made the node and the clear count at that time.
  node_word_t: record
    written: boolean;
    left_valid: boolean;
    right_valid: boolean;
    left: node_t;
    right: node_t;
    owner: tag_t;
    epoch: epoch_t;
  end;

  point_word_t: record
    written: boolean;
    owner: tag_t;
    epoch: epoch_t;
  end;

  write_register_t: record
    valid: boolean;
    node: node_t;
    word: node_word_t;
    point: point_word_t;
  end;

  -- One node visit: next-node register, then grant, address, read and select cycles
  stage_t: enum { STAGE_IDLE, STAGE_WANT, STAGE_ADDRESS, STAGE_READ, STAGE_SELECT };
  visit_t: record
    stage: stage_t;
    node: node_t;
    word: node_word_t;
    point: point_word_t;
  end;

  tag_set_t: array [tag_t] of boolean;

  context_state_t: enum { CONTEXT_IDLE, CONTEXT_BUSY };
  context_record_t: record
    state: context_state_t;
    tag: tag_t;
    snapshot: count_t;
    epoch: epoch_t;
    visit: visit_t;
    stack: array [depth_t] of node_t;
    depth: depth_t;
    seen: tag_set_t;
  end;

  insert_state_t: enum {
    INSERT_IDLE, INSERT_DESCEND, INSERT_WRITE_NODE, INSERT_WRITE_POINT,
    INSERT_WRITE_PARENT, INSERT_COMMIT, INSERT_REJECT
  };
  insert_record_t: record
    state: insert_state_t;
    tag: tag_t;
    snapshot: count_t;
    epoch: epoch_t;
    visit: visit_t;
    new_id: node_t;
    has_parent: boolean;
    parent: node_t;
    parent_word: node_word_t;
    go_left: boolean;
  end;

  ring_record_t: record
    reads_left: ring_count_t;
    visit: visit_t;
    clears_left: clear_count_t;
  end;

  front_state_t: enum { FRONT_RUN, FRONT_CLEARING };
  front_record_t: record
    state: front_state_t;
    count: count_t;
    epoch: epoch_t;
    accepted: total_t;
    dispatched: total_t;
    kind: array [tag_t] of request_kind_t;
    round_robin: context_t;
  end;

  -- Acceptance-order semantics, updated at dispatch
  spec_record_t: record
    count: count_t;
    live: tag_set_t;
    id: array [tag_t] of node_t;
    status: array [tag_t] of status_t;
    expected: array [tag_t] of tag_set_t;
    answered: array [tag_t] of boolean;
  end;

var
  node_bank: array [node_t] of node_word_t;
  point_bank: array [node_t] of point_word_t;
  node_write: array [bank_t] of write_register_t;
  point_write: array [bank_t] of write_register_t;
  contexts: array [context_t] of context_record_t;
  insert_unit: insert_record_t;
  ring: ring_record_t;
  front: front_record_t;
  spec: spec_record_t;


function bank_of(node: node_t): bank_t;
begin
  return node % BANKS;
end;

procedure clear_visit(var visit: visit_t);
begin
  undefine visit;
  visit.stage := STAGE_IDLE;
end;

procedure want(var visit: visit_t; node: node_t);
begin
  undefine visit;
  visit.stage := STAGE_WANT;
  visit.node := node;
end;

-- Read both banks at the end of the address cycle
procedure sample(var visit: visit_t);
begin
  visit.word := node_bank[visit.node];
  visit.point := point_bank[visit.node];
  visit.stage := STAGE_READ;
end;

procedure check_sample(visit: visit_t; snapshot: count_t; epoch: epoch_t);
begin
  assert visit.node < snapshot "descent reads a node at or above its snapshot";
  assert visit.word.written & visit.point.written
    & visit.word.owner = visit.point.owner
    & visit.word.epoch = epoch & visit.point.epoch = epoch
    "descent reads a torn or half-written node";
end;

function can_accept(): boolean;
begin
  return front.accepted < REQUESTS & front.accepted - front.dispatched < QUEUE;
end;

function read_free(node: node_t; node_taken: array [bank_t] of boolean;
                   point_taken: array [bank_t] of boolean; reads: lane_count_t): boolean;
begin
  return !node_taken[bank_of(node)] & !point_taken[bank_of(node)] & reads < LANES;
end;


-- Results

procedure answer_query(c: context_t);
begin
  alias x: contexts[c] do
    for t: tag_t do
      assert x.seen[t] = spec.expected[x.tag][t] "query result differs from acceptance order";
    end;
    assert !spec.answered[x.tag] "query answered twice";
    spec.answered[x.tag] := true;
    undefine spec.expected[x.tag];
    undefine x;
    x.state := CONTEXT_IDLE;
    x.visit.stage := STAGE_IDLE;
  end;
end;

procedure answer_insert(status: status_t);
begin
  alias tag: insert_unit.tag do
    assert status = spec.status[tag] "insert status differs from acceptance order";
    if status = INSERTED then
      assert insert_unit.new_id = spec.id[tag] "insert node id differs from acceptance order";
    end;
    assert !spec.answered[tag] "insert answered twice";
    spec.answered[tag] := true;
    undefine spec.status[tag];
    undefine spec.id[tag];
  end;
  undefine insert_unit;
  insert_unit.state := INSERT_IDLE;
  clear_visit(insert_unit.visit);
end;


-- Select cycle of a query: near child is the left one, far child is pushed

procedure context_select(c: context_t);
var near_visible: boolean;
    far_visible: boolean;
begin
  alias x: contexts[c] do
    near_visible := x.visit.word.left_valid
      & (!NEAR_SNAPSHOT_CHECK | x.visit.word.left < x.snapshot);
    far_visible := x.visit.word.right_valid
      & (!FAR_SNAPSHOT_CHECK | x.visit.word.right < x.snapshot);

    if far_visible then
      assert x.depth < NODES - 1 "query stack overflow";
      x.stack[x.depth] := x.visit.word.right;
      x.depth := x.depth + 1;
    end;

    if near_visible then
      want(x.visit, x.visit.word.left);
    elsif x.depth > 0 then
      x.depth := x.depth - 1;
      want(x.visit, x.stack[x.depth]);
      undefine x.stack[x.depth];
    else
      answer_query(c);
    end;
  end;
end;

-- Select cycle of the insert descent

procedure insert_select(go_left: boolean);
var word: node_word_t;
begin
  word := insert_unit.visit.word;
  if go_left & word.left_valid & word.left < insert_unit.snapshot then
    want(insert_unit.visit, word.left);
  elsif !go_left & word.right_valid & word.right < insert_unit.snapshot then
    want(insert_unit.visit, word.right);
  else
    insert_unit.parent := insert_unit.visit.node;
    insert_unit.parent_word := word;
    insert_unit.has_parent := true;
    insert_unit.go_left := go_left;
    insert_unit.new_id := insert_unit.snapshot;
    insert_unit.state := INSERT_WRITE_NODE;
    clear_visit(insert_unit.visit);
    if !QUERY_WAITS_FOR_WRITES then
      front.count := insert_unit.new_id + 1;
    end;
  end;
end;


-- Dispatch in acceptance order

procedure dispatch(insert_idle: boolean; context_idle: array [context_t] of boolean; count: count_t);
var tag: tag_t;
    target: context_t;
    found: boolean;
    may_dispatch_query: boolean;
begin
  tag := front.dispatched;

  if front.kind[tag] = INSERT then
    if insert_idle then
      insert_unit.tag := tag;
      insert_unit.snapshot := count;
      insert_unit.epoch := front.epoch;
      if spec.count < NODES then
        spec.status[tag] := INSERTED;
        spec.id[tag] := spec.count;
        spec.live[tag] := true;
        spec.count := spec.count + 1;
      else
        spec.status[tag] := FULL;
      end;

      if count = NODES then
        insert_unit.state := INSERT_REJECT;
      else
        if count = 0 then
          insert_unit.has_parent := false;
          insert_unit.new_id := 0;
          insert_unit.state := INSERT_WRITE_NODE;
          if !QUERY_WAITS_FOR_WRITES then
            front.count := 1;
          end;
        else
          insert_unit.state := INSERT_DESCEND;
          want(insert_unit.visit, 0);
        end;
      end;
      undefine front.kind[tag];
      front.dispatched := front.dispatched + 1;
    end;

  else
    -- Without the guard a query may start while the insert unit writes, once the count has moved.
    may_dispatch_query := insert_idle
      | (!QUERY_WAITS_FOR_WRITES & insert_unit.state != INSERT_DESCEND & insert_unit.state != INSERT_REJECT);
    found := false;
    for c: context_t do
      if !found & context_idle[c] then
        found := true;
        target := c;
      end;
    end;
    if may_dispatch_query & found then
      alias x: contexts[target] do
        spec.expected[tag] := spec.live;
        x.state := CONTEXT_BUSY;
        x.tag := tag;
        x.snapshot := count;
        x.epoch := front.epoch;
        x.depth := 0;
        for t: tag_t do x.seen[t] := false; end;
        if count = 0 then
          answer_query(target);
        else
          want(x.visit, 0);
        end;
      end;
      undefine front.kind[tag];
      front.dispatched := front.dispatched + 1;
    end;
  end;
end;


-- One core cycle

procedure clock(arrival: arrival_t; clear_now: boolean; ring_target: ring_target_t; go_left: boolean;
                hold: hold_t);
var insert_idle: boolean;
    context_idle: array [context_t] of boolean;
    all_idle: boolean;
    clearing: boolean;
    count: count_t;
    executing_node: array [bank_t] of write_register_t;
    executing_point: array [bank_t] of write_register_t;
    pending_writes: boolean;
    node_taken: array [bank_t] of boolean;
    point_taken: array [bank_t] of boolean;
    reads: lane_count_t;
    insert_granted: boolean;
    ring_granted: boolean;
    context_granted: array [context_t] of boolean;
    first: context_t;
    c: context_t;
    bank: bank_t;
begin
  -- Record the state before the edge
  insert_idle := insert_unit.state = INSERT_IDLE;
  all_idle := insert_idle;
  for k: context_t do
    context_idle[k] := contexts[k].state = CONTEXT_IDLE;
    all_idle := all_idle & context_idle[k];
  end;
  clearing := front.state = FRONT_CLEARING;
  count := front.count;
  pending_writes := false;
  for b: bank_t do
    executing_node[b] := node_write[b];
    executing_point[b] := point_write[b];
    pending_writes := pending_writes | node_write[b].valid | point_write[b].valid;
    undefine node_write[b];
    node_write[b].valid := false;
    undefine point_write[b];
    point_write[b].valid := false;
  end;

  -- Arbitrate: insert writes, insert read, ring node read, contexts round robin
  for b: bank_t do
    node_taken[b] := false;
    point_taken[b] := false;
  end;
  reads := 0;

  switch insert_unit.state
  case INSERT_WRITE_NODE:
    node_taken[bank_of(insert_unit.new_id)] := true;
  case INSERT_WRITE_POINT:
    point_taken[bank_of(insert_unit.new_id)] := true;
  case INSERT_WRITE_PARENT:
    node_taken[bank_of(insert_unit.parent)] := true;
  else
  end;

  insert_granted := insert_unit.state = INSERT_DESCEND & insert_unit.visit.stage = STAGE_WANT
    & read_free(insert_unit.visit.node, node_taken, point_taken, reads);
  if insert_granted then
    node_taken[bank_of(insert_unit.visit.node)] := true;
    point_taken[bank_of(insert_unit.visit.node)] := true;
    reads := reads + 1;
  end;

  ring_granted := ring.visit.stage = STAGE_WANT
    & read_free(ring.visit.node, node_taken, point_taken, reads);
  if ring_granted then
    node_taken[bank_of(ring.visit.node)] := true;
    point_taken[bank_of(ring.visit.node)] := true;
    reads := reads + 1;
  end;

  for k: context_t do context_granted[k] := false; end;
  first := front.round_robin;
  for i: context_t do
    c := (first + i) % CONTEXTS;
    if contexts[c].visit.stage = STAGE_WANT & ((hold >> c) & 1) = 0
       & read_free(contexts[c].visit.node, node_taken, point_taken, reads) then
      node_taken[bank_of(contexts[c].visit.node)] := true;
      point_taken[bank_of(contexts[c].visit.node)] := true;
      reads := reads + 1;
      context_granted[c] := true;
      front.round_robin := (c + 1) % CONTEXTS;
    end;
  end;

  -- Advance the contexts
  for k: context_t do
    alias x: contexts[k] do
      switch x.visit.stage
      case STAGE_WANT:
        if context_granted[k] then x.visit.stage := STAGE_ADDRESS; end;
      case STAGE_ADDRESS:
        sample(x.visit);
        check_sample(x.visit, x.snapshot, x.epoch);
        assert !x.seen[x.visit.point.owner] "query visits one node twice";
        x.seen[x.visit.point.owner] := true;
      case STAGE_READ:
        x.visit.stage := STAGE_SELECT;
      case STAGE_SELECT:
        context_select(k);
      else
      end;
    end;
  end;

  -- Advance the ring node read, which returns its data after the read cycle
  switch ring.visit.stage
  case STAGE_WANT:
    if ring_granted then ring.visit.stage := STAGE_ADDRESS; end;
  case STAGE_ADDRESS:
    sample(ring.visit);
  case STAGE_READ:
    clear_visit(ring.visit);
  else
  end;

  -- Advance the insert unit
  switch insert_unit.state
  case INSERT_DESCEND:
    switch insert_unit.visit.stage
    case STAGE_WANT:
      if insert_granted then insert_unit.visit.stage := STAGE_ADDRESS; end;
    case STAGE_ADDRESS:
      sample(insert_unit.visit);
      check_sample(insert_unit.visit, insert_unit.snapshot, insert_unit.epoch);
    case STAGE_READ:
      insert_unit.visit.stage := STAGE_SELECT;
    case STAGE_SELECT:
      insert_select(go_left);
    else
    end;

  case INSERT_WRITE_NODE:
    bank := bank_of(insert_unit.new_id);
    node_write[bank].valid := true;
    node_write[bank].node := insert_unit.new_id;
    node_write[bank].word.written := true;
    node_write[bank].word.left_valid := false;
    node_write[bank].word.right_valid := false;
    node_write[bank].word.owner := insert_unit.tag;
    node_write[bank].word.epoch := insert_unit.epoch;
    insert_unit.state := INSERT_WRITE_POINT;

  case INSERT_WRITE_POINT:
    bank := bank_of(insert_unit.new_id);
    point_write[bank].valid := true;
    point_write[bank].node := insert_unit.new_id;
    point_write[bank].point.written := true;
    point_write[bank].point.owner := insert_unit.tag;
    point_write[bank].point.epoch := insert_unit.epoch;
    if insert_unit.has_parent then
      insert_unit.state := INSERT_WRITE_PARENT;
    else
      insert_unit.state := INSERT_COMMIT;
    end;

  case INSERT_WRITE_PARENT:
    bank := bank_of(insert_unit.parent);
    node_write[bank].valid := true;
    node_write[bank].node := insert_unit.parent;
    node_write[bank].word := insert_unit.parent_word;
    if insert_unit.go_left then
      node_write[bank].word.left_valid := true;
      node_write[bank].word.left := insert_unit.new_id;
    else
      node_write[bank].word.right_valid := true;
      node_write[bank].word.right := insert_unit.new_id;
    end;
    insert_unit.state := INSERT_COMMIT;

  -- The last write reaches the array at this edge, so the count moves with it.
  case INSERT_COMMIT:
    if QUERY_WAITS_FOR_WRITES then
      front.count := insert_unit.new_id + 1;
    end;
    answer_insert(INSERTED);

  case INSERT_REJECT:
    answer_insert(FULL);

  else
  end;

  -- Write the banks
  for b: bank_t do
    if executing_node[b].valid then
      node_bank[executing_node[b].node] := executing_node[b].word;
    end;
    if executing_point[b].valid then
      point_bank[executing_point[b].node] := executing_point[b].point;
    end;
  end;

  -- Dispatch, then take a clear command, which stops later dispatches
  if !clearing & front.dispatched < front.accepted then
    dispatch(insert_idle, context_idle, count);
  end;

  if clear_now then
    front.state := FRONT_CLEARING;
    ring.clears_left := ring.clears_left - 1;
    for t: tag_t do spec.live[t] := false; end;
    spec.count := 0;
  end;

  if clearing & insert_idle & !pending_writes
     & (!CLEAR_WAITS_FOR_CONTEXTS | all_idle)
     & (CLEAR_IGNORES_QUEUE | front.dispatched = front.accepted) then
    front.count := 0;
    front.epoch := front.epoch + 1;
    front.state := FRONT_RUN;
  end;

  -- Start a ring node read
  if ring_target != NODES then
    ring.reads_left := ring.reads_left - 1;
    want(ring.visit, ring_target);
  end;

  -- Accept a request
  switch arrival
  case QUERY_ARRIVAL:
    front.kind[front.accepted] := QUERY;
    front.accepted := front.accepted + 1;
  case INSERT_ARRIVAL:
    front.kind[front.accepted] := INSERT;
    front.accepted := front.accepted + 1;
  else
  end;
end;


startstate "reset"
begin
  for n: node_t do
    undefine node_bank[n];
    node_bank[n].written := false;
    undefine point_bank[n];
    point_bank[n].written := false;
  end;
  for b: bank_t do
    undefine node_write[b];
    node_write[b].valid := false;
    undefine point_write[b];
    point_write[b].valid := false;
  end;
  for c: context_t do
    undefine contexts[c];
    contexts[c].state := CONTEXT_IDLE;
    contexts[c].visit.stage := STAGE_IDLE;
  end;
  undefine insert_unit;
  insert_unit.state := INSERT_IDLE;
  insert_unit.visit.stage := STAGE_IDLE;

  undefine ring;
  ring.reads_left := RING_READS;
  ring.clears_left := CLEARS;
  ring.visit.stage := STAGE_IDLE;

  undefine front;
  front.state := FRONT_RUN;
  front.count := 0;
  front.epoch := 0;
  front.accepted := 0;
  front.dispatched := 0;
  front.round_robin := 0;

  undefine spec;
  spec.count := 0;
  for t: tag_t do
    spec.live[t] := false;
    spec.answered[t] := false;
  end;
end;


-- Inputs of the cycle: a request, a clear command, a node read, the descent's compare, and
-- the contexts held back by a full output FIFO
ruleset arrival: arrival_t; clear_now: boolean; ring_target: ring_target_t; go_left: boolean;
        hold: hold_t do
  rule "clock"
    (arrival = NO_ARRIVAL | can_accept())
    & (!clear_now | (ring.clears_left > 0 & front.state = FRONT_RUN))
    & (ring_target = NODES | (ring.reads_left > 0 & ring.visit.stage = STAGE_IDLE))
    & (!go_left | (insert_unit.state = INSERT_DESCEND & insert_unit.visit.stage = STAGE_SELECT))
    & forall c: context_t do ((hold >> c) & 1) = 0 | contexts[c].visit.stage = STAGE_WANT end
  ==>
  begin
    clock(arrival, clear_now, ring_target, go_left, hold);
  end;
end;

liveness "every request can be answered"
  front.dispatched = front.accepted & front.state = FRONT_RUN
  & forall t: tag_t do t >= front.dispatched | spec.answered[t] end;
