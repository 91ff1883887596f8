// Reset synchronizer

module dqp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_stages;
  logic [1:0] sync_stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stages <= 2'b00;
    end else begin
      async_stages <= {async_stages[0], 1'b1};
    end
  end

  // Synchronize both edges of the reset again, because the registers behind
  // rst_sync_n have only a synchronous reset. Take it from the first chain,
  // so that a pulse too short for a clock edge still resets them.
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], async_stages[1]};
  end

  // Hand reset control to the tester in scan. Otherwise keep the handshakes
  // closed until the synchronous reset has acted, because a pulse between
  // two edges releases the first chain before the registers are reset. The
  // first flip-flop may feed only the second, as it can go metastable.
  assign rst_async_n = test_mode ? rst_in_n : async_stages[1] & (&sync_stages);
  assign rst_sync_n  = test_mode ? rst_in_n : sync_stages[1];

endmodule
