// Gather crossbar and line queue

module dqp_gather #(
  localparam int ENTRIES = 3,
  localparam int RECORD  = 56
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // line chosen by stage B, one edge after the choice
  input  logic                 line_valid,
  input  logic [3:0][3:0]      line_taken,
  input  logic [3:0][2:0]      line_bank,
  input  logic [1:0]           line_events,

  // line record from the burst engine, one edge after the choice
  input  logic                 line_token,
  input  logic                 line_last,
  input  logic [4:0]           line_unserved,
  input  logic [4:0]           line_consumer,
  input  logic [14:0]          line_index,
  input  logic [35:0]          line_base,
  input  logic [3:0]           line_size,

  // bank read data, in the cycle after the read edge
  input  logic [7:0][127:0]    bank_data,

  // line on the crossbar outputs
  output logic                 cross_valid,
  output logic [511:0]         cross_data,
  output logic [RECORD-1:0]    cross_record,

  // oldest queued line
  output logic                 head_valid,
  output logic [511:0]         head_data,
  output logic [RECORD-1:0]    head_record,

  input  logic                 take_cross,
  input  logic                 take_head,

  // lines held after the next edge, for the selector's stop
  output logic [1:0]           queued_next
);

  // Slot s holds the event whose place in the line, counted over the
  // candidates in order, is s. Its bank is formed one-hot at once.
  logic [3:0][7:0] slot_select;
  logic [3:0][2:0] placed_before;

  always_comb begin
    logic [2:0] sum;
    sum = 3'd0;
    for (int j = 0; j < 4; j++) begin
      placed_before[j] = sum;
      sum = sum + 3'(line_taken[j][0]) + 3'(line_taken[j][1]) + 3'(line_taken[j][2]) + 3'(line_taken[j][3]);
    end
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        slot_select[s][b] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          for (int m = 0; m < 4; m++) begin
            slot_select[s][b] = slot_select[s][b] | (line_taken[j][m] & (placed_before[j] + 3'(m) == 3'(s))
                                & (line_bank[j] + 3'(m) == 3'(b)));
          end
        end
      end
    end
  end

  // byte address of the line from the ring base, size and issue position
  logic [41:0] line_address;

  always_comb begin
    logic [14:0] position;
    for (int b = 0; b < 15; b++) begin
      position[b] = line_index[b] & (4'(b) < line_size);
    end
    line_address = {line_base, 6'b000000} + 42'(position);
  end

  // Line record: token, last, unserved, events, consumer, address. A token
  // carries no data; it ends a burst whose last step issued no line.
  logic              read_valid;
  logic [3:0][7:0]   read_select;
  logic [RECORD-1:0] read_record;
  logic              read_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= line_valid | line_token;
    end
  end

  dqp_clock_gate u_read_gate (
    .clk     (clk),
    .en      (line_valid | line_token),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        read_select[s][b] <= line_valid & slot_select[s][b];
      end
    end
    read_record <= {line_token, line_last, line_unserved, line_events, line_consumer, line_address};
  end

  // crossbar
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cross_data[128*s +: 128] = '0;
      for (int b = 0; b < 8; b++) begin
        cross_data[128*s +: 128] = cross_data[128*s +: 128] | ({128{read_select[s][b]}} & bank_data[b]);
      end
    end
  end

  assign cross_valid  = read_valid;
  assign cross_record = read_record;

  // line queue, oldest in entry 0
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0][511:0]         entry_data;
  logic [ENTRIES-1:0][RECORD-1:0]    entry_record;
  logic [1:0]                        queued;
  logic                              push;
  logic [1:0]                        kept;
  logic [ENTRIES-1:0]                from_behind;
  logic [ENTRIES-1:0]                from_cross;

  assign push = cross_valid & ~take_cross;

  always_comb begin
    kept = queued - 2'(take_head);
    for (int e = 0; e < ENTRIES; e++) begin
      from_behind[e] = take_head & ((e + 1 < ENTRIES) ? entry_valid[(e + 1) % ENTRIES] : 1'b0);
      from_cross[e]  = push & (kept == 2'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= (2'(e) < kept) | from_cross[e];
      end
    end
  end

  assign queued_next = kept + 2'(push);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_gclk;

    dqp_clock_gate u_gate (
      .clk     (clk),
      .en      (from_behind[e] | from_cross[e]),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (from_behind[e]) begin
        entry_data[e]   <= entry_data[(e + 1) % ENTRIES];
        entry_record[e] <= entry_record[(e + 1) % ENTRIES];
      end else begin
        entry_data[e]   <= cross_data;
        entry_record[e] <= cross_record;
      end
    end
  end

  assign head_valid  = entry_valid[0];
  assign head_data   = entry_data[0];
  assign head_record = entry_record[0];

  always_comb begin
    queued = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      queued = queued + 2'(entry_valid[e]);
    end
  end

endmodule
