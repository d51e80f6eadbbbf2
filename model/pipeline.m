-- CONSTANTS

const
  FLOWS: 2;
  SENDS: 3;               -- unit segments of flow 0, flow 1 sends one fewer
  STREAM: 3;              -- bytes per flow
  POSITIONS: 3;           -- heap levels 0 and 1, stands for 15 in four levels
  INPUT_DEPTH: 2;         -- stands for 10
  ISSUE_DEPTH: 3;         -- stands for 8
  EGRESS_DEPTH: 3;        -- stands for 16
  RELEASE_DEPTH: 3;       -- stands for 8
  IN_FLIGHT: 3;
  STAMPS: 3;              -- stands for 32

  INSERT_SPACING: 2;
  POP_SPACING: 8;
  POP_DONE_AGE: 5;

  -- Each fault constant breaks one rule of the design and must stay false here.
  -- The model-faults target sets one at a time and expects a counterexample.
  FAULT_NO_HOLD: false;       -- an arrival is taken while its flow's head is due
  FAULT_ONE_FORWARD: false;   -- no forwarding from the word written a cycle ago
  FAULT_EVERY_CYCLE: false;   -- heap operations enter in every cycle
  FAULT_POP_WRITE_ODD: false; -- a pop writes level 0 in an odd cycle
  FAULT_NO_RESERVE: false;    -- reservations ignore the stages behind the read

-- TYPES

type
  Flow: 0..FLOWS-1;
  Handle: 0..SENDS-1;
  SendCount: 0..SENDS;
  Byte: 0..STREAM;
  Count: 0..POSITIONS;
  Position: 0..POSITIONS-1;
  Stamp: 0..STAMPS-1;
  StampCount: 0..STAMPS;
  Age: 0..POP_DONE_AGE;
  Busy: 0..POP_SPACING-1;
  Bank: enum { L0, L1_LEFT, L1_RIGHT };

  HandleState: enum { UNSENT, OWNED, RETURNED };
  TxnKind: enum { T_ARRIVAL, T_COMMIT, T_EXPIRY };
  OpKind: enum { OP_INSERT, OP_POP };

  Node: record
    handle: Handle;
    stamp: Stamp;
  end;

  Context: record
    expected: Byte;
    count: Count;
    pending: boolean;
  end;

  Entry: record
    flow: Flow;
    handle: Handle;
  end;

  Result: record
    flow: Flow;
    removed: Node;
    root_valid: boolean;
    root: Node;
  end;

  -- transaction in the check stage, with the word read a cycle earlier
  Check: record
    valid: boolean;
    kind: TxnKind;
    flow: Flow;
    handle: Handle;       -- arrival
    result: Result;       -- pop commit
    read: Context;
  end;

  Op: record
    kind: OpKind;
    flow: Flow;
    node: Node;           -- insert
  end;

  -- transaction in the write stage
  Write: record
    valid: boolean;
    flow: Flow;
    context: Context;
    egress: boolean;
    release: boolean;
    op_valid: boolean;
    op: Op;
  end;

  LastWrite: record
    valid: boolean;
    flow: Flow;
    context: Context;
  end;

  -- heap operation in flight, age 0 in its issue cycle
  Flight: record
    valid: boolean;
    kind: OpKind;
    flow: Flow;
    age: Age;
    target: Position;     -- insert
    node: Node;           -- insert: the node carried down; pop: the removed root
    read: Node;           -- insert: level 0 word
    root_valid: boolean;  -- pop
    root: Node;           -- pop: the promoted child
  end;

-- STATE

