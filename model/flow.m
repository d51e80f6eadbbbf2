-- CONSTANTS

const
  SEQ_SPACE: 16;          -- stands for 2^32
  HALF: 8;
  WINDOW: 3;              -- ahead offsets 1 and 2 are queued
  STREAM: 3;              -- bytes in each connection's stream
  STRAY: 5;               -- offset of a segment beyond the window
  HEAP_LIMIT: 2;          -- stands for 15
  HANDLES: 4;
  INPUT_DEPTH: 2;
  ISSUE_DEPTH: 3;
  OPENS: 2;
  STAMPS: 3;              -- stands for 32

  -- Each fault constant breaks one rule of the design and must stay false here.
  -- The model-faults target sets one at a time and expects a counterexample.
  FAULT_NO_HOLD: false;   -- arrivals are taken while a head is due
  FAULT_NO_FLUSH: false;  -- open and close apply with nodes still resident
  FAULT_MIN_KEEP: false;  -- a pop commit leaves the minimum key unchanged

-- TYPES

type
  Seq: 0..SEQ_SPACE-1;
  Handle: 0..HANDLES-1;
  HandleCount: 0..HANDLES;
  Count: 0..HEAP_LIMIT;
  Slot: 0..HEAP_LIMIT-1;
  Stamp: 0..STAMPS-1;
  StampCount: 0..STAMPS;
  Conn: 0..OPENS;

  HandleState: enum { UNSENT, OWNED, RETURNED };
  MessageKind: enum { M_SEGMENT, M_OPEN, M_CLOSE };
  OpKind: enum { OP_INSERT, OP_POP };

  Message: record
    kind: MessageKind;
    handle: Handle;       -- segment
    start: Seq;           -- open
  end;

  Node: record
    handle: Handle;
    stamp: Stamp;
  end;

  Op: record
    kind: OpKind;
    node: Node;           -- insert
  end;

-- STATE

var
  -- sender and buffer manager
  handle_state: array [Handle] of HandleState;
  handle_seq: array [Handle] of Seq;
  handle_end: array [Handle] of Seq;
  handle_conn: array [Handle] of Conn;
  sent: HandleCount;
  opens_sent: Conn;
  closes_sent: 0..1;
  sender_base: Seq;

  -- input FIFO
  input: array [0..INPUT_DEPTH-1] of Message;
  input_count: 0..INPUT_DEPTH;

  -- flow context and registers
  flow_open: boolean;
  expected: Seq;
  count: Count;
  pending: boolean;
  flush: boolean;
  min_valid: boolean;
  min_seq: Seq;
  stamp_counter: StampCount;
  engine_conn: Conn;

  -- issue queue
  issue: array [0..ISSUE_DEPTH-1] of Op;
  issue_count: 0..ISSUE_DEPTH;

  -- heap
  heap_valid: array [Slot] of boolean;
  heap: array [Slot] of Node;

  -- pop result at head match
  result_valid: boolean;
  result_removed: Node;
  result_root_valid: boolean;
  result_root: Node;

  -- receiver
  receiver_next: Seq;

-- SEQUENCE ARITHMETIC

function offset(a: Seq; base: Seq): Seq;
begin
  return (a + SEQ_SPACE - base) % SEQ_SPACE;
end;

function before(a: Seq; b: Seq): boolean;
begin
  return offset(a, b) >= HALF;
end;

function at_or_before(a: Seq; b: Seq): boolean;
begin
  return a = b | before(a, b);
end;

function node_first(x: Node; y: Node): boolean;
begin
  if handle_seq[x.handle] != handle_seq[y.handle] then
    return before(handle_seq[x.handle], handle_seq[y.handle]);
  endif;
  return x.stamp < y.stamp;
end;

-- HEAP HELPERS

function heap_size(): Count;
var size: Count;
begin
  size := 0;
  for i: Slot do
    if heap_valid[i] then size := size + 1; endif;
  end;
  return size;
end;

