--- a/tb/dqp_ref_model.sv
+++ b/tb/dqp_ref_model.sv
@@ -195,13 +195,7 @@
       drop_edges.delete();
       bid_drops = 0;
       for (int c = 0; c < CONSUMERS; c++) begin
-        ctx_written[c] = 0;
-        tail[c] = 0;
-        credit[c] = 0;
-        inflight[c] = 0;
-        era[c]++;
-        old_tail[c] = 0;
-        credit_unsure[c] = 0;
+        clear_working(c);
         open_requests[c].delete();
         wanted_sum[c] = 0;
         requests_sum[c] = 0;
@@ -212,7 +206,6 @@
         line_start[c] = 0;
         lines_of[c] = 0;
         consumer_lines[c].delete();
-        retired_since_request[c] = 0;
         error_line_b[c].delete();
         error_line_message[c].delete();
         error_seen[c] = 0;
@@ -233,11 +226,24 @@
       measure_consumer = -1;
     endfunction
 
-    // Memory test: the queues are emptied and every context must be written again
+    // Working registers as a core reset or the memory test leaves them, with
+    // the context to be written again
+    function void clear_working(int consumer);
+      ctx_written[consumer] = 0;
+      tail[consumer] = 0;
+      credit[consumer] = 0;
+      inflight[consumer] = 0;
+      era[consumer]++;
+      old_tail[consumer] = 0;
+      credit_unsure[consumer] = 0;
+      retired_since_request[consumer] = 0;
+    endfunction
+
+    // Memory test: the queues are emptied and the working registers cleared
     function void memory_test();
       clear_queues();
       for (int c = 0; c < CONSUMERS; c++) begin
-        ctx_written[c] = 0;
+        clear_working(c);
       end
       next_slot = -1;
     endfunction
--- a/tb/herbarium_dqp_tb.sv
+++ b/tb/herbarium_dqp_tb.sv
@@ -1032,6 +1032,11 @@
 
   // Memory test
 
+  // Requests and events offered as soon as the start write is answered, by
+  // when the test has started, so that they wait at the ports through it
+  logic [31:0] bist_held_requests[$];
+  int          bist_held_events[$];
+
   // Start the test, poll STATUS until done, return the cycles or -1. The test
   // runs for certain from the first read that shows it running to the last
   // such read, and the enqueue and request ports must be closed in between.
@@ -1046,6 +1051,12 @@
     reg_write(REG_BIST_CTRL, 32'h1);
     start = lite_accepted;
     model.memory_test();
+    while (bist_held_requests.size() != 0) begin
+      req_list.push_back(bist_held_requests.pop_front());
+    end
+    while (bist_held_events.size() != 0) begin
+      push_event(bist_held_events.pop_front());
+    end
     forever begin
       reg_read(REG_STATUS, data);
       if (data[1] && !data[2]) begin
@@ -1411,13 +1422,59 @@
     wait_cycles(20);
     reg_expect(REG_STATUS, 32'h1, 32'hf);
 
-    // the memory test
-    note("memory test");
+    // lines of consumer 3 from a credit of 20
+    note("consumer 3 with credit 20 and lines retired");
+    write_context(3, ring_base(3, 5), 6, 0, 20, model.mask[3]);
+    push_events(3, 4);
+    push_events(10, 2);
+    wait_cycles(12);
+    push_request(3, 4, 0);
+    wait_quiet("consumer 3 before the memory test");
+    if (model.tail[3] == 0) begin
+      fail("bench: consumer 3 retired no line before the memory test");
+    end
+    note($sformatf("consumer 3 at tail %0d credit %0d", model.tail[3], model.credit[3]));
+
+    // The request and the events wait through the test. The checkerboard
+    // that the test leaves in the context memories keeps queue 10 in
+    // consumer 3's mask, so a burst on a credit that survived the test
+    // would write a line.
+    note("memory test with a request of consumer 3 waiting");
+    first = model.aw_count;
+    bist_held_requests.push_back(request_word(3, 2, 0));
+    bist_held_events = '{10, 10, 3, 35};
     run_memory_test(cycles);
+    expect_tail_credit("right after the memory test", 3);
+    wait_offers_taken(200);
+    wait_cycles(40);
+    if (model.aw_count != first) begin
+      fail($sformatf("%0d lines issued after the memory test before any context write, the first at %h",
+                     model.aw_count - first, model.lines[first].address));
+    end
+    for (int c = 0; c < CONSUMERS; c++) begin
+      if (c != 3) begin
+        expect_tail_credit("right after the memory test", c);
+      end
+    end
     expect_bist_result('0);
+    wait_quiet("request through the memory test");
     for (int q = 0; q < queues; q++) begin
-      reg_expect(REG_QCOUNT + 12'(4 * q), 32'h0, 32'h7f);
+      reg_expect(REG_QCOUNT + 12'(4 * q), 32'(model.queue_count(q)), 32'h7f);
+    end
+    expect_tail_credit("after the memory test", 3);
+
+    // the same consumer with its context written again
+    note("consumer 3 written again after the memory test");
+    write_context(3, ring_base(3, 5), 6, 9, 0, model.mask[3]);
+    push_events(35, 3);
+    wait_cycles(12);
+    push_request(3, 3, 5);
+    wait_quiet("consumer 3 after the memory test");
+    if (lines_since(3, first) == 0) begin
+      fail("consumer 3 got no line after its context was written again");
     end
+    expect_tail_credit("consumer 3 after the memory test", 3);
+    note($sformatf("consumer 3 at tail %0d credit %0d", model.tail[3], model.credit[3]));
 
     // contexts again, then traffic
     note("traffic after the memory test");
@@ -1452,6 +1509,28 @@
     spread_contexts(2, 64);
     mixed_traffic(400, 600, 1);
     wait_quiet("traffic after the second memory test");
+
+    // Cut the test in its checkerboard half, where every context row holds
+    // a word other than zero, so that a read without the write-back shows.
+    note("core reset during the memory test");
+    reg_write(REG_BIST_CTRL, 32'h1);
+    model.memory_test();
+    wait_cycles(3500);
+    reg_expect(REG_STATUS, 32'h2, 32'h6);
+    assert_core_reset();
+    wait_cycles(10);
+    release_core_reset();
+    wait_cycles(20);
+    reg_expect(REG_STATUS, 32'h1, 32'hf);
+    reg_expect(REG_BIST_DONE, 32'h0, 32'(ALL_MACROS));
+    reg_expect(REG_BIST_FAIL, 32'h0, 32'(ALL_MACROS));
+    for (int c = 0; c < CONSUMERS; c++) begin
+      expect_tail_credit("core reset during the memory test", c);
+    end
+    set_levels(1);
+    spread_contexts(3, 64);
+    mixed_traffic(400, 600, 1, 2);
+    wait_quiet("traffic after the cut memory test");
     check_registers("bist");
   endtask
 