var
  -- sender, buffer manager and receiver
  handle_state: array [Flow] of array [Handle] of HandleState;
  handle_byte: array [Flow] of array [Handle] of Byte;
  sent: array [Flow] of SendCount;
  receiver_next: array [Flow] of Byte;

  -- input FIFO, head entry possibly in the check stage
  fifo: array [0..INPUT_DEPTH-1] of Entry;
  fifo_count: 0..INPUT_DEPTH;
  fifo_taken: 0..1;

  -- context pipeline
  context: array [Flow] of Context;
  check: Check;
  write: Write;
  last_write: LastWrite;

  -- registers per flow
  min_valid: array [Flow] of boolean;
  min_byte: array [Flow] of Byte;
  stamp_counter: array [Flow] of StampCount;
  occupied: array [Flow] of array [Position] of boolean;
  busy: array [Flow] of Busy;

  -- queues
  issue: array [0..ISSUE_DEPTH-1] of Op;
  issue_count: 0..ISSUE_DEPTH;
  egress_count: 0..EGRESS_DEPTH;
  release_count: 0..RELEASE_DEPTH;

  -- heap engine and head match
  level0: array [Flow] of Node;
  level1: array [Flow] of array [1..2] of Node;
  flight: array [0..IN_FLIGHT-1] of Flight;
  result_valid: boolean;
  result: Result;
  odd_cycle: boolean;

  -- drain check
  stopped: boolean;

-- SENDER

function sends_of(f: Flow): SendCount;
begin
  return (f = 0) ? SENDS : SENDS - 1;
end;

-- KEY ORDER

function node_first(f: Flow; x: Node; y: Node): boolean;
begin
  if handle_byte[f][x.handle] != handle_byte[f][y.handle] then
    return handle_byte[f][x.handle] < handle_byte[f][y.handle];
  endif;
  return x.stamp <= y.stamp;
end;

-- RECEIVER AND BUFFER MANAGER

procedure deliver(f: Flow; h: Handle);
begin
  if handle_state[f][h] != OWNED then
    error "handle delivered that the slice does not own";
  endif;
  if handle_byte[f][h] != receiver_next[f] then
    error "delivered bytes out of order or repeated";
  endif;
  if exists g: Handle do
       g < h & handle_state[f][g] = OWNED & handle_byte[f][g] = handle_byte[f][h] end then
    error "equal sequence numbers leave out of arrival order";
  endif;
  handle_state[f][h] := RETURNED;
  receiver_next[f] := receiver_next[f] + 1;
end;

procedure release(f: Flow; h: Handle);
begin
  if handle_state[f][h] != OWNED then
    error "handle released that the slice does not own";
  endif;
  handle_state[f][h] := RETURNED;
end;

procedure gap(f: Flow; start: Byte; stop: Byte);
begin
  if start != receiver_next[f] | stop <= start then
    error "gap marker does not cover the next missing bytes";
  endif;
  receiver_next[f] := stop;
end;

-- BANK PORTS

-- Every bank has one read and one write port. A read in the cycle of a write
-- to the same word returns the old word, so an earlier operation of the flow
-- that still has to write the bank is an error at the read.
procedure use_port(var reads: array [Bank] of 0..IN_FLIGHT; var writes: array [Bank] of 0..IN_FLIGHT;
                   b: Bank; is_write: boolean; slot: 0..IN_FLIGHT-1);
var f: Flow;
begin
  if is_write then
    if writes[b] > 0 then error "two writes on one bank port in a cycle"; endif;
    writes[b] := writes[b] + 1;
    return;
  endif;

  if reads[b] > 0 then error "two reads on one bank port in a cycle"; endif;
  reads[b] := reads[b] + 1;
  f := flight[slot].flow;
  for i: 0..IN_FLIGHT-1 do
    if i != slot & flight[i].valid then
      if flight[i].flow = f & flight[i].age > flight[slot].age then
        if b = L0 then
          if (flight[i].kind = OP_INSERT & flight[i].age <= 1)
             | (flight[i].kind = OP_POP & flight[i].age <= 4) then
            error "bank read before the write that it must see";
          endif;
        elsif flight[i].kind = OP_INSERT & flight[i].age <= 3 & flight[i].target > 0 then
          error "bank read before the write that it must see";
        endif;
      endif;
    endif;
  end;
end;

-- HEAP ENGINE STEP

