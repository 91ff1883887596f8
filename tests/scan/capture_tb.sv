// Scan capture testbench for the macro bypass

module herbarium_dqp_capture_tb;

  `include "herbarium_dqp_dut.svh"

  `include "capture_faults.svh"

  // Share of ones at the cells' QN, in sixteenths, by pattern. High shares
  // leave most registers low, as the context macros need, because their
  // bypass reaches a scan cell mainly through the memory-test comparator.
  // The comparator sees one pin only while the other pins and the expected
  // data are low.
  localparam int WEIGHTS [8] = '{8, 14, 2, 15, 12, 1, 14, 4};

  int unsigned           patterns;
  int unsigned           seed;
  int unsigned           used;
  logic [SCAN_CELLS-1:0] base_next;
  logic [SCAN_CELLS-1:0] fault_next;
  logic [SCAN_CELLS-1:0] good;
  logic [SCAN_CELLS-1:0] faulty;
  logic                  good_ready;
  logic                  loaded;
  int                    stuck_low [2][FAULTS];
  int                    stuck_high [2][FAULTS];
  int                    unknown [FAULTS];
  int                    changed_cells [FAULTS];
  string                 first_cell [FAULTS];
  int                    screened;
  int                    screen_hits;
  int                    edges;
  int                    unknown_bits;
  int                    disagreements;
  int                    missing;
  int                    random_missing;

  // Drive random values on the functional inputs and into load_state, and
  // arm the comparators on request. The clocks, resets and test controls
  // stay as the capture needs them.
  task automatic random_inputs(int weight, logic arm);
    enq_valid    = $urandom;
    enq_queue    = $urandom;
    enq_data     = {$urandom, $urandom, $urandom, $urandom};
    req_valid    = $urandom;
    req_data     = $urandom;
    axi_awready  = $urandom;
    axi_wready   = $urandom;
    axi_bvalid   = $urandom;
    axi_bid      = $urandom;
    axi_bresp    = $urandom;
    crd_ready    = $urandom;
    lite_awvalid = $urandom;
    lite_awaddr  = $urandom;
    lite_wvalid  = $urandom;
    lite_wdata   = $urandom;
    lite_wstrb   = $urandom;
    lite_bready  = $urandom;
    lite_arvalid = $urandom;
    lite_araddr  = $urandom;
    lite_rready  = $urandom;
    scan_in      = $urandom;
    for (int flop = 0; flop < FLOPS; flop++) begin
      load_state[flop] = ($urandom % 16) < weight;
    end
    if (arm) begin
      for (int register = 0; register < ARMED; register++) begin
        load_state[armed_flop[register]] = armed_value[register];
      end
    end
  endtask

  // Load load_state into every flip-flop with one clock edge. Shift is
  // checked by the shift testbench, so the state is placed at each cell's
  // storage input rather than shifted in.
  task automatic load();
    force_state();
    #1ns;
    clk = 1'b1;
    lite_clk = 1'b1;
    #1ns;
    release_state();
    #1ns;
    clk = 1'b0;
    lite_clk = 1'b0;
    #1ns;
    edges++;
    loaded = 1'b1;
  endtask

  // One capture edge with scan_en low, then both clocks low again
  task automatic capture(output logic [SCAN_CELLS-1:0] state);
    #1ns;
    clk = 1'b1;
    lite_clk = 1'b1;
    #1ns;
    state = scan_state;
    clk = 1'b0;
    lite_clk = 1'b0;
    #1ns;
    edges++;
    loaded = 1'b0;
  endtask

  // Capture the loaded state without a fault. Every scan cell must take the
  // value that stood at its storage input before the edge, so the edge has
  // no race and the screening below predicts the capture.
  task automatic good_capture(int pattern);
    capture(good);
    for (int index = 0; index < SCAN_CELLS; index++) begin
      if ($isunknown(good[index])) begin
        unknown_bits++;
      end else if (good[index] !== base_next[index]) begin
        disagreements++;
        if (disagreements <= 4) begin
          $display("CAPTURE FAIL pattern %0d: %s captured %b, its input held %b", pattern, scan_name[index],
                   good[index], base_next[index]);
        end
      end
    end
    good_ready = 1'b1;
  endtask

  // Capture with one fault net inverted and compare with the good capture
  task automatic fault_capture(int pattern, int phase, int fault);
    int changed;
    if (!good_ready) begin
      if (!loaded) load();
      good_capture(pattern);
    end
    load();
    force_fault(fault);
    capture(faulty);
    release_fault(fault);
    #1ns;
    changed = $countones(faulty ^ good);
    if ((faulty ^ good) !== (fault_next ^ base_next)) begin
      disagreements++;
      $display("CAPTURE FAIL pattern %0d: %s %s changed %0d scan cells at the edge, its inputs %0d", pattern,
               fault_macro[fault], fault_pin[fault], changed, $countones(fault_next ^ base_next));
    end
    if (changed == 0) return;
    if (fault_value[fault]) begin
      stuck_low[phase][fault] = pattern;
    end else begin
      stuck_high[phase][fault] = pattern;
    end
    if (first_cell[fault] == "") begin
      changed_cells[fault] = changed;
      for (int index = 0; index < SCAN_CELLS; index++) begin
        if (faulty[index] !== good[index]) begin
          first_cell[fault] = scan_name[index];
          break;
        end
      end
    end
  endtask

  // Load one pattern, screen each fault whose polarity in this pattern the
  // phase has not yet seen by what the scan cells would take, and confirm
  // every hit with real capture edges
  task automatic run_pattern(int pattern, int phase);
    load();
    base_next = scan_next;
    fault_value = fault_good;
    good_ready = 1'b0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      if ($isunknown(fault_value[fault])) begin
        unknown[fault]++;
        continue;
      end
      if ((fault_value[fault] ? stuck_low[phase][fault] : stuck_high[phase][fault]) >= 0) continue;
      if (!loaded) begin
        load();
      end
      force_fault(fault);
      #1ns;
      fault_next = scan_next;
      release_fault(fault);
      #1ns;
      screened++;
      if (fault_next !== base_next) begin
        screen_hits++;
        fault_capture(pattern, phase, fault);
      end
    end
  endtask

  // pins that the directed patterns leave without a polarity
  function automatic int count_directed();
    int count;
    count = 0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      if (stuck_low[1][fault] < 0 || stuck_high[1][fault] < 0) count++;
    end
    return count;
  endfunction

  initial begin
    patterns = 512;
    seed = 1;
    void'($value$plusargs("capture_patterns=%d", patterns));
    void'($value$plusargs("capture_seed=%d", seed));
    process::self().srandom(seed);
    $display("CAPTURE %0d pins of %0d macros, %0d scan cells, up to %0d random and %0d directed patterns, seed %0d",
             FAULTS, MACROS, SCAN_CELLS, patterns, DIRECTED, seed);
    for (int fault = 0; fault < FAULTS; fault++) begin
      for (int phase = 0; phase < 2; phase++) begin
        stuck_low[phase][fault] = -1;
        stuck_high[phase][fault] = -1;
      end
      unknown[fault] = 0;
    end
    screened = 0;
    screen_hits = 0;
    edges = 0;
    unknown_bits = 0;
    disagreements = 0;

    // capture mode in scan: test_mode high, scan_en low, resets off
    clk = 1'b0;
    lite_clk = 1'b0;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    #1ns;

    // Random patterns, every second one with the comparators armed, until
    // each pin has shown both polarities
    used = 0;
    random_missing = FAULTS;
    while (used < patterns && random_missing > 0) begin
      random_inputs(WEIGHTS[used % 8], used % 2);
      run_pattern(used, 0);
      used++;
      random_missing = 0;
      for (int fault = 0; fault < FAULTS; fault++) begin
        if (stuck_low[0][fault] < 0 || stuck_high[0][fault] < 0) random_missing++;
      end
      if (used % 64 == 0 || random_missing == 0 || used == patterns) begin
        $display("CAPTURE %0d random patterns: %0d of %0d pins lack a polarity, %0d faults screened, %0d clock edges",
                 used, random_missing, FAULTS, screened, edges);
      end
    end

    // Directed patterns: the memory-test broadcast walks a one over the pins
    // while the comparators are armed, so each fail register sees its pin
    for (int pattern = 0; pattern < DIRECTED; pattern++) begin
      random_inputs(8, 1'b1);
      for (int bit_index = 0; bit_index < BUS_BITS; bit_index++) begin
        load_state[bus_flop[bit_index]] = bus_value[pattern][bit_index];
      end
      run_pattern(pattern, 1);
    end
    missing = 0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      if ((stuck_low[0][fault] < 0 && stuck_low[1][fault] < 0) || (stuck_high[0][fault] < 0 &&
                                                                     stuck_high[1][fault] < 0)) begin
        missing++;
      end
    end
    $display("CAPTURE %0d directed patterns: %0d of %0d pins lack a polarity, %0d faults screened, %0d clock edges",
             DIRECTED, missing, FAULTS, screened, edges);

    // one line a pin, then the verdict
    $display("CAPTURE macro pin: random pattern that shows stuck-at-0, stuck-at-1; directed pattern for each; first changed scan cell");
    for (int fault = 0; fault < FAULTS; fault++) begin
      string verdict;
      verdict = ((stuck_low[0][fault] < 0 && stuck_low[1][fault] < 0) ||
                 (stuck_high[0][fault] < 0 && stuck_high[1][fault] < 0)) ? " NOT OBSERVED" : "";
      $display("CAPTURE %s %s: %0d %0d; %0d %0d; %s (%0d cells)%s", fault_macro[fault], fault_pin[fault],
               stuck_low[0][fault], stuck_high[0][fault], stuck_low[1][fault], stuck_high[1][fault],
               first_cell[fault] == "" ? "none" : first_cell[fault], changed_cells[fault], verdict);
    end
    $display("FIGURE capture: %0d random and %0d directed patterns, %0d fault runs screened, %0d seen and confirmed at a capture edge, %0d clock edges, %0d unknown scan cell values captured",
             used, DIRECTED, screened, screen_hits, edges, unknown_bits);
    $display("FIGURE capture: %0d of %0d pins seen in both polarities by random patterns, %0d by the directed patterns",
             FAULTS - random_missing, FAULTS, FAULTS - count_directed());
    if (missing == 0 && disagreements == 0) begin
      $display("CAPTURE PASS: %0d macros, %0d pins, all observed (stuck-at-0 and stuck-at-1 each, %0d patterns)",
               MACROS, FAULTS, used + DIRECTED);
    end else begin
      for (int fault = 0; fault < FAULTS; fault++) begin
        logic low;
        logic high;
        low = stuck_low[0][fault] >= 0 || stuck_low[1][fault] >= 0;
        high = stuck_high[0][fault] >= 0 || stuck_high[1][fault] >= 0;
        if (!low || !high) begin
          $display("CAPTURE FAIL %s %s: %s not observed", fault_macro[fault], fault_pin[fault],
                   !low && !high ? "stuck-at-0 and stuck-at-1" : !low ? "stuck-at-0" : "stuck-at-1");
        end
      end
      $display("CAPTURE FAIL: %0d of %0d pins not observed, %0d captures against the inputs", missing, FAULTS,
               disagreements);
      $error("scan capture failed");
    end
    $finish;
  end

endmodule
