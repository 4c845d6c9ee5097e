-- Scone-KDT ordering protocol

const
  NODES: 3;
  REQUESTS: 4;
  CONTEXTS: 2;
  QUEUE: 2;
  CLEARS: 1;

  -- Ordering guards. The fault runs turn each one off to show that a check catches it.
  SNAPSHOT_CHECK: true;
  QUERY_WAITS_FOR_INSERT: true;
  INSERT_WAITS_FOR_INSERT: true;
  CLEAR_WAITS_FOR_INSERT: true;
  CLEAR_WAITS_FOR_CONTEXTS: true;
  CLEAR_IGNORES_QUEUE: true;

  -- Unit numbers on the message network
  INSERT_UNIT: CONTEXTS;
  FRONT_END: CONTEXTS + 1;
  BANKS: CONTEXTS + 2;
  RING: CONTEXTS + 3;

type
  node_t: 0..NODES-1;
  count_t: 0..NODES;
  depth_t: 0..NODES;
  tag_t: 0..REQUESTS-1;
  total_t: 0..REQUESTS;
  context_t: 0..CONTEXTS-1;
  unit_t: 0..CONTEXTS+3;
  clear_count_t: 0..CLEARS;

  request_kind_t: enum { QUERY, INSERT };
  status_t: enum { INSERTED, FULL };
  write_kind_t: enum { NEW_NODE_WORD, NEW_POINT_WORD, PARENT_WORD };
  message_kind_t: enum {
    DISPATCH_QUERY, DISPATCH_INSERT,
    READ_REQUEST, READ_DATA, WRITE_NODE, WRITE_POINT, WRITE_ACK,
    INSERT_DONE, QUERY_DONE, CLEAR_COMMAND, CLEAR_DONE
  };

  node_word_t: record
    written: boolean;
    left_valid: boolean;
    right_valid: boolean;
    left: node_t;
    right: node_t;
  end;

  -- The coordinates are abstracted to the tag of the insert that wrote them.
  point_word_t: record
    written: boolean;
    tag: tag_t;
  end;

  tag_set_t: array [tag_t] of boolean;

  message_t: record
    valid: boolean;
    kind: message_kind_t;
    tag: tag_t;
    snapshot: count_t;
    node: node_t;
    status: status_t;
    word: node_word_t;
    point: point_word_t;
    is_parent: boolean;
  end;

  context_state_t: enum { CONTEXT_IDLE, CONTEXT_READING };
  context_record_t: record
    state: context_state_t;
    tag: tag_t;
    snapshot: count_t;
    stack: array [node_t] of node_t;
    depth: depth_t;
    seen: tag_set_t;
  end;

  insert_state_t: enum { INSERT_IDLE, INSERT_DESCENDING, INSERT_WRITING };
  insert_record_t: record
    state: insert_state_t;
    tag: tag_t;
    snapshot: count_t;
    new_id: node_t;
    has_parent: boolean;
    parent: node_t;
    parent_read: node_word_t;
    go_left: boolean;
    pending: array [write_kind_t] of boolean;
    waiting_ack: boolean;
  end;

  front_state_t: enum { FRONT_RUN, FRONT_CLEARING };
  front_record_t: record
    state: front_state_t;
    count: count_t;
    accepted: total_t;
    dispatched: total_t;
    kind: array [tag_t] of request_kind_t;
    context_busy: array [context_t] of boolean;
    insert_busy: boolean;
  end;

  ring_record_t: record
    issued: clear_count_t;
    outstanding: boolean;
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
  channel: array [unit_t] of array [unit_t] of message_t;
  node_bank: array [node_t] of node_word_t;
  point_bank: array [node_t] of point_word_t;
  contexts: array [context_t] of context_record_t;
  insert_unit: insert_record_t;
  front: front_record_t;
  ring: ring_record_t;
  spec: spec_record_t;


-- Network

procedure send(source: unit_t; target: unit_t; message: message_t);
begin
  assert !channel[source][target].valid "channel already holds a message";
  channel[source][target] := message;
  channel[source][target].valid := true;
end;

procedure consume(source: unit_t; target: unit_t);
begin
  undefine channel[source][target];
  channel[source][target].valid := false;
end;

procedure send_read(source: unit_t; node: node_t);
var message: message_t;
begin
  undefine message;
  message.kind := READ_REQUEST;
  message.node := node;
  send(source, BANKS, message);
end;

