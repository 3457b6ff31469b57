module fabric_sink (
  input  logic clk,
  output logic fab_rx_ready
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  int          ready_percent = 100;
  bit          held_low = 1'b0;
  logic [7:0]  pattern = 8'd0;
  int          pattern_length = 0;
  int          phase = 0;
  logic [31:0] random_state = 32'h0bad_cafe;

  initial fab_rx_ready = 1'b0;

  task automatic set_ready(input int percent, input bit hold_low);
    ready_percent = percent;
    held_low = hold_low;
    pattern_length = 0;
  endtask

  // ready follows bits [length-1:0] of the pattern, bit 0 first
  task automatic set_pattern(input logic [7:0] bits, input int length);
    pattern = bits;
    pattern_length = length;
  endtask

  always @(posedge clk) begin
    random_state = xorshift32(random_state);
    phase = pattern_length == 0 ? 0 : (phase + 1) % pattern_length;
    if (pattern_length != 0)
      fab_rx_ready <= pattern[phase];
    else
      fab_rx_ready <= !held_low && (random_state % 100) < 32'(ready_percent);
  end

endmodule
