module scoreboard (
  input  logic         clk,
  input  int           cycle,
  input  logic         port_reset,

  input  logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  input  logic [511:0] fab_tx_data,
  input  logic [3:0]   fab_tx_keep,
  input  logic [5:0]   fab_tx_dest,
  input  logic         fab_rx_valid,
  input  logic         fab_rx_ready,
  input  logic [511:0] fab_rx_data,
  input  logic [3:0]   fab_rx_keep,

  input  logic [3:0]   taken_valid,
  input  logic [3:0]   taken_old,
  input  logic [63:0]  taken_seq,
  input  logic [23:0]  taken_dest,
  input  logic [511:0] taken_data,
  input  logic [3:0]   seen_valid,
  input  logic [63:0]  seen_seq,
  input  logic [23:0]  seen_dest,
  input  logic [3:0]   update_valid,
  input  logic [23:0]  update_dest,
  input  logic [63:0]  update_total,

  input  int           rx_epoch,
  input  int           rx_epoch_serial,
  input  int           rx_openings,
  input  int           rx_next_serial,
  input  int           credit_limit,
  input  logic         four_links,
  output logic [15:0]  tx_next_seq
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // transmit direction, one entry per sequence of the current epoch
  logic [127:0] tx_data [65536];
  logic [5:0]   tx_dest [65536];
  bit           tx_arrived [65536];
  bit           tx_seen [65536];
  logic [1:0]   tx_link [65536];
  int           spray_checks = 0;
  int           tx_next = 0;
  int           tx_arrived_count = 0;
  int           last_seq [4];

  // credits as the port may see them at the earliest
  bit           zero_point [64];
  logic [15:0]  held [64];
  int           outstanding [64];
  int           peak_outstanding = 0;
  int           peak_by_dest [64];
  int           seen_count [64];
  int           last_seen_cycle [64];

  // receive direction, closed from a reset until the peers open a new epoch
  int           rx_expected = 0;
  int           rx_epoch_seen = 0;
  int           rx_openings_seen = 0;
  bit           rx_closed = 1'b0;
  bit           rx_held = 1'b0;
  logic [511:0] rx_held_data;
  logic [3:0]   rx_held_keep;

  // beats held in their first cycle and followed at once by a beat of another length
  int           stalled_keep_changes = 0;
  bit           rx_beat_new = 1'b1;
  bit           rx_stalled_first = 1'b0;
  bit           rx_last_stalled_first = 1'b0;
  logic [3:0]   rx_last_keep = 4'd0;
  bit           rx_transferred = 1'b0;

  // totals that the port must ignore or choose between, and stale ones that 8 bits would take as ahead
  int           stale_updates = 0;
  int           crowded_updates = 0;
  int           far_stale_updates = 0;
  int           old_flits = 0;

  // counts for the run
  int           tx_flits = 0;
  int           rx_flits = 0;
  int           tx_beats = 0;
  int           rx_beats = 0;
  int           reset_edges = 0;
  int           last_tx_cycle = -1;
  int           last_rx_cycle = -1;
  int           epochs = 0;

  initial begin
    tx_next_seq = 16'd0;
    for (int link = 0; link < 4; link++)
      last_seq[link] = -1;
    for (int d = 0; d < 64; d++) begin
      zero_point[d] = 1'b0;
      held[d] = 16'd0;
      outstanding[d] = 0;
      seen_count[d] = 0;
      last_seen_cycle[d] = -1;
      peak_by_dest[d] = 0;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  function automatic int tx_missing();
    return tx_next - tx_arrived_count;
  endfunction

  function automatic int rx_missing();
    return rx_next_serial - rx_expected;
  endfunction

  function automatic bit contiguous(input logic [3:0] keep);
    return keep == 4'b0001 || keep == 4'b0011 || keep == 4'b0111 || keep == 4'b1111;
  endfunction

  task automatic new_epoch();
    for (int seq = 0; seq < tx_next; seq++) begin
      tx_arrived[seq] = 1'b0;
      tx_seen[seq] = 1'b0;
    end
    tx_next = 0;
    tx_arrived_count = 0;
    for (int link = 0; link < 4; link++)
      last_seq[link] = -1;
    for (int d = 0; d < 64; d++) begin
      zero_point[d] = 1'b0;
      outstanding[d] = 0;
    end
    epochs++;
  endtask

  always @(posedge clk) begin
    int   lanes;
    int   seq;
    int   dest;
    logic [15:0] delta;

    // fabric transmit, numbered as the port must number it
    if (fab_tx_valid && fab_tx_ready) begin
      if (!contiguous(fab_tx_keep))
        fail($sformatf("source drove keep %b", fab_tx_keep));
      lanes = 0;
      for (int lane = 0; lane < 4; lane++)
        if (fab_tx_keep[lane]) begin
          if (tx_next > 65535)
            fail("transmit sequence wrapped within one run");
          tx_data[tx_next] = fab_tx_data[128*lane +: 128];
          tx_dest[tx_next] = fab_tx_dest;
          tx_arrived[tx_next] = 1'b0;
          tx_seen[tx_next] = 1'b0;
          tx_next++;
          lanes++;
        end
      tx_flits += lanes;
      tx_beats++;
      last_tx_cycle = cycle;
    end

    // flits taken by the peers in link order; those sent before the port's last reset are not followed
    for (int link = 0; link < 4; link++)
      if (taken_valid[link] && taken_old[link])
        old_flits++;
    for (int link = 0; link < 4; link++)
      if (taken_valid[link] && !taken_old[link]) begin
        seq = int'(taken_seq[16*link +: 16]);
        dest = int'(taken_dest[6*link +: 6]);
        if (seq >= tx_next)
          fail($sformatf("link %0d delivered sequence %0d, only %0d were sent", link, seq, tx_next));
        else if (tx_arrived[seq])
          fail($sformatf("link %0d delivered sequence %0d twice", link, seq));
        else if (dest != int'(tx_dest[seq]))
          fail($sformatf("link %0d delivered sequence %0d to destination %0d, expected %0d", link, seq, dest, tx_dest[seq]));
        else if (taken_data[128*link +: 128] != tx_data[seq])
          fail($sformatf("link %0d delivered sequence %0d with data %h, expected %h", link, seq,
                         taken_data[128*link +: 128], tx_data[seq]));
        else if (seq <= last_seq[link])
          fail($sformatf("link %0d delivered sequence %0d after %0d", link, seq, last_seq[link]));
        tx_arrived[seq] = 1'b1;
        tx_arrived_count++;
        last_seq[link] = seq;
      end

    // credit totals, applied as soon as they leave the peer
    for (int link = 0; link < 4; link++)
      for (int other = 0; other < link; other++)
        if (update_valid[link] && update_valid[other] && update_dest[6*link +: 6] == update_dest[6*other +: 6] &&
            update_total[16*link +: 16] != update_total[16*other +: 16])
          crowded_updates++;
    for (int link = 0; link < 4; link++)
      if (update_valid[link]) begin
        dest = int'(update_dest[6*link +: 6]);
        if (!zero_point[dest]) begin
          zero_point[dest] = 1'b1;
          held[dest] = update_total[16*link +: 16];
        end else begin
          delta = update_total[16*link +: 16] - held[dest];
          if (delta != 16'd0 && !delta[15]) begin
            held[dest] = update_total[16*link +: 16];
            outstanding[dest] = outstanding[dest] > int'(delta) ? outstanding[dest] - int'(delta) : 0;
          end else if (delta != 16'd0) begin
            stale_updates++;
            if (16'(-delta) > 16'd128)
              far_stale_updates++;
          end
        end
      end

    // first appearance of each flit on a link
    for (int link = 0; link < 4; link++)
      if (seen_valid[link]) begin
        seq = int'(seen_seq[16*link +: 16]);
        dest = int'(seen_dest[6*link +: 6]);
        if (seq < tx_next && !tx_seen[seq]) begin
          tx_seen[seq] = 1'b1;
          tx_link[seq] = 2'(link);

          // with four active links consecutive sequences take consecutive links
          if (four_links && seq > 0 && tx_seen[seq - 1]) begin
            spray_checks++;
            if (tx_link[seq - 1] + 2'd1 != 2'(link))
              fail($sformatf("sequence %0d went to link %0d after sequence %0d on link %0d", seq, link, seq - 1,
                             tx_link[seq - 1]));
          end
          if (four_links && seq + 1 < tx_next && tx_seen[seq + 1]) begin
            spray_checks++;
            if (2'(link) + 2'd1 != tx_link[seq + 1])
              fail($sformatf("sequence %0d went to link %0d before sequence %0d on link %0d", seq, link, seq + 1,
                             tx_link[seq + 1]));
          end
          outstanding[dest]++;
          seen_count[dest]++;
          last_seen_cycle[dest] = cycle;
          if (outstanding[dest] > peak_outstanding)
            peak_outstanding = outstanding[dest];
          if (outstanding[dest] > peak_by_dest[dest])
            peak_by_dest[dest] = outstanding[dest];
          if (outstanding[dest] > credit_limit)
            fail($sformatf("destination %0d has %0d flits outstanding, limit %0d", dest, outstanding[dest], credit_limit));
        end
      end

    // fabric receive: a beat is held until it transfers
    if (rx_held && !port_reset && (!fab_rx_valid || fab_rx_data != rx_held_data || fab_rx_keep != rx_held_keep))
      fail("fab_rx dropped or changed a beat before it transferred");
    rx_held = fab_rx_valid && !fab_rx_ready && !port_reset;
    rx_held_data = fab_rx_data;
    rx_held_keep = fab_rx_keep;

    // fabric receive, in sequence order
    if (rx_epoch != rx_epoch_seen) begin
      rx_epoch_seen = rx_epoch;
      rx_expected = rx_epoch_serial;
    end
    if (rx_openings != rx_openings_seen) begin
      rx_openings_seen = rx_openings;
      rx_closed = 1'b0;
    end
    if (fab_rx_valid && fab_rx_ready && !port_reset && rx_closed)
      fail("fab_rx delivered a beat after a core reset, before the peers announced a new head");
    if (fab_rx_valid && fab_rx_ready && !port_reset) begin
      if (!contiguous(fab_rx_keep))
        fail($sformatf("fab_rx_keep %b is not contiguous from lane 0", fab_rx_keep));
      for (int lane = 0; lane < 4; lane++)
        if (fab_rx_keep[lane]) begin
          if (rx_expected >= rx_next_serial)
            fail($sformatf("fab_rx lane %0d delivered a flit the switch never sent", lane));
          else if (fab_rx_data[128*lane +: 128] != rx_pattern(rx_expected))
            fail($sformatf("fab_rx lane %0d data %h, expected %h (serial %0d)", lane,
                           fab_rx_data[128*lane +: 128], rx_pattern(rx_expected), rx_expected));
          rx_expected++;
          rx_flits++;
        end
      rx_beats++;
      last_rx_cycle = cycle;
    end
    if (fab_rx_valid && !port_reset) begin
      if (rx_beat_new) begin
        if (rx_transferred && rx_last_stalled_first && fab_rx_keep != rx_last_keep)
          stalled_keep_changes++;
        rx_stalled_first = !fab_rx_ready;
      end
      rx_beat_new = fab_rx_ready;
      if (fab_rx_ready) begin
        rx_last_stalled_first = rx_stalled_first;
        rx_last_keep = fab_rx_keep;
      end
    end
    rx_transferred = fab_rx_valid && fab_rx_ready && !port_reset;

    // reset: outputs quiet from the fourth edge on, then a new epoch
    if (port_reset) begin
      reset_edges++;
      if (reset_edges >= 4 && fab_tx_ready)
        fail("fab_tx_ready is high during core reset");
      if (reset_edges >= 4 && fab_rx_valid)
        fail("fab_rx_valid is high during core reset");
      // beats taken up to the third edge meet the reset in the port and are lost with it
      if (reset_edges == 3)
        new_epoch();
      rx_closed = 1'b1;
    end else begin
      reset_edges = 0;
    end

    tx_next_seq <= 16'(tx_next);
  end

endmodule