procedure heap_step();
var reads: array [Bank] of 0..IN_FLIGHT;
var writes: array [Bank] of 0..IN_FLIGHT;
var f: Flow;
var p: Position;
var left: boolean;
var right: boolean;
var pop_write_age: Age;
begin
  for b: Bank do
    reads[b] := 0;
    writes[b] := 0;
  end;
  pop_write_age := FAULT_POP_WRITE_ODD ? 3 : 4;

  for i: 0..IN_FLIGHT-1 do
    if flight[i].valid then
      f := flight[i].flow;

      if flight[i].kind = OP_INSERT then
        p := flight[i].target;
        switch flight[i].age
        case 0:
          use_port(reads, writes, L0, false, i);
          if p > 0 then
            flight[i].read := level0[f];
          endif;
        case 1:
          use_port(reads, writes, L0, true, i);
          if p = 0 then
            level0[f] := flight[i].node;
            undefine flight[i];
            flight[i].valid := false;
          elsif node_first(f, flight[i].node, flight[i].read) then
            level0[f] := flight[i].node;
            flight[i].node := flight[i].read;
          else
            level0[f] := flight[i].read;
          endif;
        case 2:
          use_port(reads, writes, L1_LEFT, false, i);
          use_port(reads, writes, L1_RIGHT, false, i);
        case 3:
          use_port(reads, writes, (p = 1) ? L1_LEFT : L1_RIGHT, true, i);
          level1[f][p] := flight[i].node;
          undefine flight[i];
          flight[i].valid := false;
        else
          error "insert past its last step";
        endswitch;

      else
        switch flight[i].age
        case 0:
          use_port(reads, writes, L0, false, i);
          flight[i].node := level0[f];
        case 1:
        case 2:
          use_port(reads, writes, L1_LEFT, false, i);
          use_port(reads, writes, L1_RIGHT, false, i);
        case 3:
          -- The hole at level 0 takes the smaller child, and the child's own
          -- position is freed because level 1 is the last level here.
          left := occupied[f][1];
          right := occupied[f][2];
          if !left & !right then
            flight[i].root_valid := false;
            occupied[f][0] := false;
            undefine level0[f];
          elsif left & (!right | node_first(f, level1[f][1], level1[f][2])) then
            flight[i].root_valid := true;
            flight[i].root := level1[f][1];
            occupied[f][1] := false;
            undefine level1[f][1];
          else
            flight[i].root_valid := true;
            flight[i].root := level1[f][2];
            occupied[f][2] := false;
            undefine level1[f][2];
          endif;
        case 4:
        case 5:
          if result_valid then
            error "pop result with no free head-match slot";
          endif;
          result_valid := true;
          result.flow := f;
          result.removed := flight[i].node;
          result.root_valid := flight[i].root_valid;
          if flight[i].root_valid then
            result.root := flight[i].root;
          endif;
          undefine flight[i];
          flight[i].valid := false;
        endswitch;

        if flight[i].valid & flight[i].age = pop_write_age & flight[i].root_valid then
          use_port(reads, writes, L0, true, i);
          level0[f] := flight[i].root;
        endif;
      endif;

      if flight[i].valid then
        flight[i].age := flight[i].age + 1;
      endif;
    endif;
  end;
end;

-- HEAP ISSUE

-- One operation enters every two cycles, the oldest whose flow is free. A pop
-- enters only when head match has room for its result. The choice is made
-- from the state at the start of the cycle, as the staging register holds it,
-- so a commit taken in the cycle before frees the room.
function issue_choice(): 0..ISSUE_DEPTH;
var chosen: 0..ISSUE_DEPTH;
var pop_in_flight: boolean;
begin
  pop_in_flight := exists i: 0..IN_FLIGHT-1 do flight[i].valid & flight[i].kind = OP_POP end;
  chosen := ISSUE_DEPTH;
  for i: 0..ISSUE_DEPTH-1 do
    if chosen = ISSUE_DEPTH & i < issue_count then
      if busy[issue[i].flow] = 0
         & (issue[i].kind = OP_INSERT | (!result_valid & !pop_in_flight)) then
        chosen := i;
      endif;
    endif;
  end;
  return chosen;
end;