function root_slot(): Slot;
var best: Slot;
var found: boolean;
begin
  found := false;
  best := 0;
  for i: Slot do
    if heap_valid[i] then
      if !found then
        best := i;
        found := true;
      elsif node_first(heap[i], heap[best]) then
        best := i;
      endif;
    endif;
  end;
  assert found "root of an empty heap";
  return best;
end;

function queued_inserts(): 0..ISSUE_DEPTH;
var total: 0..ISSUE_DEPTH;
begin
  total := 0;
  for i: 0..ISSUE_DEPTH-1 do
    if i < issue_count then
      if issue[i].kind = OP_INSERT then total := total + 1; endif;
    endif;
  end;
  return total;
end;

function held_somewhere(h: Handle): boolean;
begin
  return (exists i: 0..INPUT_DEPTH-1 do
            i < input_count & input[i].kind = M_SEGMENT & input[i].handle = h end)
       | (exists i: 0..ISSUE_DEPTH-1 do
            i < issue_count & issue[i].kind = OP_INSERT & issue[i].node.handle = h end)
       | (exists i: Slot do heap_valid[i] & heap[i].handle = h end)
       | (result_valid & result_removed.handle = h);
end;

-- QUEUES

procedure input_pop();
begin
  for i: 0..INPUT_DEPTH-2 do
    input[i] := input[i+1];
  end;
  undefine input[INPUT_DEPTH-1];
  input_count := input_count - 1;
end;

procedure input_push(m: Message);
begin
  input[input_count] := m;
  input_count := input_count + 1;
end;

procedure issue_push(kind: OpKind; h: Handle; s: Stamp);
begin
  if issue_count = ISSUE_DEPTH then
    error "issue queue overrun";
  endif;
  issue[issue_count].kind := kind;
  if kind = OP_INSERT then
    issue[issue_count].node.handle := h;
    issue[issue_count].node.stamp := s;
  endif;
  issue_count := issue_count + 1;
end;

procedure issue_pop();
begin
  for i: 0..ISSUE_DEPTH-2 do
    issue[i] := issue[i+1];
  end;
  undefine issue[ISSUE_DEPTH-1];
  issue_count := issue_count - 1;
end;

-- OUTPUTS

procedure deliver(h: Handle; start: Seq);
begin
  if handle_state[h] != OWNED then
    error "handle delivered that the engine does not own";
  endif;
  if handle_conn[h] != engine_conn then
    error "data of an earlier connection delivered";
  endif;
  if start != receiver_next then
    error "delivered bytes out of order or repeated";
  endif;
  if offset(start, handle_seq[h]) >= offset(handle_end[h], handle_seq[h]) then
    error "delivered range lies outside its segment";
  endif;
  handle_state[h] := RETURNED;
  receiver_next := handle_end[h];
end;

procedure release(h: Handle);
begin
  if handle_state[h] != OWNED then
    error "handle released that the engine does not own";
  endif;
  handle_state[h] := RETURNED;
end;

procedure gap(start: Seq; stop: Seq);
begin
  if start != receiver_next then
    error "gap marker does not start at the next byte";
  endif;
  if !before(start, stop) then
    error "empty or backward gap marker";
  endif;
  receiver_next := stop;
end;

-- Compare the minimum key with the expected sequence after it moved. A due
-- head queues its pop in the same transaction.
procedure due_check();
begin
  if min_valid & at_or_before(min_seq, expected) then
    pending := true;
    issue_push(OP_POP, 0, 0);
  else
    pending := false;
  endif;
end;

-- SENDER

ruleset start: 0..STREAM-1; length: 1..STREAM do
  rule "send segment"
    sent < HANDLES & input_count < INPUT_DEPTH & start + length <= STREAM
  ==>
  var m: Message;
  begin
    handle_state[sent] := OWNED;
    handle_seq[sent] := (sender_base + start) % SEQ_SPACE;
    handle_end[sent] := (sender_base + start + length) % SEQ_SPACE;
    handle_conn[sent] := opens_sent;
    m.kind := M_SEGMENT;
    m.handle := sent;
    undefine m.start;
    input_push(m);
    sent := sent + 1;
  end;
