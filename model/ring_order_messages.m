-- Ring writer ordering, message model

const
  CONSUMERS: 2;
  SLOTS: 3;
  MAX_WANT: 2;
  RUN_MAX: 3;
  UNSERVED_MAX: 2;
  OWED_MAX: 6;
  FAULT: 0;
  RESETS: true;
  UNKNOWN_B: true;
  PROGRESS: false;

type
  consumer_t: scalarset(CONSUMERS);
  slot_t: 0..SLOTS-1;
  want_t: 1..MAX_WANT;
  lines_t: 0..RUN_MAX;
  unserved_t: 0..MAX_WANT;
  owed_t: 0..OWED_MAX;

  slot_entry: record
    busy: boolean;
    consumer: consumer_t;
    last: boolean;
    unserved: unserved_t;
    aw_sent: boolean;
    w_sent: boolean;
    acked: boolean;
    slave_error: boolean;
  end;

  fabric_entry: record
    aw: boolean;
    w: boolean;
  end;

  credit_message: record
    valid: boolean;
    consumer: consumer_t;
    lines: lines_t;
    unserved: unserved_t;
    bursts: lines_t;
    slave_error: boolean;
  end;

var
  -- burst engine
  burst_valid: boolean;
  burst_consumer: consumer_t;
  burst_left: want_t;
  burst_issued: boolean;

  -- slot table and pointers
  slots: array[slot_t] of slot_entry;
  alloc_ptr: slot_t;
  aw_ptr: slot_t;
  w_ptr: slot_t;
  retire_ptr: slot_t;

  -- credit port output register
  credit_out: credit_message;

  -- fabric and credit receiver
  fabric: array[slot_t] of fabric_entry;
  rx_owed: array[consumer_t] of owed_t;
  rx_bursts: array[consumer_t] of owed_t;

-- clear a credit message
procedure clear_message(var m: credit_message);
begin
  m.valid := false;
  undefine m.consumer;
  undefine m.lines;
  undefine m.unserved;
  undefine m.bursts;
  undefine m.slave_error;
end;

-- free a slot table entry
procedure free_slot(s: slot_t);
begin
  slots[s].busy := false;
  undefine slots[s].consumer;
  undefine slots[s].last;
  undefine slots[s].unserved;
  undefine slots[s].aw_sent;
  undefine slots[s].w_sent;
  undefine slots[s].acked;
  undefine slots[s].slave_error;
end;

procedure end_burst();
begin
  burst_valid := false;
  undefine burst_consumer;
  undefine burst_left;
  undefine burst_issued;
end;

-- reset the core, and with it the fabric port and the credit receiver
procedure core_reset(with_fabric: boolean);
begin
  end_burst();
  for s: slot_t do
    free_slot(s);
    if with_fabric then
      fabric[s].aw := false;
      fabric[s].w := false;
    end;
  end;
  alloc_ptr := 0;
  aw_ptr := 0;
  w_ptr := 0;
  retire_ptr := 0;
  for c: consumer_t do
    rx_owed[c] := 0;
    rx_bursts[c] := 0;
  end;
  clear_message(credit_out);
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

-- An ID is outstanding from the transfer of both its AW and its W until its
-- B response. A B for any other ID is dropped and counted.
function outstanding(s: slot_t): boolean;
begin
  if FAULT = 2 then
    return slots[s].busy & !slots[s].acked;
  end;
  return slots[s].busy & slots[s].aw_sent & slots[s].w_sent & !slots[s].acked;
end;

function fabric_pending(s: slot_t): boolean;
begin
  return fabric[s].aw & fabric[s].w;
end;

-- length of the run of acknowledged lines of one consumer at the pointer
function ready_run(): lines_t;
var
  n: lines_t;
  s: slot_t;
  stop: boolean;
begin
  n := 0;
  s := retire_ptr;
  stop := false;
  while !stop & n < RUN_MAX do
    if slots[s].busy & slots[s].acked
       & (n = 0 | slots[s].consumer = slots[retire_ptr].consumer) then
      n := n + 1;
      s := next_slot(s);
    else
      stop := true;
    end;
  end;
  return n;
