// Herbarium-DQP reference model

package dqp_ref_pkg;

  localparam int CONSUMERS = 32;
  localparam int SLOTS = 64;
  localparam int MAX_QUEUES = 96;

  // Arrays of queues are sized to a power of two: the simulator loses
  // push_back on an unpacked array of queues of any other size.
  localparam int QUEUE_SLOTS = 128;
  localparam int CREDIT_MAX = 65535;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Messages held back by a stalled credit port may keep this many retired
  // lines from showing, so the bound on lines ahead of the messages allows it.
  localparam int HELD_LINES = 24;
  // lines that a replaced candidate can lag behind the queue state
  localparam int CANDIDATE_LAG = 4;

  class dqp_event;
    longint serial;
    int queue_number;
    int bank;
    longint accepted;
    logic [127:0] data;
  endclass

  class dqp_request;
    int consumer;
    int tail_then;
    int wanted;
    int credits;
    longint accepted;
  endclass

  class dqp_line;
    int index;
    int consumer = -1;
    int cindex;
    int era;
    int slot;
    logic [47:0] address;
    int position;
    longint oldest_open;
    longint aw_first = NEVER;
    longint aw_done = NEVER;
    longint w_first = NEVER;
    longint w_done = NEVER;
    longint b_done = NEVER;
    bit aw_seen;
    bit w_seen;
    bit w_taken;
    bit acked;
    bit retired;
    bit checked;
    logic [1:0] resp;
    logic [511:0] data;
    logic [63:0] strobe;
    int events;
    longint serials[4];
    int event_queues[4];
  endclass

  class dqp_ref_model;

    int queues = 64;
    int depth = 32;
    int errors;
    int max_printed = 30;
    longint now;

    // queue state
    dqp_event fifo[QUEUE_SLOTS][$];
    int enq_count[MAX_QUEUES];
    int level[MAX_QUEUES];
    dqp_event by_serial[longint];
    longint last_enqueue = -1000;
    longint overfull_edge = -1000;
    longint level_written = -1000;
    int drops;
    longint drop_edges[$];

    // consumer contexts and working registers
    bit ctx_written[CONSUMERS];
    logic [47:0] base[CONSUMERS];
    int size[CONSUMERS];
    logic [MAX_QUEUES-1:0] mask[CONSUMERS];
    int tail[CONSUMERS];
    int credit[CONSUMERS];
    int inflight[CONSUMERS];
    int era[CONSUMERS];
    int old_tail[CONSUMERS];
    bit credit_unsure[CONSUMERS];

    // bursts and their accounting
    dqp_request open_requests[CONSUMERS][$];
    int request_total;
    int wanted_sum[CONSUMERS];
    int requests_sum[CONSUMERS];
    int retired_sum[CONSUMERS];
    int unserved_sum[CONSUMERS];
    int completed_sum[CONSUMERS];
    int zero_line_messages[CONSUMERS];
    longint zero_line_accepted[CONSUMERS];
    int line_start[CONSUMERS];
    int lines_of[CONSUMERS];
    int consumer_lines[CONSUMERS][$];
    int retired_since_request[CONSUMERS];

    // lines in issue order since the last core reset
    dqp_line lines[$];
    int aw_count;
    int aw_done_count;
    int w_offer_count;
    int w_count;
    int next_retire;
    int next_check;
    int acked_prefix;
    longint acked_prefix_edge[$];
    int next_slot;

    // ring memory: line address to line number, -1 once the consumer read it
    int ring[longint];

    // write responses and errors
    int bid_drops;
    longint error_line_b[CONSUMERS][$];
    longint error_line_message[CONSUMERS][$];
    bit error_seen[CONSUMERS];
    longint clear_accepted[CONSUMERS];
    longint clear_responded[CONSUMERS];

    // first-line latency on an idle block
    int measure_consumer = -1;
    longint measure_edge;
    int first_line_max = -1;
    int first_line_count;

    // figures of selection checks that ran
    int quiet_lines;
    int lines_total;
    int events_total;
    // line number that took the last event of each queue
    int emptied_line[128];

    function new();
      errors = 0;
      now = 0;
      last_enqueue = -1000;
      overfull_edge = -1000;
      level_written = -1000;
      request_total = 0;
      first_line_max = -1;
      first_line_count = 0;
      quiet_lines = 0;
      foreach (emptied_line[q]) begin
        emptied_line[q] = -1000;
      end
      lines_total = 0;
      events_total = 0;
      for (int c = 0; c < CONSUMERS; c++) begin
        era[c] = 0;
      end
      core_reset();
      for (int c = 0; c < CONSUMERS; c++) begin
        base[c] = '0;
        size[c] = 0;
        mask[c] = '0;
        clear_accepted[c] = -1000;
        clear_responded[c] = -1000;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_printed) begin
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    // Set the sizes from the ID register
    function void configure(int queue_count, int queue_depth);
      queues = queue_count;
      depth = queue_depth;
    endfunction

    function void clear_queues();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        fifo[q].delete();
        enq_count[q] = 0;
      end
      by_serial.delete();
    endfunction

    // Core reset: everything but the static context fields
    function void core_reset();
      clear_queues();
      for (int q = 0; q < MAX_QUEUES; q++) begin
        level[q] = 0;
      end
      drops = 0;
      drop_edges.delete();
      bid_drops = 0;
      for (int c = 0; c < CONSUMERS; c++) begin
        clear_working(c);
        open_requests[c].delete();
        wanted_sum[c] = 0;
        requests_sum[c] = 0;
        retired_sum[c] = 0;
        unserved_sum[c] = 0;
        completed_sum[c] = 0;
        zero_line_messages[c] = 0;
        zero_line_accepted[c] = -1;
        line_start[c] = 0;
        lines_of[c] = 0;
        consumer_lines[c].delete();
        error_line_b[c].delete();
        error_line_message[c].delete();
        error_seen[c] = 0;
        clear_accepted[c] = -1000;
        clear_responded[c] = -1000;
      end
      lines.delete();
      aw_count = 0;
      aw_done_count = 0;
      w_offer_count = 0;
      w_count = 0;
      next_retire = 0;
      next_check = 0;
      acked_prefix = 0;
      acked_prefix_edge.delete();
      next_slot = 0;
      ring.delete();
      measure_consumer = -1;
    endfunction

    // Working registers as a core reset or the memory test leaves them, with
    // the context to be written again
    function void clear_working(int consumer);
      ctx_written[consumer] = 0;
      tail[consumer] = 0;
      credit[consumer] = 0;
      inflight[consumer] = 0;
      era[consumer]++;
      old_tail[consumer] = 0;
      credit_unsure[consumer] = 0;
      retired_since_request[consumer] = 0;
    endfunction

    // Memory test: the queues are emptied, the working registers cleared and
    // the static fields left at 0 by the test's last write. A test cut by a
    // core reset leaves a pattern of its own there instead, which no check
    // reads before the context is written again.
    function void memory_test();
      clear_queues();
      for (int c = 0; c < CONSUMERS; c++) begin
        clear_working(c);
        base[c] = '0;
        size[c] = 0;
        mask[c] = '0;
      end
      next_slot = -1;
    endfunction

    function void set_level(int word, logic [31:0] value, longint edge_number);
      for (int k = 0; k < 8; k++) begin
        if (8 * word + k < queues) begin
          level[8 * word + k] = int'(value[4 * k +: 3]);
        end
      end
      level_written = edge_number;
    endfunction

    function logic [MAX_QUEUES-1:0] queue_mask(logic [MAX_QUEUES-1:0] value);
      logic [MAX_QUEUES-1:0] result;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        result[q] = (q < queues) ? value[q] : 1'b0;
      end
      return result;
    endfunction

    // Consumer lines that have been acknowledged but whose message has not left
    function int acked_unmessaged(int consumer);
      int count = 0;
      for (int k = next_retire; k < acked_prefix; k++) begin
        if (lines[k].consumer == consumer) begin
          count++;
        end
      end
      return count;
    endfunction

    // True once every line of the consumer has its B response
    function bit consumer_acked(int consumer, longint before_edge);
      int last = -1;
      foreach (consumer_lines[consumer][k]) begin
        last = consumer_lines[consumer][k];
      end
      if (last < 0) begin
        return 1;
      end
      if (acked_prefix <= last) begin
        return 0;
      end
      return acked_prefix_edge[last] < before_edge;
    endfunction

    // Context write, at the edge of its AXI4-Lite response
    function void write_context(int consumer, logic [47:0] ring_base, int ring_size, int ring_tail,
                                int ring_credit, logic [MAX_QUEUES-1:0] queue_bits, longint edge_number);
      if (!consumer_acked(consumer, edge_number)) begin
        fail($sformatf("context write of consumer %0d completed while it had unacknowledged lines", consumer));
      end
      old_tail[consumer] = tail[consumer];
      base[consumer] = ring_base;
      size[consumer] = ring_size;
      mask[consumer] = queue_mask(queue_bits);
      tail[consumer] = ring_tail & 16'hffff;
      credit[consumer] = ring_credit & 16'hffff;
      inflight[consumer] = 0;
      credit_unsure[consumer] = 0;
      era[consumer]++;
      ctx_written[consumer] = 1;
    endfunction

    function bit queue_in_mask(int consumer, int queue_number);
      return (queue_number < queues) && mask[consumer][queue_number];
    endfunction

    // Queues holding more events than the depth: some wait in the port registers
    function int overfull_queues();
      int count = 0;
      for (int q = 0; q < queues; q++) begin
        if (fifo[q].size() > depth) begin
          count++;
          overfull_edge = now;
        end
      end
      return count;
    endfunction

    function int queue_count(int queue_number);
      return fifo[queue_number].size();
    endfunction

    function bit idle();
      for (int c = 0; c < CONSUMERS; c++) begin
        if (open_requests[c].size() != 0) begin
          return 0;
        end
      end
      return (next_retire == aw_count) && (w_count == aw_count) && (next_check == aw_count);
    endfunction

    // Event accepted at the enqueue port
    function void enqueue(longint edge_number, int queue_number, logic [127:0] data);
      dqp_event item;
      now = edge_number;
      if (queue_number >= queues) begin
        drops++;
        drop_edges.push_back(edge_number);
        return;
      end
      // An enqueue wins its bank, so one that lands while a first line is
      // being measured is contention that the bound of eight does not cover.
      if (measure_consumer >= 0 && edge_number > measure_edge) begin
        measure_consumer = -1;
      end
      item = new();
      item.serial = longint'(data[31:0]);
      item.queue_number = queue_number;
      item.bank = enq_count[queue_number] % 8;
      item.accepted = edge_number;
      item.data = data;
      enq_count[queue_number] = (enq_count[queue_number] + 1) % depth;
      if (by_serial.exists(item.serial)) begin
        fail($sformatf("bench: event tag %0d used twice", item.serial));
      end
      by_serial[item.serial] = item;
      fifo[queue_number].push_back(item);
      last_enqueue = edge_number;
      if (fifo[queue_number].size() > depth) begin
        overfull_edge = edge_number;
      end
    endfunction

    // Burst request accepted at the request port
    function void request(longint edge_number, logic [31:0] data);
      dqp_request item;
      int consumer;
      now = edge_number;
      item = new();
      consumer = int'(data[4:0]);
      item.consumer = consumer;
      item.wanted = int'(data[8:5]) + 1;
      item.credits = int'(data[31:16]);
      item.accepted = edge_number;
      item.tail_then = tail[consumer];
      if (credit[consumer] + item.credits > CREDIT_MAX) begin
        if (inflight[consumer] != 0 || acked_unmessaged(consumer) != 0) begin
          credit_unsure[consumer] = 1;
        end
        credit[consumer] = CREDIT_MAX;
      end else begin
        credit[consumer] += item.credits;
      end
      open_requests[consumer].push_back(item);
      wanted_sum[consumer] += item.wanted;
      requests_sum[consumer]++;
      request_total++;
      if (measure_consumer == consumer) begin
        measure_consumer = -1;
      end
    endfunction

    // True when a request accepted now would meet the idle-block bound
    function bit first_line_ready(int consumer, longint edge_number);
      bit found = 0;
      if (!idle() || !ctx_written[consumer]) begin
        return 0;
      end
      if (credit_unsure[consumer] || credit[consumer] <= inflight[consumer]) begin
        return 0;
      end
      for (int q = 0; q < queues; q++) begin
        if (mask[consumer][q] && fifo[q].size() != 0) begin
          if (fifo[q][0].accepted <= edge_number - 2) begin
            found = 1;
          end
        end
      end
      return found;
    endfunction

    function dqp_line line_at(int index);
      dqp_line item;
      while (lines.size() <= index) begin
        item = new();
        item.index = lines.size();
        lines.push_back(item);
      end
      return lines[index];
    endfunction

    function int find_consumer(logic [47:0] address);
      int found = -1;
      for (int c = 0; c < CONSUMERS; c++) begin
        if (ctx_written[c] && address >= base[c] && address < base[c] + (48'd64 << size[c])) begin
          if (found >= 0) begin
            fail($sformatf("bench: rings of consumers %0d and %0d overlap", found, c));
          end
          found = c;
        end
      end
      return found;
    endfunction

    // A line offered on the AW channel for the first time
    function void aw_offer(longint edge_number, int id, logic [47:0] address);
      dqp_line item;
      int consumer;
      int issued_limit;
      logic [47:0] expected;
      now = edge_number;
      item = line_at(aw_count);
      aw_count++;
      item.aw_seen = 1;
      item.aw_first = edge_number;
      item.slot = id;
      item.address = address;
      lines_total++;

      // slot in issue order, and free again only after retirement
      if (next_slot >= 0 && id != next_slot) begin
        fail($sformatf("line %0d has AXI ID %0d, expected slot %0d in issue order", item.index, id, next_slot));
      end
      next_slot = (id + 1) % SLOTS;
      if (item.index >= SLOTS) begin
        if (acked_prefix <= item.index - SLOTS || acked_prefix_edge[item.index - SLOTS] >= edge_number) begin
          fail($sformatf("line %0d reuses slot %0d before line %0d and all lines before it were acknowledged",
                         item.index, id, item.index - SLOTS));
        end
      end
      if (item.index + 1 - next_retire > SLOTS + HELD_LINES) begin
        fail($sformatf("line %0d offered with %0d lines not retired by a credit message", item.index,
                       item.index - next_retire));
      end

      // consumer from the ring address
      if (address[5:0] != 0) begin
        fail($sformatf("line %0d address %h not 64-byte aligned", item.index, address));
      end
      consumer = find_consumer(address);
      if (consumer < 0) begin
        fail($sformatf("line %0d address %h in no written consumer's ring", item.index, address));
        return;
      end
      item.consumer = consumer;
      item.era = era[consumer];
      item.position = (tail[consumer] + inflight[consumer]) & 16'hffff;
      item.oldest_open = (open_requests[consumer].size() != 0) ? open_requests[consumer][0].accepted : edge_number;
      expected = base[consumer] + (48'(item.position % (1 << size[consumer])) << 6);
      if (address != expected) begin
        fail($sformatf("line %0d of consumer %0d at %h, expected %h (tail %0d, lines in flight %0d, size %0d)",
                       item.index, consumer, address, expected, tail[consumer], inflight[consumer], size[consumer]));
      end

      // credit and requested lines
      if (!credit_unsure[consumer] && credit[consumer] <= inflight[consumer]) begin
        fail($sformatf("line %0d of consumer %0d issued without credit (credit %0d, lines in flight %0d)",
                       item.index, consumer, credit[consumer], inflight[consumer]));
      end
      inflight[consumer]++;
      issued_limit = wanted_sum[consumer] - unserved_sum[consumer];
      item.cindex = lines_of[consumer];
      lines_of[consumer]++;
      consumer_lines[consumer].push_back(item.index);
      if (lines_of[consumer] > issued_limit) begin
        fail($sformatf("line %0d of consumer %0d beyond the lines requested (%0d lines, %0d requested, %0d unserved)",
                       item.index, consumer, lines_of[consumer], wanted_sum[consumer], unserved_sum[consumer]));
      end

      // ring overrun: the slot still holds a line that the consumer has not read
      if (ring.exists(longint'(address >> 6)) && ring[longint'(address >> 6)] >= 0) begin
        fail($sformatf("ring overrun: line %0d of consumer %0d at %h overwrites unread line %0d",
                       item.index, consumer, address, ring[longint'(address >> 6)]));
      end
      ring[longint'(address >> 6)] = item.index;

      // first-line latency
      if (measure_consumer >= 0) begin
        if (measure_consumer == consumer) begin
          // AWVALID rose at the edge before the one where it is first sampled
          int latency = int'(edge_number - measure_edge) - 1;
          first_line_count++;
          if (latency > first_line_max) begin
            first_line_max = latency;
          end
          if (latency > 8) begin
            fail($sformatf("first line of consumer %0d on an idle block took %0d cycles, the bound is 8",
                           consumer, latency));
          end
        end
        measure_consumer = -1;
      end
      check_pairing(item);
      process_lines();
    endfunction

    function void aw_transfer(longint edge_number);
      if (aw_done_count >= aw_count) begin
        fail("bench: AW transfer without an offered line");
        return;
      end
      lines[aw_done_count].aw_done = edge_number;
      aw_done_count++;
    endfunction

    // AW and W of a line are offered together unless an older beat holds one channel
    function void check_pairing(dqp_line item);
      longint free_edge = -1;
      if (!item.aw_seen || !item.w_seen) begin
        return;
      end
      if (item.index > 0) begin
        dqp_line previous = lines[item.index - 1];
        free_edge = (previous.aw_done > previous.w_done) ? previous.aw_done : previous.w_done;
      end
      if (item.aw_first > free_edge && item.w_first > free_edge && item.aw_first != item.w_first) begin
        fail($sformatf("line %0d offered on AW at cycle %0d and on W at cycle %0d with both channels free",
                       item.index, item.aw_first, item.w_first));
      end
    endfunction

    function void w_offer(longint edge_number);
      dqp_line item;
      now = edge_number;
      item = line_at(w_offer_count);
      w_offer_count++;
      item.w_seen = 1;
      item.w_first = edge_number;
      check_pairing(item);
    endfunction

    function void w_transfer(longint edge_number, logic [511:0] data, logic [63:0] strobe);
      dqp_line item;
      now = edge_number;
      item = line_at(w_count);
      w_count++;
      if (!item.w_seen) begin
        fail("bench: W transfer without an offered beat");
      end
      item.w_done = edge_number;
      item.w_taken = 1;
      item.data = data;
      item.strobe = strobe;
      process_lines();
    endfunction

    function void process_lines();
      while (next_check < lines.size()) begin
        if (!lines[next_check].aw_seen || !lines[next_check].w_taken) begin
          break;
        end
        check_line(lines[next_check]);
        next_check++;
      end
    endfunction

    // Line content: packing, banks, masks, queue order and exactly-once delivery
    function void check_line(dqp_line item);
      int used;
      bit [7:0] banks;
      bit quiet;
      bit levels_steady;
      int overfull;
      int top_level;
      int consumer;
      dqp_event picked[4];
      int picked_queue[4];
      int picked_bank[4];
      int candidate_floor;
      int definite[$];
      int definite_bank[$];
      bit settled[int];
      item.checked = 1;
      consumer = item.consumer;
      if (consumer < 0) begin
        return;
      end

      // strobes whole per slot, slots packed from 0, unused slots zero
      used = 0;
      for (int k = 0; k < 4; k++) begin
        logic [15:0] slot_strobe = item.strobe[16 * k +: 16];
        if (slot_strobe != 16'h0000 && slot_strobe != 16'hffff) begin
          fail($sformatf("line %0d slot %0d has partial strobes %h", item.index, k, slot_strobe));
        end
        if (slot_strobe == 16'hffff) begin
          if (used != k) begin
            fail($sformatf("line %0d slot %0d in use after an empty slot", item.index, k));
          end
          used = k + 1;
        end else if (item.data[128 * k +: 128] != '0) begin
          fail($sformatf("line %0d empty slot %0d holds data %h", item.index, k, item.data[128 * k +: 128]));
        end
      end
      if (used == 0) begin
        fail($sformatf("line %0d of consumer %0d is empty", item.index, consumer));
      end
      item.events = (used == 0) ? 1 : used;
      events_total += used;

      // Quiet lines (no enqueue or level write since shortly before the
      // oldest open request of the consumer) also get the selection order
      // checked. An event taken for a full queue is written when the queue
      // has room, out of sight of the port, so a line is not quiet while one
      // may be waiting.
      levels_steady = level_written < item.oldest_open - 3;
      overfull = overfull_queues();
      quiet = (last_enqueue < item.oldest_open - 3) && levels_steady && overfull == 0 &&
              item.aw_first > overfull_edge + 8;
      top_level = -1;
      if (quiet) begin
        quiet_lines++;
        for (int q = 0; q < queues; q++) begin
          if (mask[consumer][q] && fifo[q].size() != 0 && level[q] > top_level) begin
            top_level = level[q];
          end
        end
      end

      // candidates on a quiet line: the queues that hold events, by level,
      // at most four; below the fourth's level none, at its level those that fit
      candidate_floor = -1;
      definite.delete();
      if (quiet) begin
        int by_level[8];
        int taken = 0;
        foreach (by_level[l]) begin
          by_level[l] = 0;
        end
        for (int q = 0; q < queues; q++) begin
          if (mask[consumer][q] && fifo[q].size() != 0) begin
            by_level[level[q]]++;
          end
        end
        for (int l = 7; l >= 0; l--) begin
          if (taken < 4 && by_level[l] != 0) begin
            candidate_floor = l;
            if (taken + by_level[l] <= 4) begin
              for (int q = 0; q < queues; q++) begin
                if (mask[consumer][q] && fifo[q].size() != 0 && level[q] == l) begin
                  definite.push_back(q);
                  definite_bank.push_back(fifo[q][0].bank);
                end
              end
            end
            taken += by_level[l];
          end
        end
      end

      // The candidates rest on the queue state that the lines up to
      // CANDIDATE_LAG lines before this one left, so a queue emptied since
      // can still hold a candidate's place. A queue must be a candidate only
      // where it was already among the best four on that state.
      settled.delete();
      if (quiet) begin
        int by_level[8];
        int taken = 0;
        bit held[128];
        foreach (by_level[l]) begin
          by_level[l] = 0;
        end
        for (int q = 0; q < queues; q++) begin
          held[q] = fifo[q].size() != 0 || emptied_line[q] >= next_check - CANDIDATE_LAG;
          if (mask[consumer][q] && held[q]) begin
            by_level[level[q]]++;
          end
        end
        for (int l = 7; l >= 0; l--) begin
          if (taken < 4 && by_level[l] != 0 && taken + by_level[l] <= 4) begin
            for (int q = 0; q < queues; q++) begin
              if (mask[consumer][q] && held[q] && level[q] == l) begin
                settled[q] = 1;
              end
            end
          end
          taken += by_level[l];
        end
      end

      // take each event from its queue head
      banks = '0;
      for (int k = 0; k < used; k++) begin
        logic [127:0] data = item.data[128 * k +: 128];
        longint serial = longint'(data[31:0]);
        dqp_event found;
        picked[k] = null;
        picked_queue[k] = -1 - k;
        picked_bank[k] = -1;
        if (!by_serial.exists(serial)) begin
          fail($sformatf("line %0d slot %0d holds data %h, no event waiting with that tag", item.index, k, data));
          continue;
        end
        found = by_serial[serial];
        picked[k] = found;
        picked_queue[k] = found.queue_number;
        picked_bank[k] = found.bank;
        item.serials[k] = serial;
        item.event_queues[k] = found.queue_number;
        if (found.data != data) begin
          fail($sformatf("line %0d slot %0d data %h, event accepted as %h", item.index, k, data, found.data));
        end
        if (fifo[found.queue_number][0] != found) begin
          fail($sformatf("line %0d slot %0d: event %0d of queue %0d delivered out of queue order (head is %0d)",
                         item.index, k, serial, found.queue_number, fifo[found.queue_number][0].serial));
          foreach (fifo[found.queue_number][j]) begin
            if (fifo[found.queue_number][j] == found) begin
              fifo[found.queue_number].delete(j);
              break;
            end
          end
        end else begin
          void'(fifo[found.queue_number].pop_front());
        end
        by_serial.delete(serial);
        if (fifo[found.queue_number].size() == 0) begin
          emptied_line[found.queue_number] = next_check;
        end
        if (!mask[consumer][found.queue_number]) begin
          fail($sformatf("line %0d: event of queue %0d to consumer %0d, whose mask does not hold it",
                         item.index, found.queue_number, consumer));
        end
        if (banks[found.bank]) begin
          fail($sformatf("line %0d holds two events of bank %0d", item.index, found.bank));
        end
        banks[found.bank] = 1;
        if (quiet && k == 0 && level[found.queue_number] != top_level) begin
          fail($sformatf("line %0d of consumer %0d starts with queue %0d at level %0d, highest waiting level %0d",
                         item.index, consumer, found.queue_number, level[found.queue_number], top_level));
        end
      end

      // candidate order: a queue's events adjacent, levels not rising
      for (int k = 1; k < used; k++) begin
        if (picked_queue[k] < 0 || picked_queue[k - 1] < 0 || picked_queue[k] == picked_queue[k - 1]) begin
          continue;
        end
        for (int j = 0; j < k - 1; j++) begin
          if (picked_queue[j] == picked_queue[k]) begin
            fail($sformatf("line %0d: events of queue %0d not in adjacent slots", item.index, picked_queue[k]));
          end
        end
        if (levels_steady && level[picked_queue[k - 1]] < level[picked_queue[k]]) begin
          fail($sformatf("line %0d: queue %0d (level %0d) placed after queue %0d (level %0d)", item.index,
                         picked_queue[k], level[picked_queue[k]], picked_queue[k - 1], level[picked_queue[k - 1]]));
        end
      end

      // on a quiet line every queue is a candidate, and a candidate that gave
      // nothing to a line with a free slot found its head bank taken
      if (quiet) begin
        for (int k = 0; k < used; k++) begin
          if (picked_queue[k] >= 0 && level[picked_queue[k]] < candidate_floor) begin
            fail($sformatf("line %0d: queue %0d at level %0d is below the four candidates (lowest level %0d)",
                           item.index, picked_queue[k], level[picked_queue[k]], candidate_floor));
          end
        end
        if (used < 4) begin
          foreach (definite[j]) begin
            bit present = 0;
            for (int k = 0; k < used; k++) begin
              if (picked_queue[k] == definite[j]) begin
                present = 1;
              end
            end
            if (!present && !banks[definite_bank[j]] && settled.exists(definite[j])) begin
              fail($sformatf("line %0d of consumer %0d: candidate queue %0d gave nothing though its head bank %0d is free",
                             item.index, consumer, definite[j], definite_bank[j]));
            end
          end
        end
      end

      // on a quiet line a queue stops only at a bank that the line already holds
      if (quiet && used < 4) begin
        for (int k = 0; k < used; k++) begin
          bit [7:0] held_banks;
          int queue_number;
          queue_number = picked_queue[k];
          if (queue_number < 0) begin
            continue;
          end
          if (k + 1 < used) begin
            if (picked_queue[k + 1] == queue_number) begin
              continue;
            end
          end
          held_banks = '0;
          for (int j = 0; j <= k; j++) begin
            if (picked_bank[j] >= 0) begin
              held_banks[picked_bank[j]] = 1;
            end
          end
          if (fifo[queue_number].size() != 0) begin
            int next_bank;
            next_bank = fifo[queue_number][0].bank;
            if (!held_banks[next_bank]) begin
              fail($sformatf("line %0d: queue %0d stopped before its next event, in free bank %0d, with slots left",
                             item.index, queue_number, next_bank));
            end
          end
        end
      end
    endfunction

    // B response at the port; injected marks one that the fabric sent for no line
    function void b_response(longint edge_number, int id, logic [1:0] resp, bit injected);
      dqp_line item;
      now = edge_number;
      if (injected) begin
        bid_drops++;
        return;
      end
      item = null;
      for (int k = next_retire; k < lines.size(); k++) begin
        if (lines[k].aw_seen && lines[k].slot == id && !lines[k].acked) begin
          item = lines[k];
          break;
        end
      end
      if (item == null) begin
        fail($sformatf("bench: B response with ID %0d for no outstanding line", id));
        return;
      end
      item.acked = 1;
      item.resp = resp;
      item.b_done = edge_number;
      while (acked_prefix < lines.size()) begin
        longint edge_value;
        if (!lines[acked_prefix].acked) begin
          break;
        end
        edge_value = lines[acked_prefix].b_done;
        if (acked_prefix > 0) begin
          if (acked_prefix_edge[acked_prefix - 1] > edge_value) begin
            edge_value = acked_prefix_edge[acked_prefix - 1];
          end
        end
        acked_prefix_edge.push_back(edge_value);
        acked_prefix++;
      end
    endfunction

    // Credit message taken at the credit port, first offered at first_edge
    function void credit_message(longint edge_number, longint first_edge, logic [63:0] data);
      int consumer = int'(data[4:0]);
      bit error_flag = data[5];
      int retired = int'(data[9:6]);
      int unserved = int'(data[15:10]);
      int new_tail = int'(data[31:16]);
      logic [15:0] counts = data[47:32];
      int bursts = int'(data[51:48]);
      now = edge_number;
      if (data[63:52] != 0) begin
        fail($sformatf("credit message %h has bits 63:52 set", data));
      end
      if (retired > 8) begin
        fail($sformatf("credit message %h retires %0d lines, at most 8", data, retired));
        return;
      end
      if (retired == 0) begin
        zero_line_message(consumer, error_flag, unserved, new_tail, counts, bursts, data);
      end else begin
        retiring_message(consumer, error_flag, retired, unserved, new_tail, counts, bursts, first_edge, data);
      end
    endfunction

    function void zero_line_message(int consumer, bit error_flag, int unserved, int new_tail, logic [15:0] counts,
                                    int bursts, logic [63:0] data);
      int low;
      int high;
      int found = -1;
      if (error_flag || counts != 0) begin
        fail($sformatf("credit message %h retires no line but has the error flag or event counts", data));
      end
      if (bursts != 1) begin
        fail($sformatf("credit message %h retires no line and completes %0d bursts, expected 1", data, bursts));
      end
      if (measure_consumer == consumer) begin
        measure_consumer = -1;
      end
      // Take the oldest request that can still end with no line. Zero-line
      // messages keep the order of their requests, and a request whose lines
      // have begun to retire issued some.
      foreach (open_requests[consumer][k]) begin
        if (open_requests[consumer][k].wanted == unserved &&
            open_requests[consumer][k].accepted > zero_line_accepted[consumer] &&
            !(k == 0 && retired_sum[consumer] > line_start[consumer])) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("credit message %h: no open request of consumer %0d for %0d lines that can still end with no line",
                       data, consumer, unserved));
        return;
      end

      // The tail may be taken when the burst ended or when the message
      // leaves, so it lies between the tail at the request and the latest one.
      low = open_requests[consumer][found].tail_then;
      high = tail[consumer] + acked_unmessaged(consumer);
      if (((new_tail - low) & 16'hffff) > ((high - low) & 16'hffff) && new_tail != old_tail[consumer]) begin
        fail($sformatf("credit message %h: tail %0d, expected %0d to %0d", data, new_tail, low & 16'hffff,
                       high & 16'hffff));
      end
      zero_line_accepted[consumer] = open_requests[consumer][found].accepted;
      open_requests[consumer].delete(found);
      unserved_sum[consumer] += unserved;
      completed_sum[consumer]++;
      zero_line_messages[consumer]++;
    endfunction

    function void retiring_message(int consumer, bit error_flag, int retired, int unserved, int new_tail,
                                   logic [15:0] counts, int bursts, longint first_edge, logic [63:0] data);
      bit expected_error = 0;
      logic [15:0] expected_counts = '0;
      int first_cindex;
      int last_cindex;
      dqp_line item;
      if (next_retire + retired > lines.size()) begin
        fail($sformatf("credit message %h retires more lines than were issued", data));
        return;
      end
      for (int k = 0; k < retired; k++) begin
        item = lines[next_retire + k];
        if (item.consumer != consumer) begin
          fail($sformatf("credit message %h for consumer %0d, but line %0d, next in issue order, is consumer %0d's",
                         data, consumer, item.index, item.consumer));
          return;
        end
        if (!item.acked || item.b_done >= first_edge) begin
          fail($sformatf("credit message %h retires line %0d before its B response", data, item.index));
        end
        if (!item.checked) begin
          fail($sformatf("credit message %h retires line %0d before its W beat", data, item.index));
        end
        if (item.resp != 2'b00) begin
          expected_error = 1;
        end
        expected_counts[2 * k +: 2] = 2'(item.events - 1);
      end
      item = lines[next_retire + retired - 1];
      if (new_tail != ((item.position + 1) & 16'hffff)) begin
        fail($sformatf("credit message %h: tail %0d, expected %0d", data, new_tail, (item.position + 1) & 16'hffff));
      end
      if (error_flag != expected_error) begin
        fail($sformatf("credit message %h: error flag %0d, expected %0d", data, error_flag, expected_error));
      end
      if (counts != expected_counts) begin
        fail($sformatf("credit message %h: event counts %h, expected %h", data, counts, expected_counts));
      end

      // the consumer reads each line at its old tail
      for (int k = 0; k < retired; k++) begin
        item = lines[next_retire + k];
        item.retired = 1;
        if (!ring.exists(longint'(item.address >> 6)) || ring[longint'(item.address >> 6)] != item.index) begin
          fail($sformatf("consumer %0d finds line %0d overwritten at %h", consumer, item.index, item.address));
        end else begin
          ring[longint'(item.address >> 6)] = -1;
        end
        if (item.resp != 2'b00) begin
          error_line_b[consumer].push_back(item.b_done);
          error_line_message[consumer].push_back(first_edge);
          error_seen[consumer] = 1;
        end
        if (item.era == era[consumer]) begin
          tail[consumer] = (item.position + 1) & 16'hffff;
          credit[consumer]--;
          inflight[consumer]--;
        end
      end
      first_cindex = lines[next_retire].cindex;
      last_cindex = lines[next_retire + retired - 1].cindex;
      next_retire += retired;
      retired_sum[consumer] += retired;
      retired_since_request[consumer] += retired;
      account_bursts(consumer, first_cindex, last_cindex, bursts, unserved, data);
    endfunction

    // Bursts that a retiring message completes: their lines run from the
    // first unattributed line of the consumer to a line inside this message.
    function void account_bursts(int consumer, int first_cindex, int last_cindex, int bursts, int unserved,
                                 logic [63:0] data);
      int wanted_total = 0;
      int taken;
      int last_of_bursts;
      int rest;
      if (line_start[consumer] > first_cindex) begin
        fail($sformatf("credit message %h: line accounting lost (internal)", data));
        return;
      end
      if (bursts > open_requests[consumer].size()) begin
        fail($sformatf("credit message %h completes %0d bursts, consumer %0d has %0d open", data, bursts, consumer,
                       open_requests[consumer].size()));
        return;
      end
      for (int k = 0; k < bursts; k++) begin
        wanted_total += open_requests[consumer][k].wanted;
      end
      if (bursts == 0) begin
        if (unserved != 0) begin
          fail($sformatf("credit message %h reports unserved lines but completes no burst", data));
        end
        if (open_requests[consumer].size() == 0) begin
          fail($sformatf("credit message %h completes no burst, and consumer %0d has none open", data, consumer));
        end else if (last_cindex - line_start[consumer] + 1 > open_requests[consumer][0].wanted) begin
          fail($sformatf("credit message %h completes no burst, but its lines exceed the open burst", data));
        end
        return;
      end
      taken = wanted_total - unserved;
      last_of_bursts = line_start[consumer] + taken - 1;
      if (taken < bursts || last_of_bursts < first_cindex || last_of_bursts > last_cindex) begin
        fail($sformatf("credit message %h: %0d bursts wanting %0d lines with %0d unserved do not end in lines %0d to %0d (first open line %0d)",
                       data, bursts, wanted_total, unserved, first_cindex, last_cindex, line_start[consumer]));
        return;
      end

      // a single burst's lines are issued back to back
      if (bursts == 1) begin
        for (int j = line_start[consumer]; j < last_of_bursts; j++) begin
          if (consumer_lines[consumer][j + 1] != consumer_lines[consumer][j] + 1) begin
            fail($sformatf("credit message %h: burst lines %0d and %0d not issued back to back", data,
                           consumer_lines[consumer][j], consumer_lines[consumer][j + 1]));
            break;
          end
        end
      end
      for (int k = 0; k < bursts; k++) begin
        void'(open_requests[consumer].pop_front());
      end
      line_start[consumer] = last_of_bursts + 1;
      unserved_sum[consumer] += unserved;
      completed_sum[consumer] += bursts;
      rest = last_cindex - last_of_bursts;
      if (rest > 0) begin
        if (open_requests[consumer].size() == 0) begin
          fail($sformatf("credit message %h: %0d lines beyond the completed bursts belong to no open burst", data,
                         rest));
        end else if (rest > open_requests[consumer][0].wanted) begin
          fail($sformatf("credit message %h: %0d lines beyond the completed bursts exceed the open burst", data,
                         rest));
        end
      end
    endfunction

    // Everything accepted has completed: every burst accounted for
    function void checkpoint(string name);
      for (int c = 0; c < CONSUMERS; c++) begin
        if (open_requests[c].size() != 0) begin
          fail($sformatf("%s: consumer %0d has %0d requests never completed", name, c, open_requests[c].size()));
        end
        if (line_start[c] != lines_of[c]) begin
          fail($sformatf("%s: consumer %0d has %0d lines in no completed burst", name, c, lines_of[c] - line_start[c]));
        end
        if (retired_sum[c] + unserved_sum[c] != wanted_sum[c]) begin
          fail($sformatf("%s: consumer %0d retired %0d and left %0d unserved of %0d requested", name, c,
                         retired_sum[c], unserved_sum[c], wanted_sum[c]));
        end
        if (completed_sum[c] != requests_sum[c]) begin
          fail($sformatf("%s: consumer %0d completed %0d of %0d bursts", name, c, completed_sum[c], requests_sum[c]));
        end
      end
      if (next_retire != aw_count || w_count != aw_count || next_check != aw_count) begin
        fail($sformatf("%s: %0d lines offered, %0d written, %0d retired", name, aw_count, w_count, next_retire));
      end
    endfunction

    // ERROR bit of a consumer for a read whose address was taken at read_edge
    // and whose data returned at data_edge: must be set, may be set. A line
    // retires after its B response and before its message.
    function void error_bit_bounds(int consumer, longint read_edge, longint data_edge, output bit must, output bit may);
      must = 0;
      may = 0;
      foreach (error_line_message[consumer][k]) begin
        if (error_line_b[consumer][k] >= clear_responded[consumer] && error_line_message[consumer][k] < read_edge) begin
          must = 1;
        end
        if (error_line_message[consumer][k] >= clear_accepted[consumer] && error_line_b[consumer][k] < data_edge) begin
          may = 1;
        end
      end
    endfunction

    // A write of ERROR that clears these bits, accepted and answered at these edges
    function void error_cleared(logic [31:0] bits, longint accepted, longint responded);
      for (int c = 0; c < CONSUMERS; c++) begin
        if (bits[c]) begin
          clear_accepted[c] = accepted;
          clear_responded[c] = responded;
        end
      end
    endfunction

    // Dropped events accepted in [low, high]
    function int drops_between(longint low, longint high);
      int count = 0;
      foreach (drop_edges[k]) begin
        if (drop_edges[k] >= low && drop_edges[k] <= high) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage
