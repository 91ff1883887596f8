// Herbarium-DQP shared types

package dqp_pkg;

  localparam int CONSUMERS = 32;
  localparam int BANKS = 8;
  localparam int SLOTS = 64;
  localparam int MACROS = 22;

  // memory test broadcast from the controller to every macro wrapper
  typedef struct packed {
    logic       en;
    logic       ce;
    logic       we;
    logic       cmp;
    logic [7:0] addr;
    logic       value;
    logic       checkerboard;
    logic       clear;
    logic       finish;
  } bist_bus_t;

endpackage
