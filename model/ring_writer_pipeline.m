-- Ring writer pipeline, cycle by cycle

const
  CONSUMERS: 2;
  SLOTS: 3;
  BACKLOG: 2;
  LINE_QUEUE: 3;
  ROOM_LIMIT: 2;
  MAX_WANT: 2;
  RUN_LINES: 2;
  UNSERVED_FIELD: 1;
  OWED_MAX: 3;
  TOTAL_MAX: 5;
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
  backlog_index_t: 0..BACKLOG-1;
  backlog_count_t: 0..BACKLOG;
  sum_t: 0..MAX_WANT * (SLOTS + 1);
  owed_t: 0..OWED_MAX;

  -- a line or a token on its way from stage B to the ring writer
  item_t: record
    valid: boolean;
    token: boolean;
    last: boolean;
    unserved: want_t;
    consumer: consumer_t;
  end;

  -- aw_done and w_done are the fabric's view, not RTL state
  slot_entry: record
    used: boolean;
    sent: boolean;
    acked: boolean;
    consumer: consumer_t;
    last: boolean;
    unserved: want_t;
    aw_done: boolean;
    w_done: boolean;
  end;

  -- the line whose data a register holds; not live means stale data
  data_t: record
    live: boolean;
    slot: slot_t;
  end;

  message_t: record
    consumer: consumer_t;
    lines: slot_count_t;
    unserved: sum_t;
    bursts: slot_count_t;
  end;

var
  -- burst engine and stage B
  burst_valid: boolean;
  burst_consumer: consumer_t;
  burst_left: want_t;
  burst_issued: boolean;
  room: boolean;

  -- line record, bank read and line queue
  line_reg: item_t;
  cross: item_t;
  line_queue: array[queue_index_t] of item_t;
  queue_count: queue_count_t;

  -- slot table
  slots: array[slot_t] of slot_entry;
  alloc_slot: slot_t;
  retire_slot: slot_t;
  newest_slot: slot_t;
  burst_open: boolean;

  -- backlog, line buffer and output registers
  backlog: array[backlog_index_t] of slot_t;
  backlog_count: backlog_count_t;
  drain_ready: boolean;
  read_data: data_t;
  aw_valid: boolean;
  w_valid: boolean;
  aw_id: slot_t;
  w_data: data_t;
  sent_event: boolean;
  sent_slot: slot_t;

  -- B register
  b_valid: boolean;
  b_id: slot_t;
  b_genuine: boolean;

  -- run, burst with no line, credit output register
  run_valid: boolean;
  run: message_t;
  inject_valid: boolean;
  inject: message_t;
  crd_valid: boolean;

  -- fabric and credit receiver
  fabric_aw: array[slot_t] of boolean;
  fabric_w: array[slot_t] of boolean;
  aw_next: slot_t;
  w_next: slot_t;
  rx_owed: array[consumer_t] of owed_t;
  rx_bursts: array[consumer_t] of owed_t;

procedure clear_item(var i: item_t);
begin
  i.valid := false;
  undefine i.token;
  undefine i.last;
  undefine i.unserved;
  undefine i.consumer;
end;

procedure clear_data(var d: data_t);
begin
  d.live := false;
  undefine d.slot;
end;

procedure clear_message(var m: message_t);
begin
  undefine m.consumer;
  undefine m.lines;
  undefine m.unserved;
  undefine m.bursts;
end;

-- sent and acked keep their values in a free slot, as in the RTL
procedure free_slot(s: slot_t);
begin
  slots[s].used := false;
  undefine slots[s].consumer;
  undefine slots[s].last;
  undefine slots[s].unserved;
  undefine slots[s].aw_done;
  undefine slots[s].w_done;
end;

procedure end_burst();
begin
  burst_valid := false;
  undefine burst_consumer;
  undefine burst_left;
  undefine burst_issued;
end;

