--- a/tb/dqp_ref_model.sv
+++ b/tb/dqp_ref_model.sv
@@ -239,11 +239,17 @@
       retired_since_request[consumer] = 0;
     endfunction
 
-    // Memory test: the queues are emptied and the working registers cleared
+    // Memory test: the queues are emptied, the working registers cleared and
+    // the static fields left at 0 by the test's last write. A test cut by a
+    // core reset leaves a pattern of its own there instead, which no check
+    // reads before the context is written again.
     function void memory_test();
       clear_queues();
       for (int c = 0; c < CONSUMERS; c++) begin
         clear_working(c);
+        base[c] = '0;
+        size[c] = 0;
+        mask[c] = '0;
       end
       next_slot = -1;
     endfunction
--- a/tb/herbarium_dqp_tb.sv
+++ b/tb/herbarium_dqp_tb.sv
@@ -647,6 +647,10 @@
   int           aw_transfers;
   int           w_transfers;
 
+  // credit messages kept for checks of single messages
+  bit           crd_record;
+  logic [63:0]  crd_recorded[$];
+
   always @(posedge clk) begin
     model.now = cycle;
     if (!rst_n) begin
@@ -710,6 +714,9 @@
         end
         if (crd_ready) begin
           model.credit_message(cycle, crd_first, crd_data);
+          if (crd_record) begin
+            crd_recorded.push_back(crd_data);
+          end
         end
       end
       crd_wait = crd_valid && !crd_ready;
@@ -817,8 +824,14 @@
   } context_t;
 
   task automatic read_context(int consumer, output context_t value);
-    logic [31:0] data;
     reg_write(REG_CTX_CMD, 32'(consumer) | 32'h200);
+    read_staged(value);
+  endtask
+
+  // Staging registers as the last context command left them, with the edges
+  // of that command
+  task automatic read_staged(output context_t value);
+    logic [31:0] data;
     value.accepted = lite_accepted;
     value.responded = lite_responded;
     reg_read(REG_CTX_BASE_LO, data);
@@ -843,6 +856,10 @@
   task automatic expect_context(int consumer, int tail, int credit);
     context_t value;
     read_context(consumer, value);
