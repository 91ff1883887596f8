// Macro model control

package dqp_macro_ctl_pkg;

  // Every model whose module name equals corrupt_type flips bit corrupt_bit
  // of its read data on every read. The testbench sets both.
  string corrupt_type = "";
  int    corrupt_bit  = 0;

endpackage