end;

rule "send segment beyond the window"
  sent < HANDLES & input_count < INPUT_DEPTH
==>
var m: Message;
begin
  handle_state[sent] := OWNED;
  handle_seq[sent] := (sender_base + STRAY) % SEQ_SPACE;
  handle_end[sent] := (sender_base + STRAY + 1) % SEQ_SPACE;
  handle_conn[sent] := opens_sent;
  m.kind := M_SEGMENT;
  m.handle := sent;
  undefine m.start;
  input_push(m);
  sent := sent + 1;
end;

-- Two starting points, one of them wrapping through zero.
ruleset choice: 0..1 do
  rule "send open"
    opens_sent < OPENS & input_count < INPUT_DEPTH
  ==>
  var m: Message;
  begin
    sender_base := (choice = 0) ? 0 : SEQ_SPACE - 2;
    m.kind := M_OPEN;
    undefine m.handle;
    m.start := sender_base;
    input_push(m);
    opens_sent := opens_sent + 1;
  end;
end;

rule "send close"
  closes_sent = 0 & opens_sent > 0 & input_count < INPUT_DEPTH
==>
var m: Message;
begin
  m.kind := M_CLOSE;
  undefine m.handle;
  undefine m.start;
  input_push(m);
  closes_sent := 1;
end;

-- ENGINE

rule "arrival"
  input_count > 0 & input[0].kind = M_SEGMENT
  & !(flow_open & (pending | flush) & !FAULT_NO_HOLD)
==>
var h: Handle;
var s: Seq;
var e: Seq;
var ahead: Seq;
begin
  h := input[0].handle;
  s := handle_seq[h];
  e := handle_end[h];
  input_pop();

  if !flow_open then
    release(h);

  elsif s = expected | (before(s, expected) & before(expected, e)) then
    if exists i: Slot do heap_valid[i] & at_or_before(handle_seq[heap[i].handle], expected) end
       | exists i: 0..ISSUE_DEPTH-1 do
           i < issue_count & issue[i].kind = OP_INSERT
           & at_or_before(handle_seq[issue[i].node.handle], expected) end then
      error "in-order arrival overtakes a resident head";
    endif;
    deliver(h, expected);
    expected := e;
    due_check();

  elsif before(s, expected) then
    release(h);

  else
    ahead := offset(s, expected);
    if ahead >= WINDOW | count = HEAP_LIMIT | (count > 0 & stamp_counter = STAMPS) then
      release(h);
    else
      if count = 0 then
        stamp_counter := 0;
      endif;
      issue_push(OP_INSERT, h, stamp_counter);
      stamp_counter := stamp_counter + 1;
      if !min_valid | before(s, min_seq) then
        min_seq := s;
      endif;
      min_valid := true;
      count := count + 1;
    endif;
  endif;
end;

-- A configuration write waits until the flow is idle, and a flow with nodes
-- is drained first. Each drained node is released, never delivered.
rule "configuration"
  input_count > 0 & input[0].kind != M_SEGMENT
  & !pending & !flush & issue_count = 0 & !result_valid
==>
begin
  if count > 0 & !FAULT_NO_FLUSH then
    flush := true;
    issue_push(OP_POP, 0, 0);
  else
    if input[0].kind = M_OPEN then
      flow_open := true;
      expected := input[0].start;
      stamp_counter := 0;
      engine_conn := engine_conn + 1;
      receiver_next := input[0].start;
    else
      flow_open := false;
    endif;
    input_pop();
  endif;
end;

rule "heap operation"
  issue_count > 0 & (issue[0].kind = OP_INSERT | !result_valid)
