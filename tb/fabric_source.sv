module fabric_source (
  input  logic         clk,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [511:0] fab_tx_data,
  output logic [3:0]   fab_tx_keep,
  output logic [5:0]   fab_tx_dest
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // settings
  bit          running = 1'b0;
  int          beats_wanted = -1;
  int          gap_percent = 0;
  int          lane_count = 4;
  int          dest_base = 0;
  int          dest_count = 16;
  bit          random_dest = 1'b0;

  int          beats_sent = 0;
  int          flits_sent = 0;
  int          next_number = 0;
  int          rotation = 0;
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] noise_state = 32'h2f6b_1a93;

  initial begin
    fab_tx_valid = 1'b0;
    fab_tx_data = '0;
    fab_tx_keep = 4'd0;
    fab_tx_dest = 6'd0;
  end

  task automatic start(input int beats, input int first_dest, input int destinations,
                       input int gaps, input int lanes, input bit dest_random);
    beats_wanted = beats;
    dest_base = first_dest;
    dest_count = destinations;
    gap_percent = gaps;
    lane_count = lanes;
    random_dest = dest_random;
    rotation = 0;
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  function automatic logic [31:0] random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic bit idle();
    return !fab_tx_valid;
  endfunction

  always @(posedge clk) begin
    logic pending;
    int   lanes;
    int   dest;
    pending = fab_tx_valid;
    if (fab_tx_valid && fab_tx_ready) begin
      pending = 1'b0;
      beats_sent++;
      for (int lane = 0; lane < 4; lane++)
        flits_sent += int'(fab_tx_keep[lane]);
    end
    if (!pending) begin
      fab_tx_valid <= 1'b0;
      if (running && beats_wanted != 0 && (random32() % 100) >= 32'(gap_percent)) begin
        // a lane count of 0 picks one at random
        lanes = lane_count == 0 ? int'(random32() % 4) + 1 : lane_count;
        if (random_dest)
          dest = (dest_base + int'(random32() % 32'(dest_count))) % 64;
        else
          dest = (dest_base + rotation) % 64;
        rotation = (rotation + 1) % dest_count;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane < lanes) begin
            fab_tx_data[128*lane +: 128] <= tx_pattern(next_number);
            next_number++;
          end else begin
            fab_tx_data[128*lane +: 128] <= {random32(), random32(), random32(), random32()};
          end
        end
        fab_tx_keep <= 4'((1 << lanes) - 1);
        fab_tx_dest <= 6'(dest);
        fab_tx_valid <= 1'b1;
        if (beats_wanted > 0)
          beats_wanted--;
      end else begin
        // fields are free while valid is low
        for (int word = 0; word < 16; word++) begin
          noise_state = xorshift32(noise_state);
          fab_tx_data[32*word +: 32] <= noise_state;
        end
        fab_tx_keep <= noise_state[7:4];
        fab_tx_dest <= noise_state[13:8];
      end
    end
  end

endmodule