procedure heap_issue(chosen: 0..ISSUE_DEPTH);
var slot: 0..IN_FLIGHT;
var f: Flow;
begin
  for g: Flow do
    if busy[g] > 0 then busy[g] := busy[g] - 1; endif;
  end;
  if chosen = ISSUE_DEPTH then return; endif;

  slot := IN_FLIGHT;
  for i: 0..IN_FLIGHT-1 do
    if slot = IN_FLIGHT & !flight[i].valid then slot := i; endif;
  end;
  if slot = IN_FLIGHT then error "no heap step free at issue"; endif;

  f := issue[chosen].flow;
  flight[slot].valid := true;
  flight[slot].kind := issue[chosen].kind;
  flight[slot].flow := f;
  flight[slot].age := 0;
  if issue[chosen].kind = OP_INSERT then
    if !occupied[f][0] then
      if occupied[f][1] | occupied[f][2] then error "occupied positions without a root"; endif;
      flight[slot].target := 0;
    elsif !occupied[f][1] then
      flight[slot].target := 1;
    elsif !occupied[f][2] then
      flight[slot].target := 2;
    else
      error "insert into a full heap";
    endif;
    occupied[f][flight[slot].target] := true;
    flight[slot].node := issue[chosen].node;
    busy[f] := INSERT_SPACING - 1;
  else
    if !occupied[f][0] then error "pop of an empty heap"; endif;
    busy[f] := POP_SPACING - 1;
  endif;

  for i: 0..ISSUE_DEPTH-2 do
    if i >= chosen then issue[i] := issue[i+1]; endif;
  end;
  undefine issue[ISSUE_DEPTH-1];
  issue_count := issue_count - 1;
end;

-- CHECK STAGE

-- The word read a cycle ago misses the writes of the two stages that were
-- ahead of it, so both are forwarded.
function forwarded(c: Check): Context;
begin
  if write.valid & write.flow = c.flow then
    return write.context;
  endif;
  if !FAULT_ONE_FORWARD & last_write.valid & last_write.flow = c.flow then
    return last_write.context;
  endif;
  return c.read;
end;

procedure queue_pop(var w: Write; f: Flow);
begin
  w.op_valid := true;
  w.op.kind := OP_POP;
  w.op.flow := f;
  undefine w.op.node;
end;

procedure due_check(var w: Write; f: Flow);
begin
  if min_valid[f] & min_byte[f] <= w.context.expected then
    w.context.pending := true;
    queue_pop(w, f);
  else
    w.context.pending := false;
  endif;
end;

-- Returns false when the arrival must wait at the head of the input FIFO.
function check_stage(var w: Write): boolean;
var f: Flow;
var h: Handle;
var b: Byte;
var ctx: Context;
begin
  undefine w;
  w.valid := false;
  if !check.valid then return true; endif;

  f := check.flow;
  ctx := forwarded(check);
  w.valid := true;
  w.flow := f;
  w.context := ctx;
  w.egress := false;
  w.release := false;
  w.op_valid := false;

  switch check.kind
  case T_ARRIVAL:
    h := check.handle;
    b := handle_byte[f][h];
    if ctx.pending & !FAULT_NO_HOLD then
      undefine w;
      w.valid := false;
      return false;
    endif;
    if b = ctx.expected then
      deliver(f, h);
      w.egress := true;
      w.context.expected := b + 1;
      due_check(w, f);
    elsif b < ctx.expected then
      release(f, h);
      w.release := true;
    elsif ctx.count = POSITIONS | (ctx.count > 0 & stamp_counter[f] = STAMPS) then
      release(f, h);
      w.release := true;
    else
      if ctx.count = 0 then stamp_counter[f] := 0; endif;
      w.op_valid := true;
      w.op.kind := OP_INSERT;
      w.op.flow := f;
      w.op.node.handle := h;
      w.op.node.stamp := stamp_counter[f];
      stamp_counter[f] := stamp_counter[f] + 1;
      if !min_valid[f] | b < min_byte[f] then min_byte[f] := b; endif;
      min_valid[f] := true;
      w.context.count := ctx.count + 1;
    endif;

  case T_COMMIT:
    h := check.result.removed.handle;
    b := handle_byte[f][h];
    if !ctx.pending then
      error "pop result with no pop requested";
    endif;
    if b > ctx.expected then
      error "pop result of a head that is not due";
    elsif b = ctx.expected then
      deliver(f, h);
      w.egress := true;
      w.context.expected := b + 1;
    else
      release(f, h);
      w.release := true;
    endif;
    w.context.count := ctx.count - 1;
    min_valid[f] := check.result.root_valid;
    if check.result.root_valid then
      min_byte[f] := handle_byte[f][check.result.root.handle];
    else
      undefine min_byte[f];
    endif;
    due_check(w, f);

  case T_EXPIRY:
    if ctx.pending | ctx.count = 0 then
      undefine w;
      w.valid := false;
      return true;
    endif;
    if !min_valid[f] then error "expiry with no minimum key"; endif;
    gap(f, ctx.expected, min_byte[f]);
    w.egress := true;
    w.context.expected := min_byte[f];
    w.context.pending := true;
    queue_pop(w, f);
  endswitch;
  return true;