==>
var root: Slot;
var placed: boolean;
begin
  if issue[0].kind = OP_INSERT then
    placed := false;
    for i: Slot do
      if !placed & !heap_valid[i] then
        heap_valid[i] := true;
        heap[i] := issue[0].node;
        placed := true;
      endif;
    end;
    if !placed then
      error "insert into a full heap";
    endif;

  else
    if heap_size() = 0 then
      error "pop of an empty heap";
    endif;
    root := root_slot();
    if exists i: Slot do
         heap_valid[i] & i != root
         & handle_seq[heap[i].handle] = handle_seq[heap[root].handle]
         & heap[i].handle < heap[root].handle end then
      error "equal sequence numbers leave out of arrival order";
    endif;
    result_valid := true;
    result_removed := heap[root];
    heap_valid[root] := false;
    undefine heap[root];
    if heap_size() > 0 then
      result_root_valid := true;
      result_root := heap[root_slot()];
    else
      result_root_valid := false;
      undefine result_root;
    endif;
  endif;

  issue_pop();
end;

rule "pop commit"
  result_valid
==>
var h: Handle;
begin
  h := result_removed.handle;
  if !pending & !flush then
    error "pop result with no pop requested";
  endif;

  if flush then
    release(h);
  elsif !at_or_before(handle_seq[h], expected) then
    error "pop result of a head that is not due";
  elsif handle_seq[h] = expected | before(expected, handle_end[h]) then
    deliver(h, expected);
    expected := handle_end[h];
  else
    release(h);
  endif;

  count := count - 1;
  if !FAULT_MIN_KEEP then
    min_valid := result_root_valid;
    if result_root_valid then
      min_seq := handle_seq[result_root.handle];
    else
      undefine min_seq;
    endif;
  endif;

  if flush then
    if count > 0 then
      issue_push(OP_POP, 0, 0);
    else
      flush := false;
    endif;
  else
    due_check();
  endif;

  result_valid := false;
  undefine result_removed;
  undefine result_root;
  undefine result_root_valid;
end;

-- The timeout is free, so an expiry may come at any time that it is allowed.
rule "expiry"
  flow_open & count > 0 & !pending & !flush
==>
begin
  if !min_valid then
    error "expiry with no minimum key";
  endif;
  gap(expected, min_seq);
  expected := min_seq;
  pending := true;
  issue_push(OP_POP, 0, 0);
end;

-- START

startstate "reset"
begin
  for h: Handle do
    handle_state[h] := UNSENT;
    undefine handle_seq[h];
    undefine handle_end[h];
    undefine handle_conn[h];
  end;
  sent := 0;
  opens_sent := 0;
  closes_sent := 0;
  sender_base := 0;

  undefine input;
  input_count := 0;

  flow_open := false;
  expected := 0;
  count := 0;
  pending := false;
  flush := false;
  min_valid := false;
  undefine min_seq;
  stamp_counter := 0;
  engine_conn := 0;

  undefine issue;
  issue_count := 0;

  for i: Slot do
    heap_valid[i] := false;
  end;
  undefine heap;

  result_valid := false;
  undefine result_removed;
  undefine result_root_valid;
  undefine result_root;

  receiver_next := 0;
end;

-- PROPERTIES

invariant "every owned handle is held by the engine"
  forall h: Handle do
    handle_state[h] = OWNED -> held_somewhere(h)
  end;

-- A removed node stays counted until its pop commit.
invariant "count covers the heap, the queued inserts and the pop result"
  count = heap_size() + queued_inserts() + (result_valid ? 1 : 0);

invariant "minimum key bounds every node"
  (count > 0 -> min_valid)
  & (min_valid -> forall i: Slot do
       heap_valid[i] -> at_or_before(min_seq, handle_seq[heap[i].handle]) end)
  & (min_valid -> forall i: 0..ISSUE_DEPTH-1 do
       (i < issue_count & issue[i].kind = OP_INSERT)
       -> at_or_before(min_seq, handle_seq[issue[i].node.handle]) end);

invariant "a closed flow holds no node"
  !flow_open -> count = 0;

liveness "the flow drains"
  input_count = 0 & issue_count = 0 & !result_valid & !pending & !flush & count = 0;
