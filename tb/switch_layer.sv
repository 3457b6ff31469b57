module switch_layer (
  input  logic         clk,
  input  logic         port_reset,
  output logic [3:0]   push_valid,
  output logic [63:0]  push_seq,
  output logic [511:0] push_data,
  input  int           queue_space [4],
  input  logic [3:0]   taken_valid,
  input  logic [23:0]  taken_dest,
  output logic [511:0] totals,
  output logic [15:0]  init_head,
  output int           epoch_serial,
  output int           next_serial
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RETURN_SLOTS = 64;

  // settings
  int          flits_per_cycle = 0;
  int          flits_wanted = -1;
  logic [3:0]  spray_links = 4'b1111;
  bit          totals_held = 1'b0;
  int          return_delay = 10;
  logic [15:0] sequence_base = 16'd0;

  int          pointer = 0;
  logic [7:0]  taken_total [64];
  logic [7:0]  returns [RETURN_SLOTS][64];
  int          slot = 0;

  initial begin
    push_valid = 4'd0;
    push_seq = '0;
    push_data = '0;
    totals = '0;
    init_head = 16'd0;
    epoch_serial = 0;
    next_serial = 0;
    for (int d = 0; d < 64; d++)
      taken_total[d] = 8'd0;
    for (int s = 0; s < RETURN_SLOTS; s++)
      for (int d = 0; d < 64; d++)
        returns[s][d] = 8'd0;
  end

  task automatic send(input int rate, input int count, input logic [3:0] links);
    flits_per_cycle = rate;
    flits_wanted = count;
    spray_links = links;
  endtask

  task automatic hold_totals(input bit hold);
    totals_held = hold;
  endtask

  task automatic set_sequence_base(input logic [15:0] base);
    sequence_base = base;
  endtask

  // credit totals: a flit taken by a peer counts after the return delay
  always @(posedge clk) begin
    int later;
    for (int link = 0; link < 4; link++)
      if (taken_valid[link]) begin
        later = (slot + return_delay) % RETURN_SLOTS;
        returns[later][taken_dest[6*link +: 6]] += 8'd1;
      end
    for (int d = 0; d < 64; d++) begin
      taken_total[d] += returns[slot][d];
      returns[slot][d] = 8'd0;
    end
    slot = (slot + 1) % RETURN_SLOTS;
    if (!totals_held)
      for (int d = 0; d < 64; d++)
        totals[8*d +: 8] <= taken_total[d];
  end

  // receive stream of the port: one sender, round robin over the spray links
  always @(posedge clk) begin
    int serial;
    int sent;
    int link;
    logic [3:0] used;
    serial = next_serial;
    used = 4'd0;
    push_valid <= 4'd0;
    if (port_reset) begin
      epoch_serial <= next_serial;
      init_head <= sequence_base + 16'(next_serial);
    end else begin
      sent = 0;
      while (sent < flits_per_cycle && flits_wanted != 0 && spray_links != 4'd0) begin
        while (!spray_links[pointer])
          pointer = (pointer + 1) % 4;
        link = pointer;
        if (used[link] || queue_space[link] < 3)
          break;
        used[link] = 1'b1;
        push_valid[link] <= 1'b1;
        push_seq[16*link +: 16] <= sequence_base + 16'(serial);
        push_data[128*link +: 128] <= rx_pattern(serial);
        serial++;
        sent++;
        if (flits_wanted > 0)
          flits_wanted--;
        pointer = (pointer + 1) % 4;
      end
      next_serial <= serial;
    end
  end

endmodule