end;

-- unserved lines of the bursts that a run of n lines completes
function run_unserved(n: lines_t): 0..MAX_WANT * RUN_MAX;
var
  sum: 0..MAX_WANT * RUN_MAX;
  s: slot_t;
begin
  sum := 0;
  s := retire_ptr;
  for i: 1..RUN_MAX do
    if i <= n then
      sum := sum + slots[s].unserved;
      s := next_slot(s);
    end;
  end;
  return sum;
end;

-- an older line of the same consumer is still in the slot table
function older_line_waits(s: slot_t): boolean;
var
  p: slot_t;
  found: boolean;
begin
  p := retire_ptr;
  found := false;
  while p != s do
    if slots[p].busy & slots[p].consumer = slots[s].consumer then
      found := true;
    end;
    p := next_slot(p);
  end;
  return found;
end;

-- load the credit output register with the retirement of n lines from s
procedure retire_lines(s: slot_t; n: lines_t);
var
  p: slot_t;
  unserved: 0..MAX_WANT * RUN_MAX;
  bursts: lines_t;
  bad: boolean;
begin
  if older_line_waits(s) then
    error "line retired before an older line of its consumer";
  end;

  p := s;
  unserved := 0;
  bursts := 0;
  bad := false;
  for i: 1..RUN_MAX do
    if i <= n then
      if !slots[p].busy | !slots[p].acked then
        error "tail passed a line that was not acknowledged";
      end;
      unserved := unserved + slots[p].unserved;
      if slots[p].last then
        bursts := bursts + 1;
      end;
      bad := bad | slots[p].slave_error;
      p := next_slot(p);
    end;
  end;
  if unserved > UNSERVED_MAX then
    error "credit message: unserved lines overflow their field";
  end;

  credit_out.valid := true;
  credit_out.consumer := slots[s].consumer;
  credit_out.lines := n;
  credit_out.unserved := unserved;
  credit_out.bursts := bursts;
  credit_out.slave_error := bad;

  p := s;
  for i: 1..RUN_MAX do
    if i <= n then
      free_slot(p);
      p := next_slot(p);
    end;
  end;
end;

function quiescent(): boolean;
begin
  return !burst_valid & !credit_out.valid
       & forall s: slot_t do !slots[s].busy & !fabric[s].aw & !fabric[s].w end;
end;

startstate "power-on"
begin
  core_reset(true);
end;

-- Burst requests, one burst at a time

ruleset c: consumer_t; n: want_t do
  rule "burst request accepted"
    !burst_valid & rx_owed[c] + n <= OWED_MAX
  ==>
  begin
    burst_valid := true;
    burst_consumer := c;
    burst_left := n;
    burst_issued := false;
    rx_owed[c] := rx_owed[c] + n;
    rx_bursts[c] := rx_bursts[c] + 1;
  end;
end;

-- Line issue. The model takes the decision that a line ends its burst early
-- together with the line. The pipeline model checks that this decision
-- reaches the slot table before the line can retire.
ruleset early_end: boolean do
  rule "line issued"
    burst_valid & !slots[alloc_ptr].busy & (early_end -> burst_left > 1)
  ==>
  var
    s: slot_t;
  begin
    s := alloc_ptr;
    slots[s].busy := true;
    slots[s].consumer := burst_consumer;
    slots[s].aw_sent := false;
    slots[s].w_sent := false;
    slots[s].acked := false;
    slots[s].slave_error := false;
    alloc_ptr := next_slot(alloc_ptr);
    if burst_left = 1 | early_end then
      slots[s].last := true;
      slots[s].unserved := burst_left - 1;
      end_burst();
    else
      slots[s].last := false;
      slots[s].unserved := 0;
      burst_left := burst_left - 1;
      burst_issued := true;
    end;
  end;
end;

rule "burst ends with no line"
  burst_valid & !burst_issued & !credit_out.valid
==>
begin
  credit_out.valid := true;
  credit_out.consumer := burst_consumer;
  credit_out.lines := 0;
  credit_out.unserved := burst_left;
  credit_out.bursts := 1;
  credit_out.slave_error := false;
  end_burst();