end;

-- WRITE STAGE

procedure write_stage();
begin
  if !write.valid then
    undefine last_write;
    last_write.valid := false;
    return;
  endif;

  context[write.flow] := write.context;
  last_write.valid := true;
  last_write.flow := write.flow;
  last_write.context := write.context;

  if write.egress then
    if egress_count = EGRESS_DEPTH then error "egress queue overrun"; endif;
    egress_count := egress_count + 1;
  endif;
  if write.release then
    if release_count = RELEASE_DEPTH then error "release queue overrun"; endif;
    release_count := release_count + 1;
  endif;
  if write.op_valid then
    if issue_count = ISSUE_DEPTH then error "issue queue overrun"; endif;
    issue[issue_count] := write.op;
    issue_count := issue_count + 1;
  endif;
end;

-- CLOCK CYCLE

procedure cycle(send: 0..FLOWS*STREAM; egress_credit: boolean; release_credit: boolean; expire: 0..FLOWS);
var reserved: 0..3;
var room: boolean;
var chosen: 0..ISSUE_DEPTH;
var insert_leaving: boolean;
var next: Check;
var from_fifo: boolean;
var next_write: Write;
var taken: boolean;
var f: Flow;
var h: Handle;
begin
  -- drains
  if egress_credit then egress_count := egress_count - 1; endif;
  if release_credit then release_count := release_count - 1; endif;

  -- staged heap operation
  -- An insert that issues in this cycle leaves its issue entry for the
  -- transaction selected now.
  chosen := ISSUE_DEPTH;
  if !odd_cycle | FAULT_EVERY_CYCLE then
    chosen := issue_choice();
  endif;
  insert_leaving := chosen < ISSUE_DEPTH;
  if insert_leaving then
    insert_leaving := issue[chosen].kind = OP_INSERT;
  endif;

  -- arbitration and context read
  undefine next;
  next.valid := false;
  from_fifo := false;
  reserved := 0;
  if !FAULT_NO_RESERVE then
    reserved := (check.valid ? 1 : 0) + (write.valid ? 1 : 0);
  endif;
  room := egress_count + reserved < EGRESS_DEPTH
        & release_count + reserved < RELEASE_DEPTH
        & (issue_count + reserved < ISSUE_DEPTH | insert_leaving);
  if room then
    if result_valid then
      next.valid := true;
      next.kind := T_COMMIT;
      next.flow := result.flow;
      next.result := result;
      result_valid := false;
      undefine result;
    elsif expire > 0 then
      next.valid := true;
      next.kind := T_EXPIRY;
      next.flow := expire - 1;
    elsif fifo_taken < fifo_count then
      next.valid := true;
      next.kind := T_ARRIVAL;
      next.flow := fifo[fifo_taken].flow;
      next.handle := fifo[fifo_taken].handle;
      from_fifo := true;
    endif;
    if next.valid then
      next.read := context[next.flow];
    endif;
  endif;

  -- check stage, with hold and retry at the FIFO head
  taken := check_stage(next_write);
  if check.valid & check.kind = T_ARRIVAL then
    if taken then
      for i: 0..INPUT_DEPTH-2 do fifo[i] := fifo[i+1]; end;
      undefine fifo[INPUT_DEPTH-1];
      fifo_count := fifo_count - 1;
      fifo_taken := 0;
    else
      fifo_taken := 0;
      if from_fifo then
        undefine next;
        next.valid := false;
        from_fifo := false;
      endif;
    endif;
  endif;
  if from_fifo then fifo_taken := 1; endif;

  -- heap engine, then the write stage
  heap_step();
  if !odd_cycle | FAULT_EVERY_CYCLE then
    heap_issue(chosen);
  else
    for g: Flow do
      if busy[g] > 0 then busy[g] := busy[g] - 1; endif;
    end;
  endif;
  write_stage();

  check := next;
  write := next_write;
  odd_cycle := !odd_cycle;

  -- sender
  if send > 0 then
    f := (send - 1) / STREAM;
    h := sent[f];
    handle_state[f][h] := OWNED;
    handle_byte[f][h] := (send - 1) % STREAM;
    fifo[fifo_count].flow := f;
    fifo[fifo_count].handle := h;
    fifo_count := fifo_count + 1;
    sent[f] := sent[f] + 1;
  endif;
