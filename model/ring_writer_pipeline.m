-- Ring writer pipeline, cycle by cycle

const
  CONSUMERS: 2;
  SLOTS: 3;
  MAX_WANT: 2;
  LINE_QUEUE: 3;
  AW_QUEUE: 2;
  OWED_MAX: 3;
  FAULT: 0;
  RESETS: true;
  UNKNOWN_B: true;
  PROGRESS: false;

type
  consumer_t: scalarset(CONSUMERS);
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  want_t: 0..MAX_WANT;
  queue_index_t: 0..LINE_QUEUE-1;
  queue_count_t: 0..LINE_QUEUE;
  aw_count_t: 0..AW_QUEUE;
  owed_t: 0..OWED_MAX;

  line_t: record
    valid: boolean;
    consumer: consumer_t;
    last: boolean;
  end;

  slot_entry: record
    busy: boolean;
    consumer: consumer_t;
    last: boolean;
    aw_done: boolean;
    w_done: boolean;
    acked: boolean;
  end;

  beat_t: record
    valid: boolean;
    slot: slot_t;
  end;

  b_capture_t: record
    valid: boolean;
    slot: slot_t;
    accepted: boolean;
    genuine: boolean;
  end;

var
  -- burst engine and stage B
  burst_valid: boolean;
  burst_consumer: consumer_t;
  burst_left: want_t;
  burst_issued: boolean;
  end_mark: boolean;
  stage_b: line_t;

  -- bank read and the line queue behind the crossbar
  bank_read: line_t;
  line_queue: array[queue_index_t] of line_t;
  queue_count: queue_count_t;

  -- slot table
  slots: array[slot_t] of slot_entry;
  alloc_ptr: slot_t;
  retire_ptr: slot_t;

  -- AW queue and W path
  aw_ptr: slot_t;
  aw_count: aw_count_t;
  w_ptr: slot_t;
  w_reg: beat_t;
  read_data: beat_t;

  -- B input register
  b_reg: b_capture_t;

  -- credit messages
  empty_valid: boolean;
  empty_consumer: consumer_t;
  run_valid: boolean;
  run_consumer: consumer_t;
  crd_valid: boolean;

  -- fabric and credit receiver
  fabric_aw: array[slot_t] of boolean;
  fabric_w: array[slot_t] of boolean;
  rx_owed: array[consumer_t] of owed_t;
  rx_bursts: array[consumer_t] of owed_t;

procedure clear_line(var l: line_t);
begin
  l.valid := false;
  undefine l.consumer;
  undefine l.last;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.slot;
end;

procedure clear_empty_msg();
begin
  empty_valid := false;
  undefine empty_consumer;
end;

procedure clear_run();
begin
  run_valid := false;
  undefine run_consumer;
end;

procedure clear_b_reg();
begin
  b_reg.valid := false;
  undefine b_reg.slot;
  undefine b_reg.accepted;
  undefine b_reg.genuine;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].busy := false;
  undefine slots[s].consumer;
  undefine slots[s].last;
  undefine slots[s].aw_done;
  undefine slots[s].w_done;
  undefine slots[s].acked;
end;

procedure end_burst();
begin
  burst_valid := false;
  undefine burst_consumer;
  undefine burst_left;
  undefine burst_issued;
end;

procedure clear_end_mark();
begin
  end_mark := false;
end;

