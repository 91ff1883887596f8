// AXI4 write fabric model

module dqp_fabric_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         b_injected
);

  // knobs, set by the testbench
  int  aw_stall_permille;
  int  w_stall_permille;
  bit  aw_hold;
  bit  w_hold;
  int  b_delay_min;
  int  b_delay_max;
  bit  b_hold;
  int  error_permille;
  int  duplicate_permille;
  int  inject_ids[$];

  typedef struct {
    int          id;
    longint      due;
    logic [1:0]  resp;
  } response_t;

  int        aw_ids[$];
  int        w_beats;
  response_t pending[$];
  longint    edge_count;

  initial begin
    aw_stall_permille = 0;
    w_stall_permille = 0;
    aw_hold = 0;
    w_hold = 0;
    b_delay_min = 1;
    b_delay_max = 1;
    b_hold = 0;
    error_permille = 0;
    duplicate_permille = 0;
    w_beats = 0;
    edge_count = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    b_injected = 0;
  end

  // True when no line waits for its B response
  function automatic bit idle();
    return aw_ids.size() == 0 && w_beats == 0 && pending.size() == 0 && !axi_bvalid && inject_ids.size() == 0;
  endfunction

  function automatic logic [1:0] pick_resp();
    if (error_permille > 0 && $urandom_range(999) < error_permille) begin
      return 2'($urandom_range(3, 1));
    end
    return 2'b00;
  endfunction

  // The fabric port is reset with the core, so no B of an older line survives it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_ids.delete();
      w_beats <= 0;
      pending.delete();
      axi_awready <= 0;
      axi_wready <= 0;
      axi_bvalid <= 0;
      b_injected <= 0;
    end else begin
      int beats;
      bit free;
      edge_count++;
      beats = w_beats;

      // take AW and W, pair them in order
      if (axi_awvalid && axi_awready) begin
        aw_ids.push_back(int'(axi_awid));
      end
      if (axi_wvalid && axi_wready) begin
        beats++;
      end
      while (aw_ids.size() != 0 && beats != 0) begin
        response_t item;
        item.id = aw_ids.pop_front();
        item.due = edge_count + longint'($urandom_range(b_delay_max, b_delay_min)) - 1;
        item.resp = pick_resp();
        pending.push_back(item);
        beats--;
      end
      w_beats <= beats;

      // A duplicate of a B goes out right after it, before its slot can be
      // reused, so it finds no outstanding line.
      if (axi_bvalid && axi_bready && !b_injected && duplicate_permille > 0 &&
          $urandom_range(999) < duplicate_permille) begin
        inject_ids.push_front(int'(axi_bid));
      end

      // send one B, injected IDs first, otherwise a random one that is due
      free = !axi_bvalid || axi_bready;
      if (free) begin
        axi_bvalid <= 0;
        b_injected <= 0;
        if (inject_ids.size() != 0) begin
          axi_bvalid <= 1;
          axi_bid <= 6'(inject_ids.pop_front());
          axi_bresp <= 2'b00;
          b_injected <= 1;
        end else if (!b_hold) begin
          int due[$];
          due.delete();
          foreach (pending[k]) begin
            if (pending[k].due <= edge_count) begin
              due.push_back(k);
            end
          end
          if (due.size() != 0) begin
            int choice;
            choice = due[$urandom_range(due.size() - 1)];
            axi_bvalid <= 1;
            axi_bid <= 6'(pending[choice].id);
            axi_bresp <= pending[choice].resp;
            pending.delete(choice);
          end
        end
      end

      // ready with random drops
      axi_awready <= !aw_hold && !(aw_stall_permille > 0 && $urandom_range(999) < aw_stall_permille);
      axi_wready <= !w_hold && !(w_stall_permille > 0 && $urandom_range(999) < w_stall_permille);
    end
  end

endmodule