procedure send_plain(source: unit_t; target: unit_t; kind: message_kind_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  send(source, target, message);
end;


-- Query contexts

procedure finish_query(c: context_t);
begin
  alias x: contexts[c] do
    for t: tag_t do
      assert x.seen[t] = spec.expected[x.tag][t] "query result differs from acceptance order";
    end;
    assert !spec.answered[x.tag] "query answered twice";
    spec.answered[x.tag] := true;
    undefine spec.expected[x.tag];
    send_plain(c, FRONT_END, QUERY_DONE);
    undefine x;
    x.state := CONTEXT_IDLE;
  end;
end;

procedure context_receive(c: context_t; source: unit_t; m: message_t);
var left_visible: boolean;
    right_visible: boolean;
begin
  alias x: contexts[c] do
    switch m.kind
    case DISPATCH_QUERY:
      assert source = FRONT_END & x.state = CONTEXT_IDLE "query dispatched to a busy context";
      x.state := CONTEXT_READING;
      x.tag := m.tag;
      x.snapshot := m.snapshot;
      x.depth := 0;
      for t: tag_t do x.seen[t] := false; end;
      if m.snapshot = 0 then
        finish_query(c);
      else
        send_read(c, 0);
      end;

    case READ_DATA:
      assert source = BANKS & x.state = CONTEXT_READING "read data for an idle context";
      assert m.node < x.snapshot "query read a node at or above its snapshot";
      assert m.word.written & m.point.written "query read a node never written";
      assert !x.seen[m.point.tag] "query saw one insert twice";
      x.seen[m.point.tag] := true;

      -- Take the left child as near. The visible set does not depend on the choice.
      left_visible := m.word.left_valid & (!SNAPSHOT_CHECK | m.word.left < x.snapshot);
      right_visible := m.word.right_valid & (!SNAPSHOT_CHECK | m.word.right < x.snapshot);
      if right_visible then
        assert x.depth < NODES - 1 "query stack overflow";
        x.stack[x.depth] := m.word.right;
        x.depth := x.depth + 1;
      end;
      if left_visible then
        send_read(c, m.word.left);
      elsif x.depth > 0 then
        x.depth := x.depth - 1;
        send_read(c, x.stack[x.depth]);
        undefine x.stack[x.depth];
      else
        finish_query(c);
      end;

    else
      error "context got a message it does not expect";
    end;
  end;
end;


-- Insert unit

procedure insert_done(status: status_t);
var message: message_t;
begin
  undefine message;
  message.kind := INSERT_DONE;
  message.tag := insert_unit.tag;
  message.status := status;
  if status = INSERTED then message.node := insert_unit.new_id; end;
  send(INSERT_UNIT, FRONT_END, message);
  undefine insert_unit;
  insert_unit.state := INSERT_IDLE;
end;

procedure start_writes(has_parent: boolean);
begin
  insert_unit.state := INSERT_WRITING;
  insert_unit.new_id := insert_unit.snapshot;
  insert_unit.has_parent := has_parent;
  insert_unit.pending[NEW_NODE_WORD] := true;
  insert_unit.pending[NEW_POINT_WORD] := true;
  insert_unit.pending[PARENT_WORD] := has_parent;
  insert_unit.waiting_ack := false;
end;

procedure insert_receive(source: unit_t; m: message_t);
begin
  switch m.kind
  case DISPATCH_INSERT:
    assert source = FRONT_END & insert_unit.state = INSERT_IDLE "insert dispatched to a busy insert unit";
    insert_unit.tag := m.tag;
    insert_unit.snapshot := m.snapshot;
    if m.snapshot = NODES then
      insert_done(FULL);
    elsif m.snapshot = 0 then
      start_writes(false);
    else
      insert_unit.state := INSERT_DESCENDING;
      send_read(INSERT_UNIT, 0);
    end;

  case READ_DATA:
    assert source = BANKS & insert_unit.state = INSERT_DESCENDING "read data for an idle insert unit";
    assert m.node < insert_unit.snapshot "descent read a node at or above the count";
    assert m.word.written "descent read a node never written";
    if insert_unit.go_left & m.word.left_valid & m.word.left < insert_unit.snapshot then
      undefine insert_unit.go_left;
      send_read(INSERT_UNIT, m.word.left);
    elsif !insert_unit.go_left & m.word.right_valid & m.word.right < insert_unit.snapshot then
      undefine insert_unit.go_left;
      send_read(INSERT_UNIT, m.word.right);
    else
      insert_unit.parent := m.node;
      insert_unit.parent_read := m.word;
      start_writes(true);
    end;

  case WRITE_ACK:
    assert source = BANKS & insert_unit.state = INSERT_WRITING & insert_unit.waiting_ack
      "write acknowledge with no write outstanding";
    insert_unit.waiting_ack := false;
    if !exists w: write_kind_t do insert_unit.pending[w] end then
      insert_done(INSERTED);
    end;

  else
    error "insert unit got a message it does not expect";
  end;
end;


-- Node and point banks

-- The insert owns its new node only while no query can reach it.
function new_node_hidden(node: node_t): boolean;
begin
  return node >= front.count
    & forall c: context_t do contexts[c].state = CONTEXT_IDLE | contexts[c].snapshot <= node end;
end;

procedure banks_receive(source: unit_t; m: message_t);
var reply: message_t;
begin
  undefine reply;
  reply.node := m.node;
  switch m.kind
  case READ_REQUEST:
    assert source != FRONT_END & source != RING "read from a unit that never reads";
    reply.kind := READ_DATA;
    reply.word := node_bank[m.node];
    reply.point := point_bank[m.node];

  case WRITE_NODE:
    assert source = INSERT_UNIT "node word written by a unit other than the insert unit";
    if !m.is_parent then
      assert new_node_hidden(m.node) "a query can see a node being written";
    end;
    node_bank[m.node] := m.word;
    reply.kind := WRITE_ACK;

  case WRITE_POINT:
    assert source = INSERT_UNIT "point word written by a unit other than the insert unit";
    assert new_node_hidden(m.node) "a query can see a node being written";
    point_bank[m.node] := m.point;
    reply.kind := WRITE_ACK;

  else
    error "banks got a message they do not expect";
  end;
  send(BANKS, source, reply);
end;


-- Front end

procedure front_receive(source: unit_t; m: message_t);
begin
  switch m.kind
  case INSERT_DONE:
    assert source = INSERT_UNIT & front.insert_busy "insert done with no insert running";
    assert m.status = spec.status[m.tag] "insert status differs from acceptance order";
    assert !spec.answered[m.tag] "insert answered twice";
    spec.answered[m.tag] := true;
    if m.status = INSERTED then
      assert m.node = spec.id[m.tag] "insert node id differs from acceptance order";
      front.count := m.node + 1;
    end;
    undefine spec.id[m.tag];
    undefine spec.status[m.tag];
    front.insert_busy := false;

  case QUERY_DONE:
    assert source < CONTEXTS "query done from a unit that is not a context";
    assert front.context_busy[source] "query done from an idle context";
    front.context_busy[source] := false;

  case CLEAR_COMMAND:
    assert source = RING & front.state = FRONT_RUN "clear command while a clear is running";
    front.state := FRONT_CLEARING;
    for t: tag_t do spec.live[t] := false; end;
    spec.count := 0;

  else
    error "front end got a message it does not expect";
  end;
end;


-- Ring

procedure ring_receive(source: unit_t; m: message_t);
begin
  switch m.kind
  case CLEAR_DONE:
    assert source = FRONT_END & ring.outstanding "clear done with no clear outstanding";
    ring.outstanding := false;
  else
    error "ring got a message it does not expect";
  end;
end;


startstate "reset"
begin
  for s: unit_t do
    for t: unit_t do
      undefine channel[s][t];
      channel[s][t].valid := false;
    end;
  end;

  -- Banks hold no written word after power-up
  for n: node_t do
    undefine node_bank[n];
    node_bank[n].written := false;
    undefine point_bank[n];
    point_bank[n].written := false;
  end;

  for c: context_t do
    undefine contexts[c];
    contexts[c].state := CONTEXT_IDLE;
  end;
  undefine insert_unit;
  insert_unit.state := INSERT_IDLE;

  undefine front;
  front.state := FRONT_RUN;
  front.count := 0;
  front.accepted := 0;
  front.dispatched := 0;
  for c: context_t do front.context_busy[c] := false; end;
  front.insert_busy := false;

  ring.issued := 0;
  ring.outstanding := false;

  undefine spec;
  spec.count := 0;
  for t: tag_t do
    spec.live[t] := false;
    spec.answered[t] := false;
  end;
end;


-- Host accepts a request

ruleset kind: request_kind_t do
  rule "accept request"
    front.accepted < REQUESTS & front.accepted - front.dispatched < QUEUE
  ==>
  begin
    front.kind[front.accepted] := kind;
    front.accepted := front.accepted + 1;
  end;
end;


-- Dispatch in acceptance order

ruleset c: context_t do
  rule "dispatch query"
    front.state = FRONT_RUN & front.dispatched < front.accepted
    & front.kind[front.dispatched] = QUERY
    & (!QUERY_WAITS_FOR_INSERT | !front.insert_busy)
    & !front.context_busy[c]
    & forall lower: context_t do lower >= c | front.context_busy[lower] end
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := DISPATCH_QUERY;
    message.tag := front.dispatched;
    message.snapshot := front.count;
    send(FRONT_END, c, message);
    spec.expected[front.dispatched] := spec.live;
    front.context_busy[c] := true;
    undefine front.kind[front.dispatched];
    front.dispatched := front.dispatched + 1;
  end;
end;

rule "dispatch insert"
  front.state = FRONT_RUN & front.dispatched < front.accepted
  & front.kind[front.dispatched] = INSERT
  & (!INSERT_WAITS_FOR_INSERT | !front.insert_busy)
==>
var message: message_t;
    tag: tag_t;
begin
  tag := front.dispatched;
  undefine message;
  message.kind := DISPATCH_INSERT;
  message.tag := tag;
  message.snapshot := front.count;
  send(FRONT_END, INSERT_UNIT, message);

  -- Apply the insert to the acceptance-order tree
  if spec.count < NODES then
    spec.status[tag] := INSERTED;
    spec.id[tag] := spec.count;
    spec.live[tag] := true;
    spec.count := spec.count + 1;
  else
    spec.status[tag] := FULL;
  end;

  front.insert_busy := true;
  undefine front.kind[tag];
  front.dispatched := front.dispatched + 1;
end;


-- Clear drains and resets the count

rule "clear completes"
  front.state = FRONT_CLEARING
  & (!CLEAR_WAITS_FOR_INSERT | !front.insert_busy)
  & (!CLEAR_WAITS_FOR_CONTEXTS | forall c: context_t do !front.context_busy[c] end)
  & (CLEAR_IGNORES_QUEUE | front.dispatched = front.accepted)
==>
begin
  front.count := 0;
  front.state := FRONT_RUN;
  send_plain(FRONT_END, RING, CLEAR_DONE);
end;

rule "ring issues clear"
  ring.issued < CLEARS & !ring.outstanding
==>
begin
  send_plain(RING, FRONT_END, CLEAR_COMMAND);
  ring.issued := ring.issued + 1;
  ring.outstanding := true;
end;


-- Insert unit issues its writes, one at a time, in any order

ruleset which: write_kind_t do
  rule "insert unit writes"
    insert_unit.state = INSERT_WRITING & !insert_unit.waiting_ack & insert_unit.pending[which]
  ==>
  var message: message_t;
  begin
    undefine message;
    message.is_parent := which = PARENT_WORD;
    switch which
    case NEW_NODE_WORD:
      message.kind := WRITE_NODE;
      message.node := insert_unit.new_id;
      message.word.written := true;
      message.word.left_valid := false;
      message.word.right_valid := false;
    case NEW_POINT_WORD:
      message.kind := WRITE_POINT;
      message.node := insert_unit.new_id;
      message.point.written := true;
      message.point.tag := insert_unit.tag;
    case PARENT_WORD:
      message.kind := WRITE_NODE;
      message.node := insert_unit.parent;
      message.word := insert_unit.parent_read;
      if insert_unit.go_left then
        message.word.left_valid := true;
        message.word.left := insert_unit.new_id;
      else
        message.word.right_valid := true;
        message.word.right := insert_unit.new_id;
      end;
    end;
    send(INSERT_UNIT, BANKS, message);
    insert_unit.pending[which] := false;
    insert_unit.waiting_ack := true;
  end;
end;


-- Deliver messages

ruleset source: unit_t; target: unit_t do
  rule "deliver"
    channel[source][target].valid
    & !(target = INSERT_UNIT & channel[source][target].kind = READ_DATA)
  ==>
  var m: message_t;
  begin
    m := channel[source][target];
    consume(source, target);
    if target < CONTEXTS then
      context_receive(target, source, m);
    elsif target = INSERT_UNIT then
      insert_receive(source, m);
    elsif target = BANKS then
      banks_receive(source, m);
    elsif target = FRONT_END then
      front_receive(source, m);
    else
      ring_receive(source, m);
    end;
  end;
end;

-- The descent direction stands for the coordinate compare, so both are explored.
ruleset go_left: boolean do
  rule "insert unit takes read data"
    channel[BANKS][INSERT_UNIT].valid & channel[BANKS][INSERT_UNIT].kind = READ_DATA
  ==>
  var m: message_t;
  begin
    m := channel[BANKS][INSERT_UNIT];
    consume(BANKS, INSERT_UNIT);
    insert_unit.go_left := go_left;
    insert_receive(BANKS, m);
  end;
end;


-- Quiescence

rule "all requests answered"
  front.accepted = REQUESTS & front.dispatched = REQUESTS
  & forall t: tag_t do spec.answered[t] end
  & !ring.outstanding
==>
begin
end;

liveness "every request can be answered"
  front.dispatched = front.accepted
  & forall t: tag_t do t >= front.dispatched | spec.answered[t] end
  & !ring.outstanding;