+    compare_context(consumer, value, tail, credit);
+  endtask
+
+  function automatic void compare_context(int consumer, context_t value, int tail, int credit);
     if (value.base !== model.base[consumer] || value.size != model.size[consumer] ||
         value.mask !== model.mask[consumer]) begin
       fail($sformatf("context read of consumer %0d: base %h size %0d mask %h, expected base %h size %0d mask %h",
@@ -853,7 +870,62 @@
       fail($sformatf("context read of consumer %0d: tail %0d credit %0d, expected tail %0d credit %0d", consumer,
                      value.tail, value.credit, tail, credit));
     end
-  endtask
+  endfunction
+
+  // Recorded messages of one consumer: each from a burst that issued no
+  // line, one for each of the requests by the lines they asked for
+  function automatic void expect_unserved_messages(string name, int consumer, int wanted[$], int tail);
+    int waiting[$] = wanted;
+    foreach (crd_recorded[k]) begin
+      logic [63:0] message = crd_recorded[k];
+      int found = -1;
+      if (int'(message[4:0]) != consumer) begin
+        continue;
+      end
+      if (message[9:6] != 0 || message[5] || message[47:32] != 0 || message[51:48] != 1 ||
+          message[31:16] != 16'(tail)) begin
+        fail($sformatf("%s: credit message %h of consumer %0d retires %0d lines and completes %0d bursts at tail %0d, expected no line, 1 burst, tail %0d",
+                       name, message, consumer, message[9:6], message[51:48], message[31:16], tail));
+      end
+      foreach (waiting[j]) begin
+        if (found < 0 && waiting[j] == int'(message[15:10])) begin
+          found = j;
+        end
+      end
+      if (found < 0) begin
+        fail($sformatf("%s: credit message %h of consumer %0d leaves %0d lines not served, which no waiting request asked for",
+                       name, message, consumer, message[15:10]));
+      end else begin
+        waiting.delete(found);
+      end
+    end
+    foreach (waiting[j]) begin
+      fail($sformatf("%s: no credit message of consumer %0d for its request of %0d lines", name, consumer,
+                     waiting[j]));
+    end
+  endfunction
+
+  // Totals of the recorded messages of one consumer, and the tail of its last
+  function automatic void expect_message_totals(string name, int consumer, int retired, int unserved, int bursts,
+                                                int tail);
+    int retired_total = 0;
+    int unserved_total = 0;
+    int bursts_total = 0;
+    int last_tail = -1;
+    foreach (crd_recorded[k]) begin
+      if (int'(crd_recorded[k][4:0]) == consumer) begin
+        retired_total += int'(crd_recorded[k][9:6]);
+        unserved_total += int'(crd_recorded[k][15:10]);
+        bursts_total += int'(crd_recorded[k][51:48]);
+        last_tail = int'(crd_recorded[k][31:16]);
+      end
+    end
+    if (retired_total != retired || unserved_total != unserved || bursts_total != bursts || last_tail != tail) begin
+      fail($sformatf("%s: credit messages of consumer %0d retire %0d lines, leave %0d not served and complete %0d bursts, last tail %0d; expected %0d, %0d, %0d, tail %0d",
+                     name, consumer, retired_total, unserved_total, bursts_total, last_tail, retired, unserved, bursts,
+                     tail));
+    end
+  endfunction
 
   function automatic logic [MAX_QUEUES-1:0] queue_bits(int q0, int q1 = -1, int q2 = -1, int q3 = -1, int q4 = -1);
     logic [MAX_QUEUES-1:0] mask = '0;
@@ -1388,7 +1460,10 @@
   task automatic test_bist();
     int cycles;
     int first;
+    int position;
     logic [31:0] data;
+    logic [MAX_QUEUES-1:0] consumer_mask;
+    context_t value;
     set_levels(1);
     fabric_defaults();
     spread_contexts(0, 64);
@@ -1424,7 +1499,8 @@
 
     // lines of consumer 3 from a credit of 20
     note("consumer 3 with credit 20 and lines retired");
-    write_context(3, ring_base(3, 5), 6, 0, 20, model.mask[3]);
+    consumer_mask = model.mask[3];
+    write_context(3, ring_base(3, 5), 6, 0, 20, consumer_mask);
     push_events(3, 4);
     push_events(10, 2);
     wait_cycles(12);
@@ -1435,25 +1511,38 @@
     end
     note($sformatf("consumer 3 at tail %0d credit %0d", model.tail[3], model.credit[3]));
 
-    // The request and the events wait through the test. The checkerboard
-    // that the test leaves in the context memories keeps queue 10 in
-    // consumer 3's mask, so a burst on a credit that survived the test
-    // would write a line.
-    note("memory test with a request of consumer 3 waiting");
+    // The requests and the events wait through the test, whose last write
+    // leaves every context word at 0. The second request returns six
+    // credits, added as it is taken, so that only the empty mask keeps
+    // either burst from writing a line once the events of queue 10 arrive.
+    note("memory test with two requests of consumer 3 waiting, the second returning 6 credits");
     first = model.aw_count;
-    bist_held_requests.push_back(request_word(3, 2, 0));
+    crd_recorded.delete();
+    crd_record = 1;
+    bist_held_requests = '{request_word(3, 2, 0), request_word(3, 4, 6)};
     bist_held_events = '{10, 10, 3, 35};
     run_memory_test(cycles);
-    expect_tail_credit("right after the memory test", 3);
     wait_offers_taken(200);
+
+    // check the cleared context, with the returned credits
+    note("context of consumer 3 right after the memory test");
+    expect_context(3, 0, 6);
     wait_cycles(40);
+    crd_record = 0;
+
+    // check that both bursts ended at once
     if (model.aw_count != first) begin
       fail($sformatf("%0d lines issued after the memory test before any context write, the first at %h",
                      model.aw_count - first, model.lines[first].address));
     end
+    expect_unserved_messages("requests through the memory test", 3, '{2, 4}, 0);
+    expect_message_totals("requests through the memory test", 3, 0, 6, 2, 0);
+
+    // check every other context cleared
+    note("contexts of the other consumers after the memory test");
     for (int c = 0; c < CONSUMERS; c++) begin
       if (c != 3) begin
-        expect_tail_credit("right after the memory test", c);
+        expect_context(c, 0, 0);
       end
     end
     expect_bist_result('0);
@@ -1463,17 +1552,42 @@
     end
     expect_tail_credit("after the memory test", 3);
 
-    // the same consumer with its context written again
+    // The heads of consumer 3's three queues all sit in bank 0, so their
+    // seven events take three lines, one queue each.
     note("consumer 3 written again after the memory test");
-    write_context(3, ring_base(3, 5), 6, 9, 0, model.mask[3]);
+    write_context(3, ring_base(3, 5), 6, 9, 0, consumer_mask);
     push_events(35, 3);
     wait_cycles(12);
+    crd_recorded.delete();
+    crd_record = 1;
     push_request(3, 3, 5);
     wait_quiet("consumer 3 after the memory test");
+    crd_record = 0;
     if (lines_since(3, first) == 0) begin
       fail("consumer 3 got no line after its context was written again");
+    end else if (lines_since(3, first) != 3) begin
+      fail($sformatf("consumer 3 got %0d lines after its context was written again, expected 3", lines_since(3, first)));
     end
     expect_tail_credit("consumer 3 after the memory test", 3);
+
+    // check the lines in the written ring, the queues drained and the messages
+    position = 9;
+    for (int k = first; k < model.lines.size(); k++) begin
+      if (model.lines[k].consumer == 3) begin
+        if (model.lines[k].address != ring_base(3, 5) + 48'(64 * position)) begin
+          fail($sformatf("line %0d of consumer 3 at %h after its context was written again, expected %h", k,
+                         model.lines[k].address, ring_base(3, 5) + 48'(64 * position)));
+        end
+        position++;
+      end
+    end
+    for (int q = 0; q < queues; q++) begin
+      if (consumer_mask[q]) begin
+        reg_expect(REG_QCOUNT + 12'(4 * q), 32'h0, 32'h7f);
+      end
+    end
+    expect_message_totals("consumer 3 after the memory test", 3, 3, 0, 1, 12);
+    expect_context(3, 12, 2);
     note($sformatf("consumer 3 at tail %0d credit %0d", model.tail[3], model.credit[3]));
 
     // contexts again, then traffic
@@ -1502,6 +1616,10 @@
     if (!data[2] || data[1]) begin
       fail($sformatf("context read returned before the memory test ended (STATUS %h)", data));
     end
+
+    // check the context that the held read loaded, with no request since
+    read_staged(value);
+    compare_context(5, value, 0, 0);
     expect_bist_result('0);
     for (int q = 0; q < queues; q++) begin
       reg_expect(REG_QCOUNT + 12'(4 * q), 32'h0, 32'h7f);
@@ -1510,12 +1628,13 @@
     mixed_traffic(400, 600, 1);
     wait_quiet("traffic after the second memory test");
 
-    // Cut the test in its checkerboard half, where every context row holds
-    // a word other than zero, so that a read without the write-back shows.
+    // Cut the test in its first pass, which runs the checkerboard: every
+    // context row then holds a word other than zero, so that a read without
+    // the write-back shows.
     note("core reset during the memory test");
     reg_write(REG_BIST_CTRL, 32'h1);
     model.memory_test();
-    wait_cycles(3500);
+    wait_cycles(1500);
     reg_expect(REG_STATUS, 32'h2, 32'h6);
     assert_core_reset();
     wait_cycles(10);
