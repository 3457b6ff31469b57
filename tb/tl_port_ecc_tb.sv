module tl_port_ecc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  tl_port_tb bench ();

  initial bench.backdoor_top = 1'b1;

  // Bound by module, not by path, so that the doors find the macros in the design as written and
  // in the flattened design that sign-off mutates.
  bind fakeram_256x64 window_data_door u_door (.clk(clk));
  bind fakeram7_256x34 window_tag_door u_door (.clk(clk));

endmodule