end;

function drained(): boolean;
begin
  return fifo_count = 0 & !check.valid & !write.valid & issue_count = 0 & !result_valid
       & egress_count = 0 & release_count = 0
       & (forall i: 0..IN_FLIGHT-1 do !flight[i].valid end)
       & (forall f: Flow do forall h: Handle do handle_state[f][h] != OWNED end end);
end;

-- RULES

-- In every cycle the environment chooses one arrival or none, whether the
-- egress queue gets a credit and one aging request or none. Release credits
-- always return.
ruleset send: 0..FLOWS*STREAM; egress_credit: boolean; expire: 0..FLOWS do
  rule "cycle"
    !stopped
    & (send = 0 | (fifo_count < INPUT_DEPTH & sent[(send-1) / STREAM] < sends_of((send-1) / STREAM)))
    & (!egress_credit | egress_count > 0)
    & (expire = 0 | context[expire-1].count > 0)
  ==>
  begin
    cycle(send, egress_credit, release_count > 0, expire);
  end;
end;

rule "arrivals stop"
  !stopped
==>
begin
  stopped := true;
end;

-- After the stop every credit returns, and aging asks for the lowest flow
-- that holds nodes without a due head. Two cycles per step make a slice that
-- stops moving return to the same state, which the checker reports as a
-- deadlock.
rule "drain"
  stopped & !drained()
==>
var expire: 0..FLOWS;
begin
  for step: 0..1 do
    expire := 0;
    for f: Flow do
      if expire = 0 & context[f].count > 0 & !context[f].pending then
        expire := f + 1;
      endif;
    end;
    cycle(0, egress_count > 0, release_count > 0, expire);
  end;
end;

rule "arrivals resume"
  stopped & drained()
==>
begin
  stopped := false;
end;

-- START

startstate "reset"
begin
  for f: Flow do
    for h: Handle do
      handle_state[f][h] := UNSENT;
      undefine handle_byte[f][h];
    end;
    sent[f] := 0;
    receiver_next[f] := 0;
    context[f].expected := 0;
    context[f].count := 0;
    context[f].pending := false;
    min_valid[f] := false;
    undefine min_byte[f];
    stamp_counter[f] := 0;
    for p: Position do occupied[f][p] := false; end;
    busy[f] := 0;
  end;

  undefine fifo;
  fifo_count := 0;
  fifo_taken := 0;

  undefine check;
  check.valid := false;
  undefine write;
  write.valid := false;
  undefine last_write;
  last_write.valid := false;

  undefine issue;
  issue_count := 0;
  egress_count := 0;
  release_count := 0;

  undefine level0;
  undefine level1;
  undefine flight;
  for i: 0..IN_FLIGHT-1 do flight[i].valid := false; end;
  result_valid := false;
  undefine result;
  odd_cycle := false;
  stopped := false;
end;