-- reset the core, the fabric port and the credit receiver together
procedure core_reset();
begin
  end_burst();
  room := false;
  clear_item(line_reg);
  clear_item(cross);
  for i: queue_index_t do
    clear_item(line_queue[i]);
  end;
  queue_count := 0;
  for s: slot_t do
    free_slot(s);
    slots[s].sent := false;
    slots[s].acked := false;
    fabric_aw[s] := false;
    fabric_w[s] := false;
  end;
  alloc_slot := 0;
  retire_slot := 0;
  newest_slot := 0;
  burst_open := false;
  for i: backlog_index_t do
    undefine backlog[i];
  end;
  backlog_count := 0;
  drain_ready := false;
  clear_data(read_data);
  aw_valid := false;
  w_valid := false;
  undefine aw_id;
  clear_data(w_data);
  sent_event := false;
  undefine sent_slot;
  b_valid := false;
  undefine b_id;
  undefine b_genuine;
  run_valid := false;
  clear_message(run);
  inject_valid := false;
  clear_message(inject);
  crd_valid := false;
  aw_next := 0;
  w_next := 0;
  for c: consumer_t do
    rx_owed[c] := 0;
    rx_bursts[c] := 0;
  end;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function used_count(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_backlog(s: slot_t): boolean;
begin
  return exists i: backlog_index_t do i < backlog_count & backlog[i] = s end;
end;

function in_output(s: slot_t): boolean;
begin
  return (aw_valid | w_valid) & aw_id = s;
end;

function total_owed(): 0..OWED_MAX * CONSUMERS;
var
  n: 0..OWED_MAX * CONSUMERS;
begin
  n := 0;
  for c: consumer_t do
    n := n + rx_owed[c];
  end;
  return n;
end;

-- B responses the fabric may send: the ID of a line it holds, or in the
-- safety run any ID at all
function b_offered(s: slot_t): boolean;
begin
  return (fabric_aw[s] & fabric_w[s]) | UNKNOWN_B;
end;

function quiescent(): boolean;
begin
  return !burst_valid & !line_reg.valid & !cross.valid & queue_count = 0
       & backlog_count = 0 & !drain_ready & !aw_valid & !w_valid & !sent_event
       & !b_valid & !run_valid & !inject_valid & !crd_valid
       & forall s: slot_t do !slots[s].used & !fabric_aw[s] & !fabric_w[s] end;
end;

-- check and count a credit message
procedure receive(m: message_t);
var
  c: consumer_t;
begin
  c := m.consumer;
  if m.lines = 0 & (m.bursts != 1 | m.unserved = 0) then
    error "credit receiver: empty message that completes no burst";
  end;
  if m.lines > RUN_LINES then
    error "credit receiver: more lines than one message may retire";
  end;
  if m.lines > 0 & m.unserved > UNSERVED_FIELD then
    error "credit message: unserved lines overflow their field";
  end;
  if m.lines + m.unserved > rx_owed[c] then
    error "credit receiver: more lines reported than requested";
  end;
  if m.bursts > rx_bursts[c] then
    error "credit receiver: more bursts completed than requested";
  end;
  rx_owed[c] := rx_owed[c] - m.lines - m.unserved;
  rx_bursts[c] := rx_bursts[c] - m.bursts;
end;

startstate "power-on"
begin
  core_reset();
end;

-- One rising edge of clk. The parameters are the inputs sampled at the
-- edge: axi_awready, axi_wready, crd_ready, what stage B does (nothing, a
-- line, a line that ends its burst early, a token) and a B response (none
-- or an ID plus one). Ready inputs only matter while the valid is high.

ruleset awready: boolean; wready: boolean; crd_ready: boolean; step: 0..3;
        b_in: 0..SLOTS do
  rule "clock edge"
    (awready -> aw_valid) & (wready -> w_valid) & (crd_ready -> crd_valid)
    & (step != 0 -> burst_valid & room) & (step = 2 -> burst_left > 1)
    & (b_in != 0 -> b_offered(b_in - 1))
  ==>
  var
    source: item_t;
    from_head: boolean;
    out_free: boolean;
    drain_present: boolean;
    drain_read: boolean;
    line_ok: boolean;
    direct: boolean;
    to_backlog: boolean;
    allocate: boolean;
    patch: boolean;
    inject_take: boolean;
    taken: boolean;
    take_head: boolean;
    take_cross: boolean;
    ready_one: boolean;
    joins: boolean;
    message_free: boolean;
    send_run: boolean;
    send_inject: boolean;
    retire_one: boolean;
    inject_full: boolean;
    unserved_sum: sum_t;
    b_hit: boolean;
    sent_next: boolean;
    read_slot: slot_t;
    old_run: message_t;
    old_inject: message_t;
    old_read: data_t;
    old_aw_id: slot_t;
    oldest: slot_entry;
    kept: queue_count_t;
    push: boolean;
    in_flight: 0..LINE_QUEUE + 2;
    s: slot_t;
  begin
    -- pick the next line or token, the queued one first
    from_head := queue_count > 0;
    if from_head then
      source := line_queue[0];
    else
      source := cross;
    end;

    -- decide the output registers, backlog and line buffer port
    out_free := (!aw_valid | awready) & (!w_valid | wready);
    drain_present := drain_ready & (out_free | FAULT = 8);
    drain_read := backlog_count > (drain_present ? 1 : 0)
                  & (drain_present | (out_free & !drain_ready));
    line_ok := source.valid;
    if line_ok then
      line_ok := !source.token & used_count() != SLOTS;
    end;
    direct := line_ok & out_free & !drain_ready & !drain_read
              & backlog_count = 0;
    to_backlog := line_ok & from_head & !out_free & !drain_read & backlog_count < BACKLOG;
    allocate := direct | to_backlog;
    patch := source.valid;
    if patch then
      patch := source.token & source.last;
    end;

    if drain_read & allocate then
      error "line buffer read and written at one edge";
    end;
    if backlog_count > 0 & out_free & !drain_present & !drain_read then
      error "backlog not read while both channels were free";
    end;

    -- retire one slot an edge, a run of one consumer a message
    ready_one := slots[retire_slot].used & slots[retire_slot].acked
                 & !(burst_open & retire_slot = newest_slot & FAULT != 6);
    if ready_one then
      oldest := slots[retire_slot];
    end;
    joins := false;
    unserved_sum := 0;
    if run_valid & ready_one then
      unserved_sum := run.unserved + (oldest.last ? oldest.unserved : 0);
      joins := oldest.consumer = run.consumer & run.lines != RUN_LINES
               & (unserved_sum <= UNSERVED_FIELD | FAULT = 7);
    end;
    message_free := !crd_valid | crd_ready;
    send_run := run_valid & !joins & message_free;
    send_inject := inject_valid & !send_run & message_free;
    retire_one := ready_one & (joins | !run_valid | send_run);

    -- take a token, which closes the newest line or is a message itself
    inject_full := inject_valid & !send_inject;
    inject_take := false;
    if source.valid then
      inject_take := source.token & !source.last & !inject_full;
    end;
    taken := allocate | patch | inject_take;
    take_head := taken & from_head;
    take_cross := taken & (!from_head | FAULT = 4) & cross.valid;

    -- check the B response captured last edge
    b_hit := false;
    if b_valid then
      if FAULT = 5 then
        b_hit := slots[b_id].used & !slots[b_id].acked;
      else
        b_hit := slots[b_id].sent & !slots[b_id].acked;
      end;
      if b_hit & !b_genuine then
        error "B with an unknown ID acknowledged a line";
      end;
      if b_genuine & !b_hit then
        error "B response of an outstanding line dropped";
      end;
    end;

    if FAULT = 3 then
      sent_next := aw_valid & w_valid & out_free;
    else
      sent_next := (aw_valid | w_valid) & out_free;
    end;

    old_run := run;
    old_inject := inject;
    old_read := read_data;
    if aw_valid | w_valid then
      old_aw_id := aw_id;
    end;

    -- Count a message as it enters the credit output register, because
    -- its contents no longer change there.
    if crd_valid & crd_ready then
      crd_valid := false;
    end;
    if (send_run | send_inject) & crd_valid then
      error "credit message overwritten";
    end;
    if send_run then
      receive(old_run);
      crd_valid := true;
    elsif send_inject then
      receive(old_inject);
      crd_valid := true;
    end;

    -- update the run
    if retire_one & run_valid & !joins & !send_run then
      error "open run overwritten";
    end;
    if retire_one then
      if !(oldest.aw_done & oldest.w_done) then
        error "tail passed a line that was not written";
      end;
      if joins then
        run.lines := run.lines + 1;
        run.unserved := unserved_sum;
        run.bursts := run.bursts + (oldest.last ? 1 : 0);
      else
        run.consumer := oldest.consumer;
        run.lines := 1;
        run.unserved := oldest.last ? oldest.unserved : 0;
        run.bursts := oldest.last ? 1 : 0;
      end;
      run_valid := true;
    elsif send_run then
      run_valid := false;
      clear_message(run);
    end;

    -- hold a burst with no line
    if inject_take then
      inject_valid := true;
      inject.consumer := source.consumer;
      inject.lines := 0;
      inject.unserved := source.unserved;
      inject.bursts := 1;
    elsif send_inject then
      inject_valid := false;
      clear_message(inject);
    end;

    -- mark the slot table: sent, acknowledged, closed by a token, freed
    if sent_event then
      if !slots[sent_slot].used then
        error "slot marked sent before its AW and W transferred";
      end;
      if !(slots[sent_slot].aw_done & slots[sent_slot].w_done) then
        error "slot marked sent before its AW and W transferred";
      end;
      slots[sent_slot].sent := true;
    end;
    if b_hit then
      slots[b_id].acked := true;
    end;
    if patch then
      if !slots[newest_slot].used | (retire_one & retire_slot = newest_slot) then
        error "end of burst found its last line already retired";
      end;
      if slots[newest_slot].last | slots[newest_slot].consumer != source.consumer then
        error "end of burst applied to another burst's line";
      end;
      slots[newest_slot].last := true;
      slots[newest_slot].unserved := source.unserved;
    end;
    if retire_one then
      free_slot(retire_slot);
      retire_slot := next_slot(retire_slot);
    end;

    -- set the sent bit at the handshake edge itself (fault P2)
    if FAULT = 2 & sent_next then
      slots[old_aw_id].sent := true;
    end;

    -- capture a B response before this edge's transfers reach the fabric
    if b_in != 0 then
      b_valid := true;
      b_id := b_in - 1;
      b_genuine := fabric_aw[b_id] & fabric_w[b_id];
      if b_genuine then
        fabric_aw[b_id] := false;
        fabric_w[b_id] := false;
      end;
    else
      b_valid := false;
      undefine b_id;
      undefine b_genuine;
    end;

    -- transfer AW and W
    if aw_valid & awready then
      if aw_id != aw_next | !slots[aw_id].used then
        error "AW out of issue order";
      end;
      if slots[aw_id].aw_done | fabric_aw[aw_id] then
        error "fabric: second AW for one line, or an ID whose B is still due";
      end;
      fabric_aw[aw_id] := true;
      slots[aw_id].aw_done := true;
      aw_next := next_slot(aw_next);
      aw_valid := false;
    end;
    if w_valid & wready then
      if !w_data.live then
        error "W beat carries stale line-buffer data";
      end;
      if w_data.slot != w_next | !slots[w_data.slot].used then
        error "W beat out of issue order";
      end;
      if slots[w_data.slot].w_done | fabric_w[w_data.slot] then
        error "fabric: second W beat for one line";
      end;
      fabric_w[w_data.slot] := true;
      slots[w_data.slot].w_done := true;
      w_next := next_slot(w_next);
      w_valid := false;
      clear_data(w_data);
    end;
    if !aw_valid & !w_valid then
      undefine aw_id;
    end;

    -- load the output registers from the backlog or straight from the source
    if drain_present | direct then
      if (aw_valid | w_valid) then
        error "output registers loaded over a line not yet transferred";
      end;
      aw_valid := true;
      w_valid := true;
      if drain_present then
        aw_id := backlog[0];
        w_data := old_read;
      else
        aw_id := alloc_slot;
        w_data.live := true;
        w_data.slot := alloc_slot;
      end;
    end;
    sent_event := sent_next;
    if sent_next then
      sent_slot := old_aw_id;
    else
      undefine sent_slot;
    end;

    -- read a backlogged line, or write every line taken
    if drain_read then
      if FAULT = 9 | !drain_present then
        read_slot := backlog[0];
      else
        read_slot := backlog[1];
      end;
      read_data.live := slots[read_slot].used;
      read_data.slot := read_slot;
      if !read_data.live then
        undefine read_data.slot;
      end;
    else
      clear_data(read_data);
    end;
    drain_ready := drain_read;

    -- shift or fill the backlog, oldest first
    if drain_present then
      for i: backlog_index_t do
        if i + 1 < backlog_count then
          backlog[i] := backlog[i + 1];
        end;
      end;
      backlog_count := backlog_count - 1;
      undefine backlog[backlog_count];
    end;
    if to_backlog | (FAULT = 10 & line_ok & from_head & !out_free & !drain_read
                     & backlog_count = BACKLOG) then
      if backlog_count = BACKLOG then
        error "backlog overflow";
      end;
      backlog[backlog_count] := alloc_slot;
      backlog_count := backlog_count + 1;
      allocate := true;
    end;

    -- allocate a slot
    if allocate then
      s := alloc_slot;
      slots[s].used := true;
      slots[s].sent := false;
      slots[s].acked := false;
      slots[s].consumer := source.consumer;
      slots[s].last := source.last;
      slots[s].unserved := source.unserved;
      slots[s].aw_done := false;
      slots[s].w_done := false;
      newest_slot := s;
      burst_open := !source.last;
      alloc_slot := next_slot(alloc_slot);
    elsif patch then
      burst_open := false;
    end;

    -- queue the crossbar line unless it was taken
    kept := queue_count;
    if take_head then
      for i: queue_index_t do
        if i + 1 < LINE_QUEUE then
          line_queue[i] := line_queue[i + 1];
        end;
      end;
      clear_item(line_queue[LINE_QUEUE - 1]);
      kept := kept - 1;
    end;
    push := cross.valid & !take_cross;
    if push then
      if kept = LINE_QUEUE then
        error "line lost: line queue full";
      end;
      line_queue[kept] := cross;
    end;
    queue_count := kept + (push ? 1 : 0);

    -- Stage B stops while the queue could not hold every line in flight,
    -- counted from the next state of the queue and of both line stages.
    if FAULT = 1 then
      in_flight := queue_count + (step != 0 ? 1 : 0);
    else
      in_flight := queue_count + (line_reg.valid ? 1 : 0) + (step != 0 ? 1 : 0);
    end;
    room := in_flight <= ROOM_LIMIT;
    cross := line_reg;

    -- choose a line, a line that ends the burst early, or a token
    clear_item(line_reg);
    if step != 0 then
      line_reg.valid := true;
      line_reg.token := step = 3;
      line_reg.consumer := burst_consumer;
      if step = 3 then
        line_reg.last := burst_issued;
        line_reg.unserved := burst_left;
      else
        line_reg.last := step = 2 | burst_left = 1;
        line_reg.unserved := line_reg.last ? burst_left - 1 : 0;
      end;
      if step = 1 & burst_left > 1 then
        burst_left := burst_left - 1;
        burst_issued := true;
      else
        end_burst();
      end;
    end;
  end;
end;

-- A burst request taken between edges starts its burst at the next edge.
-- The request queue ahead of the burst engine is not modelled.
ruleset c: consumer_t; n: 1..MAX_WANT do
  rule "burst request accepted"
    !burst_valid & rx_owed[c] + n <= OWED_MAX & rx_bursts[c] < OWED_MAX
    & total_owed() + n <= TOTAL_MAX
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

invariant "every line not yet transferred is in the output registers or the backlog, once"
  forall s: slot_t do
    (slots[s].used & !(slots[s].aw_done & slots[s].w_done))
      -> (in_output(s) != in_backlog(s))
  end;

invariant "the slot table is the span from the retirement pointer"
  forall s: slot_t do
    slots[s].used = (((s + SLOTS - retire_slot) % SLOTS) < ((alloc_slot + SLOTS - retire_slot) % SLOTS)
                     | (alloc_slot = retire_slot & slots[retire_slot].used))
  end;

-- Every limit that the model scales down must be reached, so that the check
-- against it is exercised. The backlog fills first and the unserved field
-- overflows only with four slots, so with three those two hold trivially.

function run_cut(lines_full: boolean): boolean;
var
  next: slot_entry;
begin
  if !run_valid | !slots[retire_slot].used then
    return false;
  end;
  next := slots[retire_slot];
  if !next.acked | next.consumer != run.consumer
     | (burst_open & retire_slot = newest_slot) then
    return false;
  end;
  if lines_full then
    return run.lines = RUN_LINES;
  end;
  return run.lines != RUN_LINES & next.last & run.unserved + next.unserved > UNSERVED_FIELD;
end;

function backlog_full_stall(): boolean;
begin
  if backlog_count != BACKLOG | queue_count = 0 | !(aw_valid | w_valid) then
    return false;
  end;
  return !line_queue[0].token & used_count() < SLOTS;
end;

cover "line queue full"
  queue_count = LINE_QUEUE;

cover "slot table full"
  used_count() = SLOTS;

cover "run closed at its line limit"
  run_cut(true);

cover "line waits for a full backlog"
  SLOTS < 4 | backlog_full_stall();

cover "run closed at the unserved limit"
  SLOTS < 4 | run_cut(false);

-- Checked with resets left out, because a reset reaches rest from anywhere
liveness "rest is always reachable"
  PROGRESS -> quiescent();
