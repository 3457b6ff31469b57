module switch_layer (
  input  logic         clk,
  input  logic [3:0]   peers_up,
  input  int           peer_counts [4][tl_bench_pkg::COUNTERS],
  output logic [3:0]   push_valid,
  output logic [63:0]  push_seq,
  output logic [511:0] push_data,
  input  int           queue_space [4],
  input  logic [3:0]   taken_valid,
  input  logic [23:0]  taken_dest,
  output logic [511:0] totals,
  output logic [15:0]  init_head,
  output int           epoch,
  output int           epoch_serial,
  output int           openings,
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

  // epochs of the receive sequence
  bit          frozen = 1'b1;
  bit          head_requested = 1'b0;
  logic [15:0] requested_head;
  int          restarts_seen [4];
  int          up_mark [4];

  initial begin
    push_valid = 4'd0;
    push_seq = '0;
    push_data = '0;
    totals = '0;
    init_head = 16'd0;
    epoch = 0;
    epoch_serial = 0;
    openings = 0;
    next_serial = 0;
    for (int link = 0; link < 4; link++) begin
      restarts_seen[link] = 0;
      up_mark[link] = 0;
    end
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

  // a total that runs ahead of the flits taken, as one counting flits from before a reset late
  task automatic add_to_total(input int dest, input int count);
    taken_total[dest] += 8'(count);
  endtask

  task automatic hold_totals(input bit hold);
    totals_held = hold;
  endtask

  task automatic set_sequence_base(input logic [15:0] base);
    sequence_base = base;
    init_head = base + 16'(next_serial);
  endtask

  // the head that the peers announce after the next reset of the port
  task automatic request_head(input logic [15:0] head);
    requested_head = head;
    head_requested = 1'b1;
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

  // receive stream of the port: one sender, round robin over the spray links. A restart of
  // any peer begins an epoch at the next serial, and new data waits until every peer has
  // come up again since, so that all links announce one head.
  always @(posedge clk) begin
    int serial;
    int sent;
    int link;
    bit ready;
    logic [3:0] used;
    serial = next_serial;
    used = 4'd0;
    push_valid <= 4'd0;
    for (int peer = 0; peer < 4; peer++)
      if (peer_counts[peer][RESTARTS] != restarts_seen[peer]) begin
        restarts_seen[peer] = peer_counts[peer][RESTARTS];
        if (!frozen) begin
          frozen = 1'b1;
          for (int other = 0; other < 4; other++)
            up_mark[other] = peer_counts[other][UP_COUNT];
          if (head_requested)
            sequence_base = requested_head - 16'(next_serial);
          head_requested = 1'b0;
          init_head <= sequence_base + 16'(next_serial);
          epoch_serial <= next_serial;
          epoch <= epoch + 1;
        end
        up_mark[peer] = peer_counts[peer][UP_COUNT];
      end
    if (frozen) begin
      ready = 1'b1;
      for (int peer = 0; peer < 4; peer++)
        if (!peers_up[peer] || peer_counts[peer][UP_COUNT] <= up_mark[peer])
          ready = 1'b0;
      if (ready) begin
        frozen = 1'b0;
        openings <= openings + 1;
      end
    end
    if (!frozen) begin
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
