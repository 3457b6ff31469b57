module switch_layer (
  input  logic         clk,
  input  int           cycle,
  input  int           buffer_size,
  input  logic [3:0]   peers_up,
  input  int           peer_counts [4][tl_bench_pkg::COUNTERS],
  output logic [3:0]   push_valid,
  output logic [63:0]  push_seq,
  output logic [511:0] push_data,
  input  int           queue_space [4],
  input  logic [3:0]   taken_valid,
  input  logic [23:0]  taken_dest,
  output logic [1023:0] totals,
  output logic         withhold_all,
  output logic         first_marked,
  output logic [1023:0] first_totals,
  output logic [15:0]  init_head,
  output int           epoch,
  output int           epoch_serial,
  output int           openings,
  output int           next_serial
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // settings
  int          flits_per_cycle = 0;
  int          flits_wanted = -1;
  logic [3:0]  spray_links = 4'b1111;
  bit          totals_held = 1'b0;
  int          return_delay = 10;
  int          drain_interval = 0;
  logic [63:0] drain_stopped = '0;
  bit          withholding = 1'b1;
  logic [15:0] sequence_base = 16'd0;

  int          pointer = 0;
  logic [15:0] taken_total [64];

  // destination buffers: arrival cycle of each flit, in order
  int          arrivals [64][$];
  int          last_departure [64];
  int          peak_occupancy [64];
  int          overruns = 0;

  // first total of each destination after a reset of the port
  bit          marks_pending = 1'b0;
  bit          marks_valid = 1'b0;
  logic [15:0] mark_total [64];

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
    withhold_all = 1'b0;
    first_marked = 1'b0;
    first_totals = '0;
    init_head = 16'd0;
    epoch = 0;
    epoch_serial = 0;
    openings = 0;
    next_serial = 0;
    for (int link = 0; link < 4; link++) begin
      restarts_seen[link] = 0;
      up_mark[link] = 0;
    end
    for (int d = 0; d < 64; d++) begin
      taken_total[d] = 16'd0;
      mark_total[d] = 16'd0;
      last_departure[d] = -1000000;
      peak_occupancy[d] = 0;
    end
    // a bench switch that breaks the duty, for seeing reset_full_dest fail
    if ($test$plusargs("break=withheld_total"))
      withholding = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: switch cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  function automatic int occupancy(input int dest);
    return arrivals[dest].size();
  endfunction

  task automatic send(input int rate, input int count, input logic [3:0] links);
    flits_per_cycle = rate;
    flits_wanted = count;
    spray_links = links;
  endtask

  // a total that runs ahead of the flits taken, as one counting flits from before a reset late
  task automatic add_to_total(input int dest, input int count);
    taken_total[dest] += 16'(count);
  endtask

  task automatic defaults();
    flits_per_cycle = 0;
    flits_wanted = 0;
    totals_held = 1'b0;
    return_delay = 10;
    drain_interval = 0;
    drain_stopped = '0;
  endtask

  // each destination lets a flit go at most once in this many cycles (0 for no limit)
  task automatic set_drain(input int interval, input logic [63:0] stopped);
    drain_interval = interval;
    drain_stopped = stopped;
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

  // Destination buffers of buffer_size flits. A flit taken by a peer stays at least the return
  // delay and counts in the total of its destination when it leaves.
  always @(posedge clk) begin
    int dest;
    for (int link = 0; link < 4; link++)
      if (taken_valid[link]) begin
        dest = int'(taken_dest[6*link +: 6]);
        arrivals[dest].push_back(cycle);
        if (occupancy(dest) > peak_occupancy[dest])
          peak_occupancy[dest] = occupancy(dest);
        if (occupancy(dest) > buffer_size) begin
          overruns++;
          fail($sformatf("buffer of destination %0d overrun, %0d flits in %0d entries", dest, occupancy(dest),
                         buffer_size));
        end
      end
    for (int d = 0; d < 64; d++)
      while (occupancy(d) != 0 && !drain_stopped[d] && cycle >= arrivals[d][0] + return_delay &&
             (drain_interval == 0 || cycle - last_departure[d] >= drain_interval)) begin
        void'(arrivals[d].pop_front());
        last_departure[d] = cycle;
        taken_total[d] += 16'd1;
      end
    if (!totals_held)
      for (int d = 0; d < 64; d++)
        totals[16*d +: 16] <= taken_total[d];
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
        // every first total waits until the flits from before the reset have left their buffers
        marks_pending = withholding;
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
        if (marks_pending) begin
          for (int d = 0; d < 64; d++)
            mark_total[d] = taken_total[d] + 16'(occupancy(d));
          marks_valid = 1'b1;
        end
        marks_pending = 1'b0;
      end
    end
    withhold_all <= marks_pending;
    first_marked <= marks_valid;
    for (int d = 0; d < 64; d++)
      first_totals[16*d +: 16] <= mark_total[d];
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