-- reset the core, the fabric port and the credit receiver together
procedure core_reset();
begin
  end_burst();
  clear_end_mark();
  clear_line(stage_b);
  clear_line(bank_read);
  for i: queue_index_t do
    clear_line(line_queue[i]);
  end;
  queue_count := 0;
  for s: slot_t do
    free_slot(s);
    fabric_aw[s] := false;
    fabric_w[s] := false;
  end;
  alloc_ptr := 0;
  retire_ptr := 0;
  aw_ptr := 0;
  aw_count := 0;
  w_ptr := 0;
  clear_beat(w_reg);
  clear_beat(read_data);
  clear_b_reg();
  clear_empty_msg();
  clear_run();
  crd_valid := false;
  for c: consumer_t do
    rx_owed[c] := 0;
    rx_bursts[c] := 0;
  end;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function slots_used(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

-- beats allocated and not yet accepted, minus the one in the W register
function backlog(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].busy & !slots[s].w_done then
      n := n + 1;
    end;
  end;
  if w_reg.valid then
    n := n - 1;
  end;
  return n;
end;

-- An ID is outstanding from the edge after both its AW and its W transfer
-- until its B response.
function outstanding(s: slot_t): boolean;
begin
  return slots[s].busy & slots[s].aw_done & slots[s].w_done & !slots[s].acked;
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

-- the head of the line queue issues at the next edge
function issue_possible(): boolean;
begin
  return queue_count > 0 & !slots[alloc_ptr].busy & (backlog() = 0 | FAULT = 4)
         & aw_count < AW_QUEUE;
end;

-- Stage B may register a line only if the line queue can take it and every
-- line already read or being read, counted from registered state alone.
function stage_b_room(): boolean;
begin
  if FAULT = 1 then
    return queue_count - (issue_possible() ? 1 : 0) + 1 <= LINE_QUEUE;
  end;
  return queue_count - (issue_possible() ? 1 : 0) + (stage_b.valid ? 1 : 0)
         + (bank_read.valid ? 1 : 0) + 1 <= LINE_QUEUE;
end;

function quiescent(): boolean;
begin
  return !burst_valid & !end_mark & !stage_b.valid & !bank_read.valid & queue_count = 0
       & !w_reg.valid & !b_reg.valid & !empty_valid & !run_valid & !crd_valid
       & forall s: slot_t do !slots[s].busy & !fabric_aw[s] & !fabric_w[s] end;
end;

-- Credit receiver. Message contents are sums over their lines, so each line
-- and each empty burst is counted as it enters a message. The lines that a
-- burst ending early leaves unserved are counted when it ends, and the check
-- that its end reaches its last line before retirement stands in for them.
procedure receive(c: consumer_t; lines: 0..1; unserved: want_t; bursts: 0..1);
begin
  if lines + unserved > rx_owed[c] then
    error "credit receiver: more lines reported than requested";
  end;
  if bursts > rx_bursts[c] then
    error "credit receiver: more bursts completed than requested";
  end;
  rx_owed[c] := rx_owed[c] - lines - unserved;
  rx_bursts[c] := rx_bursts[c] - bursts;
end;

startstate "power-on"
begin
  core_reset();
end;

-- One rising edge of clk. The ruleset parameters are the inputs sampled at
-- the edge: AW, W and credit ready, whether stage B finds events and credit
-- for a line, and a B response.

ruleset awready: boolean; wready: boolean; crd_ready: boolean; events: boolean;
        b_id: 0..SLOTS do
  rule "clock edge"
    (events -> burst_valid & stage_b_room())
    & (awready -> aw_count > 0)
    & (wready -> w_reg.valid)
    & (crd_ready -> crd_valid)
    & (b_id != 0 -> (fabric_aw[b_id - 1] & fabric_w[b_id - 1])
                    | (UNKNOWN_B & !b_reg.valid & slots[b_id - 1].busy & !slots[b_id - 1].acked))
  ==>
  var
    issue_now: boolean;
    room: boolean;
    w_free: boolean;
    needed: slot_t;
    target: slot_t;
    read_now: boolean;
    loaded: boolean;
    crd_free: boolean;
    retire_ok: boolean;
    joinable: boolean;
    close_run: boolean;
    s: slot_t;
    head: line_t;
    youngest_found: boolean;
    old_read: beat_t;
    old_w: beat_t;
    old_b: b_capture_t;
    accept: boolean;
  begin
    -- sample registered state
    issue_now := issue_possible();
    room := stage_b_room();
    w_free := !w_reg.valid | wready;
    crd_free := !crd_valid | crd_ready;
    old_read := read_data;
    old_w := w_reg;
    old_b := b_reg;

    -- credit port transfer
    if crd_valid & crd_ready then
      crd_valid := false;
    end;

    -- retirement, one slot an edge, a run of one consumer a message
    retire_ok := slots[retire_ptr].busy & slots[retire_ptr].acked;
    joinable := retire_ok & run_valid & run_consumer = slots[retire_ptr].consumer;
    close_run := run_valid & crd_free & !joinable;
    if close_run then
      crd_valid := true;
      clear_run();
    elsif empty_valid & crd_free then
      crd_valid := true;
      receive(empty_consumer, 0, 0, 1);
      clear_empty_msg();
    end;
    if retire_ok & (joinable | !run_valid) then
      if older_line_waits(retire_ptr) then
        error "line retired before an older line of its consumer";
      end;
      if !(slots[retire_ptr].aw_done & slots[retire_ptr].w_done) then
        error "tail passed a line that was not written";
      end;
      run_valid := true;
      run_consumer := slots[retire_ptr].consumer;
      receive(run_consumer, 1, 0, slots[retire_ptr].last ? 1 : 0);
      free_slot(retire_ptr);
      retire_ptr := next_slot(retire_ptr);
    end;

    -- apply last edge's early end of a burst to its youngest line
    if end_mark then
      if stage_b.valid then
        error "end of burst overtaken by a new line";
      end;
      youngest_found := false;
      if bank_read.valid then
        youngest_found := true;
        if bank_read.last then error "end of burst applied to a closed line"; end;
        bank_read.last := true;
      elsif queue_count > 0 then
        youngest_found := true;
        if line_queue[queue_count - 1].last then error "end of burst applied to a closed line"; end;
        line_queue[queue_count - 1].last := true;
      else
        s := (alloc_ptr + SLOTS - 1) % SLOTS;
        if slots[s].busy then
          youngest_found := true;
          if slots[s].last then error "end of burst applied to a closed line"; end;
          slots[s].last := true;
        end;
      end;
      if !youngest_found then
        error "end of burst found its last line already retired";
      end;
      clear_end_mark();
    end;

    -- B response captured last edge
    if old_b.valid then
      if FAULT = 3 then
        accept := outstanding(old_b.slot);
      else
        accept := old_b.accepted;
      end;
      if accept then
        if !old_b.genuine then
          error "B with an unknown ID acknowledged a line";
        end;
        slots[old_b.slot].acked := true;
      elsif old_b.genuine then
        error "B response of an outstanding line dropped";
      end;
    end;

    -- capture a B response, checked against the slot table before this edge
    if b_id != 0 then
      b_reg.valid := true;
      b_reg.slot := b_id - 1;
      b_reg.genuine := fabric_aw[b_id - 1] & fabric_w[b_id - 1];
      b_reg.accepted := outstanding(b_id - 1);
      if b_reg.genuine then
        fabric_aw[b_id - 1] := false;
        fabric_w[b_id - 1] := false;
      end;
    else
      clear_b_reg();
    end;

    -- AW transfer
    if aw_count > 0 & awready then
      if fabric_aw[aw_ptr] then
        error "fabric: AW with an ID whose B is still due";
      end;
      fabric_aw[aw_ptr] := true;
      slots[aw_ptr].aw_done := true;
      aw_ptr := next_slot(aw_ptr);
      aw_count := aw_count - 1;
    end;

    -- W transfer
    if w_reg.valid & wready then
      if w_reg.slot != w_ptr then
        error "W beat out of issue order";
      end;
      if fabric_w[w_ptr] | slots[w_ptr].w_done then
        error "fabric: second W beat for one line";
      end;
      fabric_w[w_ptr] := true;
      slots[w_ptr].w_done := true;
      w_ptr := next_slot(w_ptr);
      clear_beat(w_reg);
    end;

    -- W register from the line buffer read of last edge
    loaded := false;
    if !w_reg.valid & old_read.valid then
      needed := w_ptr;
      if slots[needed].busy & !slots[needed].w_done & old_read.slot = needed then
        w_reg.valid := true;
        w_reg.slot := needed;
        loaded := true;
      end;
    end;
    if old_read.valid & w_free & !loaded then
      error "backlogged beat not taken while W was ready";
    end;

    -- issue the head of the line queue: slot, line buffer write, AW, W
    if issue_now then
      head := line_queue[0];
      for i: queue_index_t do
        if i < LINE_QUEUE - 1 then
          line_queue[i] := line_queue[i + 1];
        end;
      end;
      clear_line(line_queue[LINE_QUEUE - 1]);
      queue_count := queue_count - 1;
      s := alloc_ptr;
      slots[s].busy := true;
      slots[s].consumer := head.consumer;
      slots[s].last := head.last;
      slots[s].aw_done := false;
      slots[s].w_done := false;
      slots[s].acked := false;
      alloc_ptr := next_slot(alloc_ptr);
      aw_count := aw_count + 1;
      if !w_reg.valid & (w_ptr = s | FAULT = 4) then
        w_reg.valid := true;
        w_reg.slot := s;
      end;
    end;

    -- Read the backlogged beat every edge, whether W is ready or not, so
    -- that it is there when W becomes ready. The port is free because no
    -- line issues while a beat is backlogged.
    read_now := false;
    target := w_reg.valid ? next_slot(w_reg.slot) : w_ptr;
    if slots[target].busy & !slots[target].w_done & !(w_reg.valid & w_reg.slot = target)
       & !(issue_now & target = (alloc_ptr + SLOTS - 1) % SLOTS)
       & !(FAULT = 2 & old_w.valid) then
      read_now := true;
    end;
    if read_now & issue_now then
      error "line buffer read and written at one edge";
    end;
    if backlog() > 0 & !read_now & !(issue_now & target = (alloc_ptr + SLOTS - 1) % SLOTS) then
      error "backlogged beat not read while the port was free";
    end;
    if read_now then
      read_data.valid := true;
      read_data.slot := target;
    else
      clear_beat(read_data);
    end;

    -- bank read data into the line queue
    if bank_read.valid then
      if queue_count = LINE_QUEUE then
        error "line lost: line queue full";
      end;
      line_queue[queue_count] := bank_read;
      queue_count := queue_count + 1;
    end;
    bank_read := stage_b;

    -- stage B: next line of the burst, or its end
    clear_line(stage_b);
    if burst_valid & room then
      if events then
        stage_b.valid := true;
        stage_b.consumer := burst_consumer;
        stage_b.last := burst_left = 1;
        if burst_left = 1 then
          end_burst();
        else
          burst_left := burst_left - 1;
          burst_issued := true;
        end;
      elsif burst_issued then
        end_mark := true;
        receive(burst_consumer, 0, burst_left, 0);
        end_burst();
      elsif !empty_valid then
        empty_valid := true;
        empty_consumer := burst_consumer;
        receive(burst_consumer, 0, burst_left, 0);
        end_burst();
      end;
    end;
  end;
end;

-- A burst request taken at an edge starts its burst at the next one. The
-- request register is not modelled apart from the burst.
ruleset c: consumer_t; n: 1..MAX_WANT do
  rule "burst request accepted"
    !burst_valid & rx_owed[c] + n <= OWED_MAX & rx_bursts[c] < OWED_MAX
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

-- Core reset of both ends of the link, at any point
rule "core reset"
  RESETS & !quiescent()
==>
begin
  core_reset();
end;

-- Properties

invariant "every requested line and burst is reported at rest"
  quiescent() -> forall c: consumer_t do rx_owed[c] = 0 & rx_bursts[c] = 0 end;

invariant "at most one beat waits in the line buffer"
  backlog() <= 1;

invariant "the AW queue holds the lines whose AW is due"
  forall s: slot_t do
    (slots[s].busy & !slots[s].aw_done) -> aw_count > 0
  end;

-- Checked with resets left out, because a reset reaches rest from anywhere
liveness "rest is always reachable"
  PROGRESS -> quiescent();