end;

-- AW and W, each in issue order, independently of each other

rule "AW transfer"
  slots[aw_ptr].busy & !slots[aw_ptr].aw_sent
==>
begin
  if fabric[aw_ptr].aw then
    error "fabric: AW with an ID whose B is still due";
  end;
  slots[aw_ptr].aw_sent := true;
  fabric[aw_ptr].aw := true;
  aw_ptr := next_slot(aw_ptr);
end;

rule "W transfer"
  slots[w_ptr].busy & !slots[w_ptr].w_sent
==>
begin
  if fabric[w_ptr].w then
    error "fabric: W beat paired with an earlier line's AW";
  end;
  slots[w_ptr].w_sent := true;
  fabric[w_ptr].w := true;
  w_ptr := next_slot(w_ptr);
end;

-- B responses, in any order

ruleset s: slot_t; bad: boolean do
  rule "B response"
    fabric_pending(s)
  ==>
  begin
    fabric[s].aw := false;
    fabric[s].w := false;
    if !outstanding(s) then
      error "B response for a line that the slot table does not hold as outstanding";
    end;
    slots[s].acked := true;
    slots[s].slave_error := bad;
  end;
end;

-- A B whose ID the fabric does not hold must leave the slot table as it is.
ruleset s: slot_t do
  rule "B with an unknown ID"
    UNKNOWN_B & !fabric_pending(s) & outstanding(s)
  ==>
  begin
    error "B with an unknown ID acknowledged a line";
  end;
end;

-- Retirement in issue order, a run of one consumer a message. The run is cut
-- where the unserved lines of the bursts it completes would overflow their
-- field.

ruleset n: 1..RUN_MAX do
  rule "lines retire"
    !credit_out.valid & n <= ready_run()
    & (run_unserved(n) <= UNSERVED_MAX | FAULT = 3)
  ==>
  begin
    retire_lines(retire_ptr, n);
    for i: 1..RUN_MAX do
      if i <= n then
        retire_ptr := next_slot(retire_ptr);
      end;
    end;
  end;
end;

-- Retirement out of issue order, for the fault run only
ruleset s: slot_t do
  rule "line retires out of order"
    FAULT = 4 & !credit_out.valid & s != retire_ptr
    & slots[s].busy & slots[s].acked
  ==>
  begin
    retire_lines(s, 1);
  end;
end;

-- Credit receiver

rule "credit transfer"
  credit_out.valid
==>
var
  c: consumer_t;
begin
  c := credit_out.consumer;
  if credit_out.lines = 0 & (credit_out.bursts != 1 | credit_out.unserved = 0) then
    error "credit receiver: empty message that completes no burst";
  end;
  if credit_out.lines + credit_out.unserved > rx_owed[c] then
    error "credit receiver: more lines reported than requested";
  end;
  if credit_out.bursts > rx_bursts[c] then
    error "credit receiver: more bursts completed than requested";
  end;
  rx_owed[c] := rx_owed[c] - credit_out.lines - credit_out.unserved;
  rx_bursts[c] := rx_bursts[c] - credit_out.bursts;
  clear_message(credit_out);
end;

-- Core reset of both ends of the link, at any point
rule "core reset"
  RESETS & !quiescent()
==>
begin
  core_reset(FAULT != 1);
end;

-- Properties

invariant "every requested line and burst is reported at rest"
  quiescent() -> forall c: consumer_t do rx_owed[c] = 0 & rx_bursts[c] = 0 end;

invariant "acknowledged lines were written"
  forall s: slot_t do
    (slots[s].busy & slots[s].acked) -> (slots[s].aw_sent & slots[s].w_sent)
  end;

invariant "the slot table is the span from the retirement pointer"
  forall s: slot_t do
    slots[s].busy = (((s + SLOTS - retire_ptr) % SLOTS) < ((alloc_ptr + SLOTS - retire_ptr) % SLOTS)
                     | (alloc_ptr = retire_ptr & slots[retire_ptr].busy))
  end;

-- Checked with resets left out, because a reset reaches rest from anywhere
liveness "rest is always reachable"
  PROGRESS -> quiescent();
