// Reset synchronizer pulses

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_async_n;
  logic rst_sync_n;
  int   failures = 0;
  logic [1:0] forced;

  dqp_reset_sync u_sync (
    .clk         (clk),
    .rst_in_n    (rst_in_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  always #0.5 clk = ~clk;

  // Apply a disturbance between two edges, then record the state at each of
  // the next edges from the values held just before the edge.
  task automatic check(string name, int kind);
    int open_at[$];
    int reset_at[$];
    @(posedge clk);
    #0.4;
    case (kind)
      0: begin
        rst_in_n = 1'b0;
        #0.002;
        rst_in_n = 1'b1;
      end
      1: begin
        forced = {u_sync.async_stages[1], 1'b0};
        force u_sync.async_stages = forced;
        #0.002;
        release u_sync.async_stages;
      end
      2: begin
        forced = {1'b0, u_sync.async_stages[0]};
        force u_sync.async_stages = forced;
        #0.002;
        release u_sync.async_stages;
      end
      default: begin
        rst_in_n = 1'b0;
        repeat (5) @(posedge clk);
        #0.4;
        rst_in_n = 1'b1;
      end
    endcase

    // sample just before each of the next eight edges
    for (int k = 1; k <= 8; k++) begin
      @(negedge clk);
      #0.49;
      if (rst_async_n !== 1'b0) begin
        open_at.push_back(k);
      end
      if (rst_sync_n !== 1'b1) begin
        reset_at.push_back(k);
      end
      @(posedge clk);
    end

    // the domain is reset, and no handshake is open at or before its last reset edge
    if (reset_at.size() == 0) begin
      $display("RESET FAIL %s: the registers were never reset", name);
      failures++;
    end else if (open_at.size() != 0 && open_at[0] <= reset_at[reset_at.size() - 1]) begin
      $display("RESET FAIL %s: handshakes open at edge %0d, registers reset up to edge %0d", name, open_at[0],
               reset_at[reset_at.size() - 1]);
      failures++;
    end else if (open_at.size() == 0) begin
      $display("RESET FAIL %s: handshakes still closed eight edges later", name);
      failures++;
    end else begin
      $display("RESET %s: registers reset at edges %0d to %0d, handshakes open from edge %0d", name, reset_at[0],
               reset_at[reset_at.size() - 1], open_at[0]);
    end
    repeat (4) @(posedge clk);
  endtask

  // A clear of the first flip-flop alone runs only with +strict, since that
  // flip-flop may feed nothing but the second one and so cannot close the
  // handshakes before the next edge.
  initial begin
    int cases = 3;
    rst_in_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.4;
    rst_in_n = 1'b1;
    repeat (8) @(posedge clk);
    check("2 ps pulse between edges", 0);
    if ($test$plusargs("strict")) begin
      check("first flip-flop of the first chain cleared alone", 1);
      cases++;
    end
    check("second flip-flop of the first chain cleared alone", 2);
    check("reset held for five edges", 3);
    if (failures == 0) begin
      $display("RESET PASS: %0d cases", cases);
    end else begin
      $display("RESET FAIL: %0d of %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
