module tl_port_tb;
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_WAIT = 120;
  localparam int TOP_NODE = 0;
  localparam int WORKLOAD_WINDOW = 2500;
  localparam int REPLAY_SLACK = 24;
  // register stages from pin to pin each way, as the specification's pipeline table gives them
  localparam int LATENCY_STAGES = 8;
  // cycles for the flits already in a link and its adapter to reach the port
  localparam int LINK_SETTLE = 40;

  // top registers
  localparam int ID = 0;
  localparam int LINK_ENABLE = 1;
  localparam int CREDIT_LIMIT = 2;
  localparam int STATUS = 3;
  localparam int SEQUENCE = 4;

  // link registers
  localparam int REPLAY_TIMEOUT = 1;
  localparam int LINK_STATUS = 2;
  localparam int CRC_ERRORS = 3;
  localparam int REPLAYS = 4;
  localparam int ECC_CORRECTED = 5;
  localparam int ECC_UNCORRECTABLE = 6;
  localparam int ECC_INJECT = 7;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n;
  int   cycle = 0;
  real  period_ns = 0.909;
  string test_name = "workload";
  int   watchdog = 200000;
  int   credit_limit = 64;
  bit   four_links = 1'b1;

  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic [511:0] fab_tx_data;
  logic [3:0]   fab_tx_keep;
  logic [5:0]   fab_tx_dest;
  logic         fab_rx_valid;
  logic         fab_rx_ready;
  logic [511:0] fab_rx_data;
  logic [3:0]   fab_rx_keep;

  logic         lnk_tx_valid [4];
  logic [127:0] lnk_tx_data [4];
  logic [1:0]   lnk_tx_kind [4];
  logic [8:0]   lnk_tx_lseq [4];
  logic [21:0]  lnk_tx_tag [4];
  logic [10:0]  lnk_tx_ack [4];
  logic [31:0]  lnk_tx_crc [4];
  logic         lnk_tx_credit [4];
  logic         lnk_rx_valid [4];
  logic [127:0] lnk_rx_data [4];
  logic [1:0]   lnk_rx_kind [4];
  logic [8:0]   lnk_rx_lseq [4];
  logic [15:0]  lnk_rx_tag [4];
  logic [10:0]  lnk_rx_ack [4];
  logic [22:0]  lnk_rx_update [4];
  logic [31:0]  lnk_rx_crc [4];
  logic         lnk_rx_credit [4];
  logic         lnk_port_up [4];
  logic         lnk_adapter_up [4];

  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [7:0]   ring_out_data;
  logic [57:0]  scan_out;

  logic [3:0]   push_valid;
  logic [63:0]  push_seq;
  logic [511:0] push_data;
  int           queue_space [4];
  logic [1023:0] totals;
  logic         withhold_all;
  logic         first_marked;
  logic [1023:0] first_totals;
  logic [15:0]  init_head;
  int           epoch;
  int           epoch_serial;
  int           openings;
  int           next_serial;
  logic [15:0]  tx_next_seq;
  logic [3:0]   taken_valid;
  logic [3:0]   taken_old;
  logic [63:0]  taken_seq;
  logic [23:0]  taken_dest;
  logic [511:0] taken_data;
  logic [3:0]   seen_valid;
  logic [63:0]  seen_seq;
  logic [23:0]  seen_dest;
  logic [3:0]   update_valid;
  logic [23:0]  update_dest;
  logic [63:0]  update_total;
  logic [3:0]   link_up;
  logic [3:0]   up_possible;
  int           peer_counts [4][COUNTERS];

  logic         scan_mode = 1'b0;
  wire          port_reset = !rst_n && !scan_mode;

  // each adapter is reset with the port unless a run lets it run on, and may be reset alone
  bit           adapters_follow = 1'b1;
  logic [3:0]   adapter_held = 4'd0;
  wire  [3:0]   adapter_reset = {4{adapters_follow && port_reset}} | adapter_held;

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  tl_port dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_tx_valid   (fab_tx_valid),
    .fab_tx_ready   (fab_tx_ready),
    .fab_tx_data    (fab_tx_data),
    .fab_tx_keep    (fab_tx_keep),
    .fab_tx_dest    (fab_tx_dest),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_ready   (fab_rx_ready),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_keep    (fab_rx_keep),
    .lnk0_tx_valid  (lnk_tx_valid[0]),
    .lnk0_tx_data   (lnk_tx_data[0]),
    .lnk0_tx_kind   (lnk_tx_kind[0]),
    .lnk0_tx_lseq   (lnk_tx_lseq[0]),
    .lnk0_tx_tag    (lnk_tx_tag[0]),
    .lnk0_tx_ack    (lnk_tx_ack[0]),
    .lnk0_tx_crc    (lnk_tx_crc[0]),
    .lnk0_tx_credit (lnk_tx_credit[0]),
    .lnk0_rx_valid  (lnk_rx_valid[0]),
    .lnk0_rx_data   (lnk_rx_data[0]),
    .lnk0_rx_kind   (lnk_rx_kind[0]),
    .lnk0_rx_lseq   (lnk_rx_lseq[0]),
    .lnk0_rx_tag    (lnk_rx_tag[0]),
    .lnk0_rx_ack    (lnk_rx_ack[0]),
    .lnk0_rx_update (lnk_rx_update[0]),
    .lnk0_rx_crc    (lnk_rx_crc[0]),
    .lnk0_rx_credit (lnk_rx_credit[0]),
    .lnk0_port_up   (lnk_port_up[0]),
    .lnk0_adapter_up (lnk_adapter_up[0]),
    .lnk1_tx_valid  (lnk_tx_valid[1]),
    .lnk1_tx_data   (lnk_tx_data[1]),
    .lnk1_tx_kind   (lnk_tx_kind[1]),
    .lnk1_tx_lseq   (lnk_tx_lseq[1]),
    .lnk1_tx_tag    (lnk_tx_tag[1]),
    .lnk1_tx_ack    (lnk_tx_ack[1]),
    .lnk1_tx_crc    (lnk_tx_crc[1]),
    .lnk1_tx_credit (lnk_tx_credit[1]),
    .lnk1_rx_valid  (lnk_rx_valid[1]),
    .lnk1_rx_data   (lnk_rx_data[1]),
    .lnk1_rx_kind   (lnk_rx_kind[1]),
    .lnk1_rx_lseq   (lnk_rx_lseq[1]),
    .lnk1_rx_tag    (lnk_rx_tag[1]),
    .lnk1_rx_ack    (lnk_rx_ack[1]),
    .lnk1_rx_update (lnk_rx_update[1]),
    .lnk1_rx_crc    (lnk_rx_crc[1]),
    .lnk1_rx_credit (lnk_rx_credit[1]),
    .lnk1_port_up   (lnk_port_up[1]),
    .lnk1_adapter_up (lnk_adapter_up[1]),
    .lnk2_tx_valid  (lnk_tx_valid[2]),
    .lnk2_tx_data   (lnk_tx_data[2]),
    .lnk2_tx_kind   (lnk_tx_kind[2]),
    .lnk2_tx_lseq   (lnk_tx_lseq[2]),
    .lnk2_tx_tag    (lnk_tx_tag[2]),
    .lnk2_tx_ack    (lnk_tx_ack[2]),
    .lnk2_tx_crc    (lnk_tx_crc[2]),
    .lnk2_tx_credit (lnk_tx_credit[2]),
    .lnk2_rx_valid  (lnk_rx_valid[2]),
    .lnk2_rx_data   (lnk_rx_data[2]),
    .lnk2_rx_kind   (lnk_rx_kind[2]),
    .lnk2_rx_lseq   (lnk_rx_lseq[2]),
    .lnk2_rx_tag    (lnk_rx_tag[2]),
    .lnk2_rx_ack    (lnk_rx_ack[2]),
    .lnk2_rx_update (lnk_rx_update[2]),
    .lnk2_rx_crc    (lnk_rx_crc[2]),
    .lnk2_rx_credit (lnk_rx_credit[2]),
    .lnk2_port_up   (lnk_port_up[2]),
    .lnk2_adapter_up (lnk_adapter_up[2]),
    .lnk3_tx_valid  (lnk_tx_valid[3]),
    .lnk3_tx_data   (lnk_tx_data[3]),
    .lnk3_tx_kind   (lnk_tx_kind[3]),
    .lnk3_tx_lseq   (lnk_tx_lseq[3]),
    .lnk3_tx_tag    (lnk_tx_tag[3]),
    .lnk3_tx_ack    (lnk_tx_ack[3]),
    .lnk3_tx_crc    (lnk_tx_crc[3]),
    .lnk3_tx_credit (lnk_tx_credit[3]),
    .lnk3_rx_valid  (lnk_rx_valid[3]),
    .lnk3_rx_data   (lnk_rx_data[3]),
    .lnk3_rx_kind   (lnk_rx_kind[3]),
    .lnk3_rx_lseq   (lnk_rx_lseq[3]),
    .lnk3_rx_tag    (lnk_rx_tag[3]),
    .lnk3_rx_ack    (lnk_rx_ack[3]),
    .lnk3_rx_update (lnk_rx_update[3]),
    .lnk3_rx_crc    (lnk_rx_crc[3]),
    .lnk3_rx_credit (lnk_rx_credit[3]),
    .lnk3_port_up   (lnk_port_up[3]),
    .lnk3_adapter_up (lnk_adapter_up[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (58'd0),
    .scan_out       (scan_out)
  );

  fabric_source u_source (
    .clk          (clk),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_data  (fab_tx_data),
    .fab_tx_keep  (fab_tx_keep),
    .fab_tx_dest  (fab_tx_dest)
  );

  fabric_sink u_sink (
    .clk          (clk),
    .fab_rx_ready (fab_rx_ready)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data)
  );

  switch_layer u_switch (
    .clk          (clk),
    .cycle        (cycle),
    .buffer_size  (credit_limit),
    .peers_up     (link_up),
    .peer_counts  (peer_counts),
    .push_valid   (push_valid),
    .push_seq     (push_seq),
    .push_data    (push_data),
    .queue_space  (queue_space),
    .taken_valid  (taken_valid),
    .taken_dest   (taken_dest),
    .totals       (totals),
    .withhold_all (withhold_all),
    .first_marked (first_marked),
    .first_totals (first_totals),
    .init_head    (init_head),
    .epoch        (epoch),
    .epoch_serial (epoch_serial),
    .openings     (openings),
    .next_serial  (next_serial)
  );

  scoreboard u_score (
    .clk             (clk),
    .cycle           (cycle),
    .port_reset      (port_reset),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_keep     (fab_tx_keep),
    .fab_tx_dest     (fab_tx_dest),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_keep     (fab_rx_keep),
    .taken_valid     (taken_valid),
    .taken_old       (taken_old),
    .taken_seq       (taken_seq),
    .taken_dest      (taken_dest),
    .taken_data      (taken_data),
    .seen_valid      (seen_valid),
    .seen_seq        (seen_seq),
    .seen_dest       (seen_dest),
    .update_valid    (update_valid),
    .update_dest     (update_dest),
    .update_total    (update_total),
    .rx_epoch        (epoch),
    .rx_epoch_serial (epoch_serial),
    .rx_openings     (openings),
    .rx_next_serial  (next_serial),
    .credit_limit    (credit_limit),
    .four_links      (four_links),
    .tx_next_seq     (tx_next_seq)
  );

  link_peer u_peer0 (
    .clk           (clk),
    .cycle         (cycle),
    .index         (0),
    .port_reset    (port_reset),
    .adapter_reset (adapter_reset[0]),
    .lnk_tx_valid  (lnk_tx_valid[0]),
    .lnk_tx_data   (lnk_tx_data[0]),
    .lnk_tx_kind   (lnk_tx_kind[0]),
    .lnk_tx_lseq   (lnk_tx_lseq[0]),
    .lnk_tx_tag    (lnk_tx_tag[0]),
    .lnk_tx_ack    (lnk_tx_ack[0]),
    .lnk_tx_crc    (lnk_tx_crc[0]),
    .lnk_tx_credit (lnk_tx_credit[0]),
    .lnk_rx_valid  (lnk_rx_valid[0]),
    .lnk_rx_data   (lnk_rx_data[0]),
    .lnk_rx_kind   (lnk_rx_kind[0]),
    .lnk_rx_lseq   (lnk_rx_lseq[0]),
    .lnk_rx_tag    (lnk_rx_tag[0]),
    .lnk_rx_ack    (lnk_rx_ack[0]),
    .lnk_rx_update (lnk_rx_update[0]),
    .lnk_rx_crc    (lnk_rx_crc[0]),
    .lnk_rx_credit (lnk_rx_credit[0]),
    .lnk_port_up   (lnk_port_up[0]),
    .lnk_adapter_up (lnk_adapter_up[0]),
    .push_valid    (push_valid[0]),
    .push_seq      (push_seq[15:0]),
    .push_data     (push_data[127:0]),
    .queue_space   (queue_space[0]),
    .init_head     (init_head),
    .totals        (totals),
    .withhold_all  (withhold_all),
    .first_marked  (first_marked),
    .first_totals  (first_totals),
    .port_next_seq (tx_next_seq),
    .taken_valid   (taken_valid[0]),
    .taken_old     (taken_old[0]),
    .taken_seq     (taken_seq[15:0]),
    .taken_dest    (taken_dest[5:0]),
    .taken_data    (taken_data[127:0]),
    .seen_valid    (seen_valid[0]),
    .seen_seq      (seen_seq[15:0]),
    .seen_dest     (seen_dest[5:0]),
    .update_valid  (update_valid[0]),
    .update_dest   (update_dest[5:0]),
    .update_total  (update_total[15:0]),
    .link_up       (link_up[0]),
    .port_up_possible (up_possible[0]),
    .counts        (peer_counts[0])
  );

  link_peer u_peer1 (
    .clk           (clk),
    .cycle         (cycle),
    .index         (1),
    .port_reset    (port_reset),
    .adapter_reset (adapter_reset[1]),
    .lnk_tx_valid  (lnk_tx_valid[1]),
    .lnk_tx_data   (lnk_tx_data[1]),
    .lnk_tx_kind   (lnk_tx_kind[1]),
    .lnk_tx_lseq   (lnk_tx_lseq[1]),
    .lnk_tx_tag    (lnk_tx_tag[1]),
    .lnk_tx_ack    (lnk_tx_ack[1]),
    .lnk_tx_crc    (lnk_tx_crc[1]),
    .lnk_tx_credit (lnk_tx_credit[1]),
    .lnk_rx_valid  (lnk_rx_valid[1]),
    .lnk_rx_data   (lnk_rx_data[1]),
    .lnk_rx_kind   (lnk_rx_kind[1]),
    .lnk_rx_lseq   (lnk_rx_lseq[1]),
    .lnk_rx_tag    (lnk_rx_tag[1]),
    .lnk_rx_ack    (lnk_rx_ack[1]),
    .lnk_rx_update (lnk_rx_update[1]),
    .lnk_rx_crc    (lnk_rx_crc[1]),
    .lnk_rx_credit (lnk_rx_credit[1]),
    .lnk_port_up   (lnk_port_up[1]),
    .lnk_adapter_up (lnk_adapter_up[1]),
    .push_valid    (push_valid[1]),
    .push_seq      (push_seq[31:16]),
    .push_data     (push_data[255:128]),
    .queue_space   (queue_space[1]),
    .init_head     (init_head),
    .totals        (totals),
    .withhold_all  (withhold_all),
    .first_marked  (first_marked),
    .first_totals  (first_totals),
    .port_next_seq (tx_next_seq),
    .taken_valid   (taken_valid[1]),
    .taken_old     (taken_old[1]),
    .taken_seq     (taken_seq[31:16]),
    .taken_dest    (taken_dest[11:6]),
    .taken_data    (taken_data[255:128]),
    .seen_valid    (seen_valid[1]),
    .seen_seq      (seen_seq[31:16]),
    .seen_dest     (seen_dest[11:6]),
    .update_valid  (update_valid[1]),
    .update_dest   (update_dest[11:6]),
    .update_total  (update_total[31:16]),
    .link_up       (link_up[1]),
    .port_up_possible (up_possible[1]),
    .counts        (peer_counts[1])
  );

  link_peer u_peer2 (
    .clk           (clk),
    .cycle         (cycle),
    .index         (2),
    .port_reset    (port_reset),
    .adapter_reset (adapter_reset[2]),
    .lnk_tx_valid  (lnk_tx_valid[2]),
    .lnk_tx_data   (lnk_tx_data[2]),
    .lnk_tx_kind   (lnk_tx_kind[2]),
    .lnk_tx_lseq   (lnk_tx_lseq[2]),
    .lnk_tx_tag    (lnk_tx_tag[2]),
    .lnk_tx_ack    (lnk_tx_ack[2]),
    .lnk_tx_crc    (lnk_tx_crc[2]),
    .lnk_tx_credit (lnk_tx_credit[2]),
    .lnk_rx_valid  (lnk_rx_valid[2]),
    .lnk_rx_data   (lnk_rx_data[2]),
    .lnk_rx_kind   (lnk_rx_kind[2]),
    .lnk_rx_lseq   (lnk_rx_lseq[2]),
    .lnk_rx_tag    (lnk_rx_tag[2]),
    .lnk_rx_ack    (lnk_rx_ack[2]),
    .lnk_rx_update (lnk_rx_update[2]),
    .lnk_rx_crc    (lnk_rx_crc[2]),
    .lnk_rx_credit (lnk_rx_credit[2]),
    .lnk_port_up   (lnk_port_up[2]),
    .lnk_adapter_up (lnk_adapter_up[2]),
    .push_valid    (push_valid[2]),
    .push_seq      (push_seq[47:32]),
    .push_data     (push_data[383:256]),
    .queue_space   (queue_space[2]),
    .init_head     (init_head),
    .totals        (totals),
    .withhold_all  (withhold_all),
    .first_marked  (first_marked),
    .first_totals  (first_totals),
    .port_next_seq (tx_next_seq),
    .taken_valid   (taken_valid[2]),
    .taken_old     (taken_old[2]),
    .taken_seq     (taken_seq[47:32]),
    .taken_dest    (taken_dest[17:12]),
    .taken_data    (taken_data[383:256]),
    .seen_valid    (seen_valid[2]),
    .seen_seq      (seen_seq[47:32]),
    .seen_dest     (seen_dest[17:12]),
    .update_valid  (update_valid[2]),
    .update_dest   (update_dest[17:12]),
    .update_total  (update_total[47:32]),
    .link_up       (link_up[2]),
    .port_up_possible (up_possible[2]),
    .counts        (peer_counts[2])
  );

  link_peer u_peer3 (
    .clk           (clk),
    .cycle         (cycle),
    .index         (3),
    .port_reset    (port_reset),
    .adapter_reset (adapter_reset[3]),
    .lnk_tx_valid  (lnk_tx_valid[3]),
    .lnk_tx_data   (lnk_tx_data[3]),
    .lnk_tx_kind   (lnk_tx_kind[3]),
    .lnk_tx_lseq   (lnk_tx_lseq[3]),
    .lnk_tx_tag    (lnk_tx_tag[3]),
    .lnk_tx_ack    (lnk_tx_ack[3]),
    .lnk_tx_crc    (lnk_tx_crc[3]),
    .lnk_tx_credit (lnk_tx_credit[3]),
    .lnk_rx_valid  (lnk_rx_valid[3]),
    .lnk_rx_data   (lnk_rx_data[3]),
    .lnk_rx_kind   (lnk_rx_kind[3]),
    .lnk_rx_lseq   (lnk_rx_lseq[3]),
    .lnk_rx_tag    (lnk_rx_tag[3]),
    .lnk_rx_ack    (lnk_rx_ack[3]),
    .lnk_rx_update (lnk_rx_update[3]),
    .lnk_rx_crc    (lnk_rx_crc[3]),
    .lnk_rx_credit (lnk_rx_credit[3]),
    .lnk_port_up   (lnk_port_up[3]),
    .lnk_adapter_up (lnk_adapter_up[3]),
    .push_valid    (push_valid[3]),
    .push_seq      (push_seq[63:48]),
    .push_data     (push_data[511:384]),
    .queue_space   (queue_space[3]),
    .init_head     (init_head),
    .totals        (totals),
    .withhold_all  (withhold_all),
    .first_marked  (first_marked),
    .first_totals  (first_totals),
    .port_next_seq (tx_next_seq),
    .taken_valid   (taken_valid[3]),
    .taken_old     (taken_old[3]),
    .taken_seq     (taken_seq[63:48]),
    .taken_dest    (taken_dest[23:18]),
    .taken_data    (taken_data[511:384]),
    .seen_valid    (seen_valid[3]),
    .seen_seq      (seen_seq[63:48]),
    .seen_dest     (seen_dest[23:18]),
    .update_valid  (update_valid[3]),
    .update_dest   (update_dest[23:18]),
    .update_total  (update_total[63:48]),
    .link_up       (link_up[3]),
    .port_up_possible (up_possible[3]),
    .counts        (peer_counts[3])
  );

  // probes and pin checks
  int probe_requested = 0;
  int probe_served = 0;
  int tx_probe_start = -1;
  int tx_probe_end = -1;
  int rx_probe_start = -1;
  int rx_probe_end = -1;
  int reset_edges = 0;
  int release_edges = 1000;
  int ready_after_reset = -1;
  int links_up_after_reset = -1;
  bit ready_offered = 1'b0;

  // a level held in reset after the others by the forcing top (-1 none, 0 to 3 a partition, 4 the top)
  int late_level = -1;
  int late_edges = 0;
  bit forcing_top = 1'b0;

  // A stored bit of a window macro, flipped by the back-door top at a falling edge. The position is
  // that of the code word: 0 to 127 data, 128 to 149 tag, 150 to 158 check bits.
  bit backdoor_top = 1'b0;
  int flip_link = 0;
  int flip_row = 0;
  int flip_position = 0;
  int flips_requested = 0;
  int flips_served = 0;

  always @(posedge clk) begin
    if (probe_requested != probe_served) begin
      probe_served = probe_requested;
      tx_probe_start = -1;
      tx_probe_end = -1;
      rx_probe_start = -1;
      rx_probe_end = -1;
    end
    if (tx_probe_start < 0 && fab_tx_valid && fab_tx_ready)
      tx_probe_start = cycle;
    // lnk_rx is sampled here on the same edge as by the port
    for (int link = 0; link < 4; link++) begin
      if (tx_probe_start >= 0 && tx_probe_end < 0 && lnk_tx_valid[link] && lnk_tx_kind[link] == 2'd0)
        tx_probe_end = cycle;
      if (rx_probe_start < 0 && lnk_rx_valid[link] && lnk_rx_kind[link] == 2'd0)
        rx_probe_start = cycle;
    end
    if (rx_probe_start >= 0 && rx_probe_end < 0 && fab_rx_valid && fab_rx_ready)
      rx_probe_end = cycle;

    // Quiet link pins while the port is in reset, and the up levels. The reset reaches the logic at
    // the third edge, so the pins are sampled quiet from the fourth. After the release the up levels
    // rise at the fifth edge, unless a level is held late.
    if (port_reset) begin
      reset_edges++;
      ready_after_reset = -1;
      if (reset_edges >= 4)
        for (int link = 0; link < 4; link++) begin
          if (lnk_tx_valid[link])
            fail($sformatf("lnk%0d_tx_valid is high during core reset", link));
          if (lnk_rx_credit[link])
            fail($sformatf("lnk%0d_rx_credit is high during core reset", link));
          if (lnk_port_up[link])
            fail($sformatf("lnk%0d_port_up is high at edge %0d of a core reset", link, reset_edges - 1));
        end
    end else begin
      if (reset_edges != 0) begin
        ready_after_reset = 0;
        links_up_after_reset = -1;
        release_edges = reset_edges >= 4 ? 0 : 1000;
      end
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
      for (int link = 0; link < 4; link++) begin
        if (release_edges <= 5 + (late_level == link ? late_edges : 0) && lnk_port_up[link])
          fail($sformatf("lnk%0d_port_up is high after edge %0d after the core reset", link, release_edges - 1));
        if (release_edges >= 6 + (late_level == link ? late_edges : 0) && !lnk_port_up[link])
          fail($sformatf("lnk%0d_port_up is low after edge %0d after the core reset", link, release_edges - 1));
      end
      if (links_up_after_reset < 0 && &up_possible)
        links_up_after_reset = cycle;
      if (ready_after_reset == 0 && fab_tx_ready) begin
        ready_after_reset = cycle;
        ready_offered = fab_tx_valid;
      end
    end

    // no transfer before every link has had the flit that can bring it up
    if (fab_tx_ready && !port_reset && !(&up_possible))
      fail($sformatf("fab_tx_ready is high while links %b have not had the flit that brings them up", ~up_possible));

    if (cycle > watchdog)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // peers by number
  task automatic peer_errors(input int link, input int send, input int receive, input int kind3);
    case (link)
      0: u_peer0.set_errors(send, receive, kind3);
      1: u_peer1.set_errors(send, receive, kind3);
      2: u_peer2.set_errors(send, receive, kind3);
      default: u_peer3.set_errors(send, receive, kind3);
    endcase
  endtask

  task automatic peer_update_delay(input int link, input int delay);
    case (link)
      0: u_peer0.set_update_delay(delay);
      1: u_peer1.set_update_delay(delay);
      2: u_peer2.set_update_delay(delay);
      default: u_peer3.set_update_delay(delay);
    endcase
  endtask

  task automatic peer_credit_return(input int link, input int percent);
    case (link)
      0: u_peer0.set_credit_return(percent);
      1: u_peer1.set_credit_return(percent);
      2: u_peer2.set_credit_return(percent);
      default: u_peer3.set_credit_return(percent);
    endcase
  endtask

  task automatic peer_corrupt_updates(input int link, input int dest, input int count);
    case (link)
      0: u_peer0.corrupt_updates(dest, count);
      1: u_peer1.corrupt_updates(dest, count);
      2: u_peer2.corrupt_updates(dest, count);
      default: u_peer3.corrupt_updates(dest, count);
    endcase
  endtask

  task automatic peer_link(input int link, input int delay, input int answer);
    case (link)
      0: u_peer0.set_link(delay, answer);
      1: u_peer1.set_link(delay, answer);
      2: u_peer2.set_link(delay, answer);
      default: u_peer3.set_link(delay, answer);
    endcase
  endtask

  task automatic peer_grant_delay(input int link, input int delay);
    case (link)
      0: u_peer0.set_grant_delay(delay);
      1: u_peer1.set_grant_delay(delay);
      2: u_peer2.set_grant_delay(delay);
      default: u_peer3.set_grant_delay(delay);
    endcase
  endtask

  task automatic peer_hold_acks(input int link, input int count);
    case (link)
      0: u_peer0.hold_acks(count);
      1: u_peer1.hold_acks(count);
      2: u_peer2.hold_acks(count);
      default: u_peer3.hold_acks(count);
    endcase
  endtask

  task automatic peer_release_acks(input int link);
    case (link)
      0: u_peer0.release_acks();
      1: u_peer1.release_acks();
      2: u_peer2.release_acks();
      default: u_peer3.release_acks();
    endcase
  endtask

  task automatic peer_watch_replay(input int link);
    case (link)
      0: u_peer0.watch_replay();
      1: u_peer1.watch_replay();
      2: u_peer2.watch_replay();
      default: u_peer3.watch_replay();
    endcase
  endtask

  task automatic peer_lose_acks(input int link);
    case (link)
      0: u_peer0.lose_acks();
      1: u_peer1.lose_acks();
      2: u_peer2.lose_acks();
      default: u_peer3.lose_acks();
    endcase
  endtask

  task automatic peer_expect_nak_replays(input int link, input bit due);
    case (link)
      0: u_peer0.expect_nak_replays(due);
      1: u_peer1.expect_nak_replays(due);
      2: u_peer2.expect_nak_replays(due);
      default: u_peer3.expect_nak_replays(due);
    endcase
  endtask

  task automatic peer_prompt_after_reset(input int link, input bit due);
    case (link)
      0: u_peer0.expect_prompt_flit(due);
      1: u_peer1.expect_prompt_flit(due);
      2: u_peer2.expect_prompt_flit(due);
      default: u_peer3.expect_prompt_flit(due);
    endcase
  endtask

  task automatic peer_defaults(input int link);
    case (link)
      0: u_peer0.defaults();
      1: u_peer1.defaults();
      2: u_peer2.defaults();
      default: u_peer3.defaults();
    endcase
  endtask

  function automatic logic [8:0] peer_expected(input int link);
    case (link)
      0: return u_peer0.expected;
      1: return u_peer1.expected;
      2: return u_peer2.expected;
      default: return u_peer3.expected;
    endcase
  endfunction

  task automatic peer_corrupt_next_data(input int link);
    case (link)
      0: u_peer0.corrupt_next_data();
      1: u_peer1.corrupt_next_data();
      2: u_peer2.corrupt_next_data();
      default: u_peer3.corrupt_next_data();
    endcase
  endtask

  task automatic peer_stale_total(input int link, input int dest);
    case (link)
      0: u_peer0.send_stale_total(dest);
      1: u_peer1.send_stale_total(dest);
      2: u_peer2.send_stale_total(dest);
      default: u_peer3.send_stale_total(dest);
    endcase
  endtask

  // register ring: every access goes through one process, so that the access task is built once
  bit          ring_request_write;
  int          ring_request_node;
  int          ring_request_address;
  logic [31:0] ring_request_data;
  int          ring_request_lead;
  int          ring_request_wait;
  logic [31:0] ring_response_data;
  logic [23:0] ring_response_head;
  bit          ring_response_answered;
  int          ring_requested = 0;
  int          ring_served = 0;

  initial forever begin
    wait (ring_requested != ring_served);
    u_ring.access(ring_request_write, ring_request_node, ring_request_address, ring_request_data, ring_request_lead,
                  ring_request_wait, ring_response_data, ring_response_head, ring_response_answered);
    ring_served++;
  end

  task automatic ring_transfer(input bit write, input int node, input int address, input logic [31:0] write_data,
                               input int release_lead, input int wait_limit,
                               output logic [31:0] read_data, output logic [23:0] head, output bit answered);
    ring_request_write = write;
    ring_request_node = node;
    ring_request_address = address;
    ring_request_data = write_data;
    ring_request_lead = release_lead;
    ring_request_wait = wait_limit;
    ring_requested++;
    wait (ring_served == ring_requested);
    read_data = ring_response_data;
    head = ring_response_head;
    answered = ring_response_answered;
  endtask

  // a response frame: B0 0, B1 {5'd0, error, 1, write}, B2 the index, data 0 with error
  function automatic void check_response(input bit write, input int node, input int address, input logic [23:0] head,
                                         input logic [31:0] data);
    if (head[23:16] != 8'd0 || head[15:11] != 5'd0 || head[9] != 1'b1 || head[8] != write || head[7:0] != 8'(address))
      fail($sformatf("ring response %h to a %s of node %0d register %0d does not match the request", head,
                     write ? "write" : "read", node, address));
    if (head[10] && data != 32'd0)
      fail($sformatf("error response of node %0d register %0d carries data %h", node, address, data));
  endfunction

  task automatic ring_access(input bit write, input int node, input int address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output bit error);
    bit answered;
    logic [23:0] head;
    ring_transfer(write, node, address, write_data, -1, RING_WAIT, read_data, head, answered);
    if (!answered)
      fail($sformatf("no ring response to a %s of node %0d register %0d", write ? "write" : "read", node, address));
    check_response(write, node, address, head, read_data);
    error = head[10];
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] value);
    bit error;
    ring_access(1'b0, node, address, 32'd0, value, error);
    if (error)
      fail($sformatf("ring read of node %0d register %0d answered with error", node, address));
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] value);
    logic [31:0] echo;
    bit error;
    ring_access(1'b1, node, address, value, echo, error);
    if (error)
      fail($sformatf("ring write of node %0d register %0d answered with error", node, address));
    if (echo != value)
      fail($sformatf("ring write of %h to node %0d register %0d answered with data %h", value, node, address, echo));
  endtask

  task automatic ring_expect(input int node, input int address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value !== expected)
      fail($sformatf("node %0d register %0d reads %h, expected %h", node, address, value, expected));
  endtask

  task automatic ring_expect_error(input bit write, input int node, input int address);
    logic [31:0] value;
    bit error;
    ring_access(write, node, address, 32'h0000_0003, value, error);
    if (!error)
      fail($sformatf("%s of node %0d register %0d was not answered with error", write ? "write" : "read", node, address));
  endtask

  // credit limit for the scoreboard: the larger value holds until the write has surely landed
  task automatic set_credit_limit(input int limit);
    if (limit > credit_limit)
      credit_limit = limit;
    ring_write(TOP_NODE, CREDIT_LIMIT, 32'(limit));
    run(64);
    credit_limit = limit;
  endtask

  // common steps
  task automatic wait_up(input int limit);
    for (int waited = 0; !(&link_up && fab_tx_ready); waited++) begin
      if (waited > limit)
        fail($sformatf("links %b up and fab_tx_ready %b after %0d cycles", link_up, fab_tx_ready, limit));
      @(posedge clk);
    end
  endtask

  task automatic start_port();
    rst_n = 1'b0;
    u_sink.set_ready(100, 1'b0);
    repeat (5) @(posedge ring_clk);
    u_ring.release_reset();
    run(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    credit_limit = 64;
    wait_up(1500);
  endtask

  // the next run of a list starts from the settings of a fresh bench
  task automatic next_run();
    drain(5000);
    for (int link = 0; link < 4; link++)
      peer_defaults(link);
    u_switch.defaults();
    four_links = 1'b1;
    adapters_follow = 1'b1;
    adapter_held = 4'd0;
    late_level = -1;
    run(LINK_SETTLE);
  endtask

  task automatic start_traffic(input int destinations, input int lanes, input int rx_rate);
    u_source.start(-1, 0, destinations, 0, lanes, 1'b0);
    u_switch.send(rx_rate, -1, 4'b1111);
  endtask

  task automatic stop_traffic();
    u_source.stop();
    u_switch.send(0, 0, 4'b1111);
  endtask

  // every flit of both directions arrives, and each adapter holds the port's whole receive grant
  task automatic drain(input int limit);
    stop_traffic();
    u_sink.set_ready(100, 1'b0);
    for (int waited = 0; !(u_source.idle() && u_score.tx_missing() == 0 && u_score.rx_missing() == 0); waited++) begin
      if (waited > limit)
        fail($sformatf("%0d transmitted and %0d received flits still missing %0d cycles after the traffic stopped",
                       u_score.tx_missing(), u_score.rx_missing(), limit));
      @(posedge clk);
    end
    run(LINK_SETTLE);
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][RX_CREDITS_HELD] != LINK_RX_CREDITS)
        fail($sformatf("adapter of link %0d holds and owes %0d link credits after the traffic, %0d granted",
                       link, peer_counts[link][RX_CREDITS_HELD], LINK_RX_CREDITS));
  endtask

  task automatic measure(input int cycles, output real tx_rate, output real rx_rate);
    int tx_start;
    int rx_start;
    tx_start = u_score.tx_flits;
    rx_start = u_score.rx_flits;
    run(cycles);
    tx_rate = real'(u_score.tx_flits - tx_start) / real'(cycles);
    rx_rate = real'(u_score.rx_flits - rx_start) / real'(cycles);
  endtask

  // A timer replay reaches the pins REPLAY_TIMEOUT to REPLAY_TIMEOUT + REPLAY_SLACK cycles after its start
  // point there, which is the last ack that moved the pointer or the first flit into an empty window.
  task automatic check_replay_time(input int link, input int start, input int timeout);
    int replayed;
    replayed = peer_counts[link][REPLAY_FIRST_OLD];
    if (start < 0 || replayed < 0)
      fail($sformatf("link %0d: no start point (%0d) or no replayed flit (%0d) to time", link, start, replayed));
    if (replayed - start < timeout || replayed - start > timeout + REPLAY_SLACK)
      fail($sformatf("link %0d replayed %0d cycles after its timer started, REPLAY_TIMEOUT %0d", link,
                     replayed - start, timeout));
  endtask

  task automatic core_reset(input int cycles);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    run(cycles);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  // runs
  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    realtime window_start;
    realtime window_end;
    int  taken_start [4];
    int  rx_start;
    int  tx_latency [4];
    int  rx_latency [16];
    logic [31:0] value;
    watchdog = cycle + 9000;
    u_switch.set_sequence_base(16'hf000);
    start_port();

    // first flit on an idle port, transmitted at each sequence residue and received at each
    // residue on each link
    for (int probe = 0; probe < 16; probe++) begin
      if (probe < 4) begin
        run(40);
        probe_requested++;
        u_source.start(1, 0, 1, 0, 1, 1'b0);
        for (int waited = 0; tx_probe_end < 0; waited++) begin
          if (waited > 200)
            fail("transmit probe flit never reached a link");
          @(posedge clk);
        end
        tx_latency[probe] = tx_probe_end - tx_probe_start;
      end
      run(40);
      probe_requested++;
      run(1);
      u_switch.send(1, 1, 4'b0001 << (probe / 4));
      for (int waited = 0; rx_probe_end < 0; waited++) begin
        if (waited > 200)
          fail("receive probe flit never reached fab_rx");
        @(posedge clk);
      end
      rx_latency[probe] = rx_probe_end - rx_probe_start;
      if ((probe < 4 && tx_latency[probe] != LATENCY_STAGES) || rx_latency[probe] != LATENCY_STAGES)
        fail($sformatf("probe %0d took %0d cycles to transmit and %0d to receive, %0d expected", probe,
                       tx_latency[probe % 4], rx_latency[probe], LATENCY_STAGES));
    end
    run(40);

    // sustained traffic over sixteen destinations
    for (int link = 0; link < 4; link++)
      taken_start[link] = peer_counts[link][DATA_TAKEN];
    rx_start = u_score.rx_flits;
    u_source.start(-1, 56, 16, 0, 4, 1'b0);
    u_switch.send(4, -1, 4'b1111);
    run(300);
    window_start = $realtime;
    measure(WORKLOAD_WINDOW, tx_rate, rx_rate);
    window_end = $realtime;
    drain(3000);

    // every window entry and reorder row wrapped ten times
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][DATA_TAKEN] - taken_start[link] < 2560)
        fail($sformatf("link %0d carried %0d flits, fewer than ten window wraps", link,
                       peer_counts[link][DATA_TAKEN] - taken_start[link]));
    if (u_score.rx_flits - rx_start < 5120)
      fail($sformatf("%0d flits received, fewer than ten reorder wraps", u_score.rx_flits - rx_start));
    ring_read(TOP_NODE, SEQUENCE, value);
    if (value[15:0] != 16'(u_score.tx_next) || value[31:16] != init_head + 16'(u_score.rx_expected - epoch_serial))
      fail($sformatf("SEQUENCE reads %h after the workload, expected %h", value,
                     {init_head + 16'(u_score.rx_expected - epoch_serial), 16'(u_score.tx_next)}));

    if (u_score.spray_checks < u_score.tx_next / 2)
      fail($sformatf("only %0d spray checks for %0d flits", u_score.spray_checks, u_score.tx_next));
    $display("FIGURE tx_flits_per_cycle %0.3f", tx_rate);
    $display("FIGURE rx_flits_per_cycle %0.3f", rx_rate);
    $display("FIGURE tx_latency_cycles %0d", tx_latency.max()[0]);
    $display("FIGURE rx_latency_cycles %0d", rx_latency.max()[0]);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
  endtask

  task automatic test_crc_errors();
    int  replays_start [4];
    int  replays_end [4];
    int  timer_start;
    real tx_rate;
    real rx_rate;
    logic [31:0] value;
    watchdog = cycle + 20000;
    start_port();

    // random crc errors and kind 3 flits towards the port, then both ways
    for (int link = 0; link < 4; link++)
      peer_errors(link, 8, 0, 1);
    u_source.start(-1, 24, 16, 0, 0, 1'b1);
    u_switch.send(4, -1, 4'b1111);
    run(600);
    for (int link = 0; link < 4; link++)
      peer_errors(link, 8, 8, 1);
    run(1000);
    drain(4000);
    for (int link = 0; link < 4; link++)
      peer_errors(link, 0, 0, 0);
    run(LINK_SETTLE);
    for (int link = 0; link < 4; link++) begin
      ring_expect(link + 1, CRC_ERRORS, 32'(peer_counts[link][SENT_CORRUPT]));
      ring_read(link + 1, REPLAYS, value);
      replays_start[link] = int'(value);
      if (peer_counts[link][DATA_NAKS] != 0 && value == 0)
        fail($sformatf("link %0d was sent %0d NAKs after dropped data flits and shows no replay", link,
                       peer_counts[link][DATA_NAKS]));
    end

    // lost final acks towards the port on each link, one timed replay each
    for (int link = 0; link < 4; link++) begin
      u_source.start(-1, 0, 16, 0, 4, 1'b0);
      run(200);
      peer_watch_replay(link);
      peer_lose_acks(link);
      run(20);
      u_source.stop();
      for (int waited = 0; peer_counts[link][LOSE_ACKS_OPEN] != 0; waited++) begin
        if (waited > 1000)
          fail($sformatf("link %0d never replayed after its final ack was lost", link));
        @(posedge clk);
      end
      check_replay_time(link, peer_counts[link][ACK_PROGRESS], 256);
      drain(500);
    end

    // lost final ack from the port on link 2: one replay by the peer, no NAK
    timer_start = peer_counts[2][TIMER_REPLAYS];
    u_switch.send(4, -1, 4'b1111);
    run(200);
    u_peer2.ignore_acks();
    run(20);
    u_switch.send(0, 0, 4'b1111);
    for (int waited = 0; peer_counts[2][IGNORE_ACKS_OPEN] != 0; waited++) begin
      if (waited > 1000)
        fail("peer of link 2 never replayed after the port's final ack was lost");
      @(posedge clk);
    end
    drain(500);
    run(300);
    if (peer_counts[2][TIMER_REPLAYS] - timer_start != 1)
      fail($sformatf("peer of link 2 replayed %0d times after one lost ack", peer_counts[2][TIMER_REPLAYS] - timer_start));

    // the rate recovers
    start_traffic(16, 4, 4);
    run(200);
    measure(1000, tx_rate, rx_rate);
    drain(2000);
    $display("rate after the lost acks: transmit %0.3f, receive %0.3f flits per cycle", tx_rate, rx_rate);
    if (tx_rate < 3.9 || rx_rate < 3.9)
      fail($sformatf("rate did not recover after lost acks: transmit %0.3f, receive %0.3f", tx_rate, rx_rate));
    for (int link = 0; link < 4; link++) begin
      ring_read(link + 1, REPLAYS, value);
      replays_end[link] = int'(value) - replays_start[link];
    end
    for (int link = 0; link < 4; link++) begin
      ring_expect(link + 1, CRC_ERRORS, 32'(peer_counts[link][SENT_CORRUPT]));
      if (replays_end[link] != 1)
        fail($sformatf("link %0d counted %0d replays after one lost ack, expected one", link, replays_end[link]));
    end
  endtask

  task automatic test_rx_backpressure();
    int changes_start;
    watchdog = cycle + 11000;
    start_port();

    // three active links on the receive side
    u_source.start(-1, 40, 16, 10, 0, 1'b0);
    u_switch.send(3, -1, 4'b0111);
    run(300);
    u_sink.set_ready(100, 1'b1);
    run(250);
    u_sink.set_ready(100, 1'b0);
    run(300);
    u_sink.set_ready(70, 1'b0);
    run(400);

    // ready in fixed patterns against beats of every length
    u_switch.send(3, -1, 4'b1111);
    u_sink.set_pattern(8'b0000_0010, 2);
    run(150);
    u_sink.set_pattern(8'b0000_0011, 3);
    run(150);
    u_sink.set_pattern(8'b0000_0101, 3);
    run(150);
    u_switch.send(2, -1, 4'b1111);
    u_sink.set_pattern(8'b0000_0111, 4);
    run(150);
    u_sink.set_pattern(8'b0001_1011, 5);
    run(150);
    u_sink.set_pattern(8'b0011_0011, 6);
    run(150);

    // light traffic, so that beats of different lengths meet in the skid entries
    changes_start = u_score.stalled_keep_changes;
    for (int rate = 1; rate <= 2; rate++) begin
      u_switch.send(rate, -1, 4'b1111);
      u_sink.set_pattern(8'b0000_0010, 2);
      run(150);
      u_sink.set_pattern(8'b0000_0110, 3);
      run(150);
      u_sink.set_ready(50, 1'b0);
      run(200);
    end
    $display("%0d beats held in their first cycle were followed by a beat of another length",
             u_score.stalled_keep_changes - changes_start);
    if (u_score.stalled_keep_changes - changes_start < 20)
      fail("too few beats of another length behind a held beat");

    // four links, the whole window stalled
    u_switch.send(4, -1, 4'b1111);
    u_sink.set_ready(100, 1'b1);
    run(400);
    u_sink.set_ready(100, 1'b0);
    run(300);
    u_switch.send(3, -1, 4'b1011);
    u_sink.set_ready(30, 1'b0);
    run(500);

    // a slow plane: the other links fill the reorder window ahead of the head
    u_switch.send(4, -1, 4'b1111);
    u_sink.set_ready(100, 1'b0);
    run(100);
    u_peer1.pause_data(300);
    run(600);
    drain(3000);
  endtask

  task automatic test_credits();
    int delays [4] = '{0, 13, 29, 47};
    int seen_start;
    int lost;
    int resumed;
    int bound;
    watchdog = cycle + 50000;

    // the first total of destination 3 after initialization is lost on every link
    for (int link = 0; link < 4; link++)
      peer_corrupt_updates(link, 3, 1);
    start_port();
    seen_start = u_score.seen_count[3];
    u_source.start(4, 3, 1, 0, 4, 1'b0);
    for (int waited = 0; u_score.seen_count[3] == seen_start; waited++) begin
      if (waited > 600)
        fail("destination 3 never started after its first total was lost");
      @(posedge clk);
    end
    lost = -1;
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][LOST_UPDATE_CYCLE] > lost)
        lost = peer_counts[link][LOST_UPDATE_CYCLE];
    if (lost < 0)
      fail("no total of destination 3 was lost at initialization");
    $display("destination 3 started %0d cycles after its first total was lost", u_score.last_seen_cycle[3] - lost);
    if (u_score.last_seen_cycle[3] - lost > 256)
      fail($sformatf("destination 3 started %0d cycles after its first total was lost", u_score.last_seen_cycle[3] - lost));
    drain(1000);

    // totals out of order across the links
    for (int link = 0; link < 4; link++)
      peer_update_delay(link, delays[link]);
    u_source.start(-1, 0, 8, 0, 0, 1'b1);
    u_switch.send(2, -1, 4'b1111);
    run(800);
    drain(2000);
    for (int link = 0; link < 4; link++)
      peer_update_delay(link, 0);
    run(150);

    // zero credits on one destination, then a lower limit
    set_credit_limit(16);
    u_switch.hold_totals(1'b1);
    run(20);
    seen_start = u_score.seen_count[3];
    u_source.start(-1, 3, 1, 0, 4, 1'b0);
    run(200);
    if (u_score.seen_count[3] - seen_start != 16)
      fail($sformatf("destination 3 sent %0d flits on 16 credits", u_score.seen_count[3] - seen_start));
    set_credit_limit(8);
    run(100);
    if (u_score.seen_count[3] - seen_start != 16)
      fail("destination 3 sent flits with no credit left");

    // the totals that return the credits are lost on every link
    for (int link = 0; link < 4; link++)
      peer_corrupt_updates(link, 3, 1);
    u_switch.hold_totals(1'b0);
    for (int waited = 0; u_score.seen_count[3] - seen_start == 16; waited++) begin
      if (waited > 1000)
        fail("destination 3 never resumed after its totals were lost");
      @(posedge clk);
    end
    lost = -1;
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][LOST_UPDATE_CYCLE] > lost)
        lost = peer_counts[link][LOST_UPDATE_CYCLE];
    resumed = u_score.last_seen_cycle[3];
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][CORRUPT_UPDATES_OPEN] != 0)
        fail($sformatf("link %0d never carried the total to be lost", link));
    $display("destination 3 resumed %0d cycles after its last lost total", resumed - lost);
    if (resumed - lost > 256)
      fail($sformatf("destination 3 resumed %0d cycles after a lost total", resumed - lost));
    drain(2000);

    // link credits returned slowly, then withheld
    u_source.start(-1, 16, 8, 0, 0, 1'b0);
    u_switch.send(2, -1, 4'b1111);
    for (int link = 0; link < 4; link++)
      peer_credit_return(link, 20 + 20 * link);
    run(300);
    for (int link = 0; link < 4; link++)
      peer_credit_return(link, 0);
    run(100);
    for (int link = 0; link < 4; link++)
      peer_credit_return(link, 100);
    drain(2000);

    // lost and late totals under load
    set_credit_limit(64);
    for (int link = 0; link < 4; link++) begin
      peer_update_delay(link, delays[3 - link]);
      peer_errors(link, 6, 0, 0);
    end
    u_source.start(-1, 8, 8, 0, 0, 1'b0);
    u_switch.send(1, -1, 4'b1111);
    run(1000);
    for (int link = 0; link < 4; link++)
      peer_errors(link, 0, 0, 0);
    drain(3000);
    $display("peak outstanding flits of one destination %0d, %0d stale totals, %0d cycles with two totals of one destination",
             u_score.peak_outstanding, u_score.stale_updates, u_score.crowded_updates);
    if (u_score.stale_updates == 0 || u_score.crowded_updates == 0)
      fail("the run delivered no stale total or no two totals of one destination in one cycle");

    // totals five ahead of the flits taken, which leave every count at zero
    run(100);
    for (int dest = 0; dest < 64; dest++)
      u_switch.add_to_total(dest, 5);
    run(300);

    // A limit of four on each destination in turn, in back-to-back beats of four flits, with each total
    // first on one link and 12 or more cycles later on the others. A total taken twice lets a beat
    // through early, and a count left above zero holds the destination below its limit.
    set_credit_limit(4);
    for (int dest = 0; dest < 64; dest++)
      u_score.peak_by_dest[dest] = 0;
    u_switch.send(2, -1, 4'b1111);
    for (int dest = 0; dest < 64; dest++)
      for (int first = 0; first < 4; first++) begin
        for (int link = 0; link < 4; link++)
          peer_update_delay(link, link == first ? 0 : 8 + 4 * ((link + 4 - first) % 4));
        u_source.start(-1, dest, 1, 0, 4, 1'b0);
        run(70);
        u_source.stop();
        for (int waited = 0; !u_source.idle(); waited++) begin
          if (waited > 200)
            fail($sformatf("the last beat to destination %0d was never taken", dest));
          @(posedge clk);
        end
        run(40);
      end
    drain(3000);
    bound = 0;
    for (int dest = 0; dest < 64; dest++)
      if (u_score.peak_by_dest[dest] == 4)
        bound++;
    if (bound != 64)
      fail($sformatf("only %0d of 64 destinations reached their limit of 4", bound));
  endtask

  task automatic test_link_disable();
    logic [31:0] value;
    int seq_at_disable;
    int data_at_disable;
    int new_start [4];
    int replayed_start [4];
    watchdog = cycle + 32000;
    start_port();
    start_traffic(16, 0, 4);
    run(500);

    // flits waiting for link credits keep the window from showing empty
    u_source.stop();
    u_switch.send(0, 0, 4'b1111);
    run(200);
    peer_credit_return(3, 0);
    u_source.start(40, 0, 16, 0, 4, 1'b0);
    run(200);
    ring_read(TOP_NODE, STATUS, value);
    if (value[11] != 1'b0)
      fail($sformatf("top STATUS %h shows link 3 drained while its flits wait for credits", value));
    ring_read(4, LINK_STATUS, value);
    if (value[2] != 1'b0)
      fail($sformatf("link 3 STATUS %h shows its window empty while its flits wait for credits", value));
    peer_credit_return(3, 100);
    start_traffic(16, 0, 4);
    run(300);

    // drain link 3, then disable it while receive traffic runs
    u_source.stop();
    for (int polls = 0; ; polls++) begin
      ring_read(TOP_NODE, STATUS, value);
      if (value[11])
        break;
      if (polls > 10)
        fail("window of link 3 never emptied");
    end
    four_links = 1'b0;
    ring_write(TOP_NODE, LINK_ENABLE, 32'h7);
    seq_at_disable = u_score.tx_next;
    data_at_disable = peer_counts[3][DATA_RECEIVED];
    u_source.start(-1, 0, 16, 0, 0, 1'b0);
    run(1000);
    if (peer_counts[3][DATA_RECEIVED] != data_at_disable)
      fail($sformatf("disabled link 3 carried %0d more data flits", peer_counts[3][DATA_RECEIVED] - data_at_disable));
    ring_expect(TOP_NODE, LINK_ENABLE, 32'h7);

    // enable it again
    ring_write(TOP_NODE, LINK_ENABLE, 32'hf);
    run(100);
    four_links = 1'b1;
    run(500);
    if (peer_counts[3][DATA_RECEIVED] == data_at_disable)
      fail("link 3 carried no data after it was enabled again");
    drain(3000);
    if (seq_at_disable == 0)
      fail("no traffic before the disable");

    // one to eight flits held unacknowledged on every link, then replayed twice by the timer
    for (int node = 1; node <= 4; node++)
      ring_write(node, REPLAY_TIMEOUT, 32'd400);
    for (int count = 1; count <= 8; count++) begin
      for (int link = 0; link < 4; link++) begin
        peer_hold_acks(link, 0);
        peer_watch_replay(link);
        new_start[link] = peer_counts[link][NEW_DATA];
        replayed_start[link] = peer_counts[link][REPLAYED_DATA];
      end
      u_source.start(count, 0, 16, 0, 4, 1'b0);
      for (int waited = 0; !held_flits(new_start, count); waited++) begin
        if (waited > 200)
          fail($sformatf("%0d flits on every link never reached the peers", count));
        @(posedge clk);
      end
      run(20);
      ring_read(TOP_NODE, STATUS, value);
      if (value[11:8] != 4'd0)
        fail($sformatf("top STATUS %h shows a window empty with %0d flits unacknowledged on each link", value, count));
      for (int link = 0; link < 4; link++) begin
        for (int waited = 0; peer_counts[link][REPLAYED_DATA] - replayed_start[link] < 2 * count; waited++) begin
          if (waited > 1000)
            fail($sformatf("link %0d never replayed its %0d unacknowledged flits twice", link, count));
          @(posedge clk);
        end
        check_replay_time(link, peer_counts[link][REPLAY_FIRST_NEW], 400);
      end
      run(4);
      for (int link = 0; link < 4; link++) begin
        if (peer_counts[link][REPLAYED_DATA] - replayed_start[link] != 2 * count)
          fail($sformatf("link %0d replayed %0d flits in two replays of %0d unacknowledged", link,
                         peer_counts[link][REPLAYED_DATA] - replayed_start[link], count));
        peer_release_acks(link);
      end
      run(40);
      ring_expect(TOP_NODE, STATUS, 32'h0f0f);
    end

    // a full window of 256 unacknowledged flits on every link
    for (int link = 0; link < 4; link++) begin
      peer_hold_acks(link, 0);
      new_start[link] = peer_counts[link][NEW_DATA];
    end
    u_source.start(-1, 0, 16, 0, 4, 1'b0);
    for (int waited = 0; !held_flits(new_start, 256); waited++) begin
      if (waited > 500)
        fail("the links never reached 256 unacknowledged flits");
      @(posedge clk);
    end
    run(100);
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][NEW_DATA] - new_start[link] != 256)
        fail($sformatf("link %0d sent %0d new flits with its acks held", link, peer_counts[link][NEW_DATA] - new_start[link]));
    ring_read(4, LINK_STATUS, value);
    if (value[2] != 1'b0)
      fail($sformatf("link 3 STATUS %h shows its window empty with 256 flits unacknowledged", value));
    for (int link = 0; link < 4; link++)
      peer_release_acks(link);
    run(300);
    drain(3000);
    ring_expect(TOP_NODE, STATUS, 32'h0f0f);
  endtask

  function automatic bit held_flits(input int start [4], input int count);
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][NEW_DATA] - start[link] != count)
        return 1'b0;
    return 1'b1;
  endfunction

  // core reset after failed links, then four links up and traffic again
  task automatic recover_by_core_reset();
    run(50);
    core_reset(60);
    for (int link = 0; link < 4; link++)
      peer_expect_nak_replays(link, 1'b1);
    wait_up(1500);
    four_links = 1'b1;
    ring_expect(TOP_NODE, STATUS, 32'h0f0f);
    start_traffic(8, 0, 4);
    run(600);
    drain(2000);
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    logic [31:0] replays_before;
    int data_before;
    watchdog = cycle + 30000;
    start_port();
    start_traffic(8, 0, 2);
    run(200);
    drain(2000);

    // single-bit error in a window entry of each link, read back by a replay
    for (int link = 0; link < 4; link++) begin
      ring_write(link + 1, ECC_INJECT, 32'h1);
      ring_expect(link + 1, ECC_INJECT, 32'h1);
      peer_corrupt_next_data(link);
      u_source.start(40, 0, 8, 0, 4, 1'b0);
      run(300);
      drain(2000);
      if (peer_counts[link][CORRUPT_DATA_OPEN] != 0)
        fail($sformatf("link %0d carried no data flit after the injection was armed", link));
      ring_expect(link + 1, ECC_CORRECTED, 32'd1);
      ring_expect(link + 1, ECC_UNCORRECTABLE, 32'd0);
      ring_expect(link + 1, ECC_INJECT, 32'd0);
      ring_expect(link + 1, LINK_STATUS, 32'h5);
    end

    // double-bit error in a window entry of link 2: the link fails
    four_links = 1'b0;
    peer_expect_nak_replays(2, 1'b0);
    ring_write(3, ECC_INJECT, 32'h2);
    u_peer2.corrupt_next_data();
    start_traffic(8, 0, 2);
    run(400);
    ring_read(3, LINK_STATUS, value);
    if (value[1] != 1'b1)
      fail($sformatf("link 2 STATUS %h after a double-bit window error, expected failed", value));
    ring_expect(3, ECC_UNCORRECTABLE, 32'd1);
    ring_read(TOP_NODE, STATUS, value);
    if (value[7:4] != 4'b0100 || value[12] != 1'b1)
      fail($sformatf("top STATUS %h after link 2 failed, expected link_failed 0100 and tx_fatal", value));
    data_before = peer_counts[2][DATA_RECEIVED];
    ring_read(3, REPLAYS, replays_before);
    run(600);
    if (peer_counts[2][DATA_RECEIVED] != data_before)
      fail("failed link 2 still sends data flits");
    ring_expect(3, REPLAYS, replays_before);

    // the receive direction still works, then recovery by core reset
    u_source.stop();
    u_switch.send(0, 0, 4'b1111);
    for (int waited = 0; u_score.rx_missing() != 0; waited++) begin
      if (waited > 2000)
        fail("receive traffic stalled after link 2 failed");
      @(posedge clk);
    end
    run(50);
    core_reset(60);
    peer_expect_nak_replays(2, 1'b1);
    wait_up(1500);
    four_links = 1'b1;
    ring_expect(TOP_NODE, STATUS, 32'h0f0f);
    ring_expect(3, ECC_UNCORRECTABLE, 32'd0);
    ring_expect(3, LINK_STATUS, 32'h5);
    start_traffic(8, 0, 4);
    run(600);
    drain(2000);

    // double-bit errors on the other three links, then a second recovery
    four_links = 1'b0;
    for (int link = 0; link < 4; link++)
      peer_expect_nak_replays(link, link == 2);
    for (int link = 0; link < 4; link++)
      if (link != 2) begin
        ring_write(link + 1, ECC_INJECT, 32'h2);
        peer_corrupt_next_data(link);
      end
    start_traffic(8, 0, 2);
    run(400);
    ring_read(TOP_NODE, STATUS, value);
    if (value[7:4] != 4'b1011 || value[12] != 1'b1)
      fail($sformatf("top STATUS %h after links 0, 1 and 3 failed, expected link_failed 1011 and tx_fatal", value));
    for (int link = 0; link < 4; link++)
      if (link != 2)
        ring_expect(link + 1, ECC_UNCORRECTABLE, 32'd1);
    u_source.stop();
    u_switch.send(0, 0, 4'b1111);
    for (int waited = 0; u_score.rx_missing() != 0; waited++) begin
      if (waited > 2000)
        fail("receive traffic stalled after links 0, 1 and 3 failed");
      @(posedge clk);
    end
    recover_by_core_reset();
  endtask

  task automatic flip_stored_bit(input int link, input logic [7:0] row, input int position);
    flip_link = link;
    flip_row = int'(row);
    flip_position = position;
    flips_requested++;
    repeat (2) @(posedge clk);
    if (flips_served != flips_requested)
      fail($sformatf("no window macro of link %0d flipped position %0d of row %0d (%0d flips asked, %0d made)",
                     link, position, row, flips_requested, flips_served));
  endtask

  // ECC_INJECT reaches data bits 0 and 1 only, so this run changes the stored words through the
  // back-door top: each position of the code word alone in its own held entry, all read back by one
  // replay on every link, then two positions in one entry.
  task automatic test_ecc_positions();
    localparam int POSITIONS = 159;
    localparam int FIRST_OF_PAIR [4] = '{5, 100, 151, 128};
    localparam int SECOND_OF_PAIR [4] = '{153, 140, 158, 63};
    logic [8:0] first [4];
    int new_start [4];
    int replayed_start [4];
    logic [31:0] value;
    watchdog = cycle + 40000;
    if (!backdoor_top)
      fail("ecc_positions flips stored bits and runs only under tl_port_ecc_tb");
    start_port();

    // the timer must not replay the entries while they are held and changed
    for (int node = 1; node <= 4; node++)
      ring_write(node, REPLAY_TIMEOUT, 32'd4095);

    // one held flit for each position on every link, a single-bit error in each
    for (int link = 0; link < 4; link++) begin
      peer_hold_acks(link, 0);
      first[link] = peer_expected(link);
      new_start[link] = peer_counts[link][NEW_DATA];
    end
    u_source.start(POSITIONS, 0, 16, 0, 4, 1'b0);
    for (int waited = 0; !held_flits(new_start, POSITIONS); waited++) begin
      if (waited > 2000)
        fail($sformatf("%0d flits on every link never reached the peers", POSITIONS));
      @(posedge clk);
    end
    run(LINK_SETTLE);
    for (int link = 0; link < 4; link++) begin
      if (peer_expected(link) != first[link] + 9'(POSITIONS))
        fail($sformatf("link %0d holds lseq %0d up to %0d, expected %0d flits", link, first[link],
                       peer_expected(link), POSITIONS));
      for (int position = 0; position < POSITIONS; position++)
        flip_stored_bit(link, 8'(first[link] + 9'(position)), position);
    end

    // The peer drops the next flit and NAKs the first held one, so one replay reads every changed
    // entry. Each replayed flit must match its first copy at the peer.
    for (int link = 0; link < 4; link++) begin
      peer_watch_replay(link);
      replayed_start[link] = peer_counts[link][REPLAYED_DATA];
      peer_corrupt_next_data(link);
    end
    u_source.start(1, 0, 16, 0, 4, 1'b0);
    for (int link = 0; link < 4; link++)
      for (int waited = 0; peer_counts[link][REPLAYED_DATA] - replayed_start[link] < POSITIONS + 1; waited++) begin
        if (waited > 2000)
          fail($sformatf("link %0d replayed %0d of its %0d held flits", link,
                         peer_counts[link][REPLAYED_DATA] - replayed_start[link], POSITIONS + 1));
        @(posedge clk);
      end
    for (int link = 0; link < 4; link++)
      peer_release_acks(link);
    drain(3000);
    for (int link = 0; link < 4; link++) begin
      ring_expect(link + 1, ECC_CORRECTED, 32'(POSITIONS));
      ring_expect(link + 1, ECC_UNCORRECTABLE, 32'd0);
      ring_expect(link + 1, REPLAYS, 32'd1);
      ring_expect(link + 1, LINK_STATUS, 32'h5);
    end

    // two positions in one held entry on every link: the replay stops there and every link fails
    four_links = 1'b0;
    for (int link = 0; link < 4; link++) begin
      peer_expect_nak_replays(link, 1'b0);
      peer_hold_acks(link, 0);
      first[link] = peer_expected(link);
      new_start[link] = peer_counts[link][NEW_DATA];
    end
    u_source.start(1, 0, 16, 0, 4, 1'b0);
    for (int waited = 0; !held_flits(new_start, 1); waited++) begin
      if (waited > 200)
        fail("a flit on every link never reached the peers");
      @(posedge clk);
    end
    for (int link = 0; link < 4; link++) begin
      flip_stored_bit(link, first[link][7:0], FIRST_OF_PAIR[link]);
      flip_stored_bit(link, first[link][7:0], SECOND_OF_PAIR[link]);
      peer_corrupt_next_data(link);
    end
    u_source.start(1, 0, 16, 0, 4, 1'b0);
    run(400);
    ring_read(TOP_NODE, STATUS, value);
    if (value[7:4] != 4'b1111 || value[12] != 1'b1)
      fail($sformatf("top STATUS %h after a double-bit error on every link, expected link_failed 1111 and tx_fatal", value));
    for (int link = 0; link < 4; link++) begin
      ring_expect(link + 1, ECC_UNCORRECTABLE, 32'd1);
      ring_expect(link + 1, ECC_CORRECTED, 32'(POSITIONS));
      peer_release_acks(link);
    end

    // recovery by core reset
    u_source.stop();
    recover_by_core_reset();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    int restarts_before [4];
    int epochs_before;
    int epochs_start;
    watchdog = cycle + 14000;
    epochs_start = u_score.epochs;
    start_port();
    set_credit_limit(100);
    ring_write(1, REPLAY_TIMEOUT, 32'd300);
    start_traffic(16, 0, 4);
    run(600);

    // reset in mid-traffic, with the source still offering its beat
    for (int link = 0; link < 4; link++)
      restarts_before[link] = peer_counts[link][RESTARTS];
    fork
      core_reset(1000);
      begin
        run(40);
        ring_expect_error(1'b0, TOP_NODE, ID);
        ring_expect_error(1'b1, 3, REPLAY_TIMEOUT);
      end
    join
    credit_limit = 64;

    // a ring access right after the release may be answered with error and repeated
    for (int tries = 0; ; tries++) begin
      ring_access(1'b0, 2, ID, 32'd0, value, error);
      if (!error)
        break;
      if (tries == 2)
        fail("ring read after the core reset answered with error three times");
    end
    if (value != 32'h544c_4c01)
      fail($sformatf("ID of node 2 reads %h right after the core reset", value));
    wait_up(1500);
    run(2);
    if (ready_after_reset < 0)
      fail("fab_tx_ready never rose after the reset");
    if (!ready_offered)
      fail("no beat was offered when fab_tx_ready first rose after the reset");
    $display("fab_tx_ready rose %0d cycles after the last link had the flit that brings it up",
             ready_after_reset - links_up_after_reset);
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][RESTARTS] - restarts_before[link] != 1)
        fail($sformatf("peer of link %0d restarted %0d times on one core reset", link,
                       peer_counts[link][RESTARTS] - restarts_before[link]));
    run(800);
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'd64);
    ring_expect(1, REPLAY_TIMEOUT, 32'd256);
    ring_expect(3, REPLAY_TIMEOUT, 32'd256);
    drain(3000);
    if (u_score.epochs != epochs_start + 2)
      fail("the reset was not seen by the scoreboard");

    // core resets of the shortest legal length across a write in flight: the write is answered,
    // and one answered with error leaves the reset value
    for (int offset = 6; offset <= 18; offset += 3) begin
      fork
        ring_access(1'b1, 2, REPLAY_TIMEOUT, 32'd500, value, error);
        begin
          repeat (offset) @(posedge ring_clk);
          core_reset(45);
        end
      join
      wait_up(1500);
      ring_read(2, REPLAY_TIMEOUT, value);
      if (error && value != 32'd256)
        fail($sformatf("a write answered with error during a core reset left REPLAY_TIMEOUT at %0d", value));
      if (value != 32'd256 && value != 32'd500)
        fail($sformatf("REPLAY_TIMEOUT reads %0d after a write of 500 across a core reset", value));
    end

    // scan_mode holds every synchronized core reset inactive, so a reset pulse then changes nothing
    set_credit_limit(100);
    epochs_before = u_score.epochs;
    for (int link = 0; link < 4; link++)
      restarts_before[link] = peer_counts[link][RESTARTS];
    start_traffic(16, 0, 4);
    run(200);
    scan_mode = 1'b1;
    run(2);
    core_reset(50);
    run(5);
    scan_mode = 1'b0;
    run(200);
    drain(3000);
    if (u_score.epochs != epochs_before || total_restarts() != restarts_before.sum())
      fail("a core reset pulse with scan_mode high reset the port");
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'd100);
  endtask

  // traffic of the new epoch both ways after a reset
  task automatic wait_traffic(input int limit);
    for (int waited = 0; u_score.rx_expected - epoch_serial < 16 || u_score.tx_arrived_count < 16; waited++) begin
      if (waited > limit)
        fail($sformatf("%0d received and %0d transmitted flits %0d cycles after the links came up",
                       u_score.rx_expected - epoch_serial, u_score.tx_arrived_count, limit));
      @(posedge clk);
    end
  endtask

  task automatic test_peer_restart();
    logic [15:0] head;
    logic [31:0] random_state;
    int first;
    int restarts_before [4];
    int epochs_start;
    watchdog = cycle + 40000;
    epochs_start = u_score.epochs;
    for (int link = 0; link < 4; link++)
      peer_link(link, 4, -1);
    start_port();
    start_traffic(16, 0, 4);
    run(200);

    // Each core reset is seen by the peers only through the port's INIT. Every reorder row
    // takes the head once, each link comes up first in turn, and the first link credit comes
    // up to four edges after the adapter has seen the port up.
    random_state = 32'h2545_f491;
    for (int round = 0; round < 128; round++) begin
      random_state = xorshift32(random_state);
      head = {random_state[15:9], 7'(round), random_state[1:0]};
      u_switch.request_head(head);
      first = round % 4;
      for (int link = 0; link < 4; link++) begin
        peer_link(link, 4, 2 + 20 * ((link + 4 - first) % 4));
        peer_grant_delay(link, (round + link) % 5);
        restarts_before[link] = peer_counts[link][RESTARTS];
      end
      core_reset(45 + round % 5);
      wait_up(1500);
      if (init_head != head)
        fail($sformatf("the peers announced head %h, %h was asked for", init_head, head));
      for (int link = 0; link < 4; link++)
        if (peer_counts[link][RESTARTS] - restarts_before[link] != 1)
          fail($sformatf("peer of link %0d restarted %0d times on one core reset", link,
                         peer_counts[link][RESTARTS] - restarts_before[link]));
      wait_traffic(400);
    end
    drain(3000);
    if (u_score.epochs - epochs_start != 129)
      fail($sformatf("%0d epochs seen by the scoreboard, 129 expected", u_score.epochs - epochs_start));
  endtask

  task automatic test_reset_in_init();
    int restarts_before;
    int discarded_down;
    int discarded_up;
    int discarded_inits;
    watchdog = cycle + 15000;
    for (int link = 0; link < 4; link++)
      peer_link(link, 6, -1);
    start_port();
    start_traffic(16, 0, 4);
    run(300);

    // a second core reset at every point of the INIT exchange that follows the first, with
    // flits in flight both ways
    for (int offset = 0; offset <= 66; offset += 3) begin
      restarts_before = total_restarts();
      core_reset(45);
      for (int waited = 0; total_restarts() == restarts_before; waited++) begin
        if (waited > 300)
          fail("no peer restarted after a core reset");
        @(posedge clk);
      end
      run(offset);
      core_reset(45);
      wait_up(1500);
      wait_traffic(400);
      run(50);
    end
    drain(3000);
    discarded_down = 0;
    discarded_up = 0;
    discarded_inits = 0;
    for (int link = 0; link < 4; link++) begin
      discarded_down += peer_counts[link][DISCARDED_DOWN];
      discarded_up += peer_counts[link][DISCARDED_UP];
      discarded_inits += peer_counts[link][DISCARDED_INITS];
    end
    $display("the resets discarded %0d flits on the way to the port and %0d from it, %0d of them INIT",
             discarded_down, discarded_up, discarded_inits);
    if (discarded_down == 0 || discarded_up == 0 || discarded_inits == 0)
      fail("the resets found no flit, or no INIT, in flight");
  endtask

  function automatic int total_restarts();
    int total;
    total = 0;
    for (int link = 0; link < 4; link++)
      total += peer_counts[link][RESTARTS];
    return total;
  endfunction

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [23:0] head;
    bit answered;
    real tx_rate;
    real rx_rate;
    watchdog = cycle + 9000;
    start_port();
    set_credit_limit(100);
    ring_write(4, REPLAY_TIMEOUT, 32'd777);
    start_traffic(16, 4, 4);
    run(300);

    // ring reset while an access is on the ring
    fork
      ring_transfer(1'b0, 4, ID, 32'd0, -1, 2, value, head, answered);
      begin
        repeat (9) @(posedge ring_clk);
        u_ring.assert_reset();
      end
      measure(400, tx_rate, rx_rate);
    join
    if (answered)
      fail("the access cut by the ring reset was answered");

    // The synchronized ring reset rises after the fourth ring_clk edge, so the fifth edge is the
    // first at which the top node takes a byte.
    repeat (5) @(posedge ring_clk);
    ring_transfer(1'b0, TOP_NODE, CREDIT_LIMIT, 32'd0, 4, RING_WAIT, value, head, answered);
    if (!answered)
      fail("no response to a ring read whose first byte came at the fifth ring_clk edge after the ring reset");
    check_response(1'b0, TOP_NODE, CREDIT_LIMIT, head, value);
    if (head[10] || value != 32'd100)
      fail($sformatf("CREDIT_LIMIT reads %0d (error %b) after the ring reset, expected 100", value, head[10]));
    ring_expect(4, REPLAY_TIMEOUT, 32'd777);
    $display("rate across the ring reset: transmit %0.3f, receive %0.3f flits per cycle", tx_rate, rx_rate);
    if (tx_rate < 3.9 || rx_rate < 3.9)
      fail($sformatf("core traffic slowed during the ring reset: transmit %0.3f, receive %0.3f", tx_rate, rx_rate));

    // a write from the first to the fourth edge, still in reset, is ignored
    for (int lead = 0; lead <= 3; lead++) begin
      u_ring.assert_reset();
      repeat (5) @(posedge ring_clk);
      ring_transfer(1'b1, TOP_NODE, CREDIT_LIMIT, 32'd5, lead, 60, value, head, answered);
      if (answered)
        fail($sformatf("a write at ring_clk edge %0d after the ring reset was answered with %h", lead + 1, head));
    end
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'd100);
    run(300);
    drain(3000);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [23:0] head;
    bit answered;
    int errors_start;
    int errors_answered;
    int errors_end;
    watchdog = cycle + 55000;
    start_port();
    run(200);

    // reset values
    ring_expect(TOP_NODE, ID, 32'h544c_5001);
    ring_expect(TOP_NODE, LINK_ENABLE, 32'hf);
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'd64);
    ring_expect(TOP_NODE, STATUS, 32'h0f0f);
    ring_expect(TOP_NODE, SEQUENCE, {init_head, 16'd0});
    for (int node = 1; node <= 4; node++) begin
      ring_expect(node, ID, 32'h544c_4c01);
      ring_expect(node, REPLAY_TIMEOUT, 32'd256);
      ring_expect(node, LINK_STATUS, 32'h5);
      for (int address = CRC_ERRORS; address <= ECC_INJECT; address++)
        ring_expect(node, address, 32'd0);
    end

    // writes, with bits beyond each field
    ring_write(TOP_NODE, LINK_ENABLE, 32'hffff_fff5);
    ring_expect(TOP_NODE, LINK_ENABLE, 32'h5);
    ring_write(TOP_NODE, CREDIT_LIMIT, 32'hffff_ff00);
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'h4);
    ring_write(TOP_NODE, CREDIT_LIMIT, 32'ha5a5_5aaa);
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'h2a);
    for (int node = 1; node <= 4; node++) begin
      pattern = 32'hffff_0000 | 32'(node << 12) | 32'h0a5;
      ring_write(node, REPLAY_TIMEOUT, pattern);
      ring_expect(node, REPLAY_TIMEOUT, pattern & 32'hfff);
      for (int address = CRC_ERRORS; address <= ECC_UNCORRECTABLE; address++) begin
        pattern = 32'h5a5a_0000 | 32'(node << 12) | 32'(address << 8) | 32'h0c3;
        ring_write(node, address, pattern);
        ring_expect(node, address, pattern & 32'hffff);
      end
      ring_write(node, ECC_INJECT, 32'hffff_fffc | 32'(node));
      ring_expect(node, ECC_INJECT, 32'(node & 3));
    end
    ring_write(1, REPLAY_TIMEOUT, 32'hffff_f000);
    ring_expect(1, REPLAY_TIMEOUT, 32'd1);

    // read-only registers ignore writes
    ring_write(TOP_NODE, ID, 32'h0);
    ring_write(TOP_NODE, STATUS, 32'h0);
    ring_write(TOP_NODE, SEQUENCE, 32'hffff_ffff);
    ring_expect(TOP_NODE, ID, 32'h544c_5001);
    for (int node = 1; node <= 4; node++) begin
      ring_write(node, ID, 32'h0);
      ring_write(node, LINK_STATUS, 32'hffff_ffff);
      ring_expect(node, ID, 32'h544c_4c01);
    end

    // back to working values
    ring_write(TOP_NODE, LINK_ENABLE, 32'hf);
    ring_write(TOP_NODE, CREDIT_LIMIT, 32'd64);
    for (int node = 1; node <= 4; node++)
      ring_write(node, ECC_INJECT, 32'd0);
    ring_expect(TOP_NODE, STATUS, 32'h0f0f);
    ring_expect(TOP_NODE, SEQUENCE, {init_head, 16'd0});

    // unmapped registers, and a request beyond the port's last node
    ring_expect_error(1'b0, TOP_NODE, 5);
    ring_expect_error(1'b1, TOP_NODE, 255);
    for (int node = 1; node <= 4; node++)
      ring_expect_error(node[0], node, node == 4 ? 255 : 8);
    ring_expect(TOP_NODE, LINK_ENABLE, 32'hf);
    ring_transfer(1'b1, 7, 1, 32'h1234_5678, -1, RING_WAIT, value, head, answered);
    if (!answered || head != 24'h02_01_01 || value != 32'h1234_5678)
      fail($sformatf("request to hop 7 came back as %h %h, expected the request with hop 2", head, value));

    // sequence numbers after some traffic
    u_source.start(11, 5, 3, 0, 0, 1'b0);
    u_switch.send(3, 50, 4'b1111);
    run(300);
    drain(1000);
    ring_expect(TOP_NODE, SEQUENCE, {init_head + 16'd50, 16'(u_score.tx_next)});

    // a write racing the crc error count of link 1: the write wins
    u_switch.send(4, -1, 4'b1111);
    peer_errors(1, 1000, 0, 0);
    run(100);
    errors_start = peer_counts[1][SENT_CORRUPT];
    ring_write(2, CRC_ERRORS, 32'h1000);
    errors_answered = peer_counts[1][SENT_CORRUPT];
    run(50);
    peer_errors(1, 0, 0, 0);
    run(LINK_SETTLE);
    errors_end = peer_counts[1][SENT_CORRUPT];
    drain(3000);
    ring_read(2, CRC_ERRORS, value);
    if (int'(value) < 32'h1000 + errors_end - errors_answered || int'(value) > 32'h1000 + errors_end - errors_start)
      fail($sformatf("CRC_ERRORS reads %h after a write of 1000 racing %0d errors, expected %h to %h", value,
                     errors_end - errors_start, 32'h1000 + errors_end - errors_answered, 32'h1000 + errors_end - errors_start));

    // the count saturates
    ring_write(2, CRC_ERRORS, 32'hfff0);
    u_switch.send(4, -1, 4'b1111);
    peer_errors(1, 1000, 0, 0);
    run(150);
    peer_errors(1, 0, 0, 0);
    drain(3000);
    if (peer_counts[1][SENT_CORRUPT] - errors_end < 16)
      fail("too few errors to saturate CRC_ERRORS");
    ring_expect(2, CRC_ERRORS, 32'hffff);
  endtask

  task automatic test_single_dest();
    real tx_rate;
    real rx_rate;
    watchdog = cycle + 6000;
    start_port();
    u_source.start(-1, 9, 1, 0, 4, 1'b0);
    run(300);
    measure(1500, tx_rate, rx_rate);
    drain(2000);
    $display("FIGURE single_dest_flits_per_cycle %0.3f", tx_rate);
    if (tx_rate == 0.0)
      fail("a single destination made no progress");
  endtask

  // With no link credit returned on one link, the port sends on every link credit that it holds
  // there and then keeps for that link what its transmit FIFO and the top's stages hold, one flit
  // of every beat of four. A lost boundary credit of that link lowers the count.
  task automatic hold_link_credits(output int kept [4]);
    int beats_start;
    int sent_start;
    int last;
    for (int link = 0; link < 4; link++) begin
      peer_credit_return(link, 0);
      sent_start = peer_counts[link][NEW_DATA];
      beats_start = u_source.beats_sent;
      u_source.start(-1, 0, 16, 0, 4, 1'b0);
      last = -1;
      for (int quiet = 0; quiet < 100; quiet++) begin
        if (u_source.beats_sent != last) begin
          last = u_source.beats_sent;
          quiet = 0;
        end
        if (cycle > watchdog - 100)
          fail($sformatf("the port never stopped taking beats with no link credit returned on link %0d", link));
        @(posedge clk);
      end
      if (peer_counts[link][TX_CREDITS_HELD] != 0)
        fail($sformatf("the port left %0d link credits of link %0d unused with flits waiting",
                       peer_counts[link][TX_CREDITS_HELD], link));
      kept[link] = u_source.beats_sent - beats_start - (peer_counts[link][NEW_DATA] - sent_start);
      u_source.stop();
      peer_credit_return(link, 100);
      drain(3000);
    end
    $display("the port keeps %0d, %0d, %0d and %0d flits for a link with no link credit", kept[0], kept[1], kept[2], kept[3]);
  endtask

  task automatic reset_adapters(input logic [3:0] links, input int cycles);
    #(period_ns * 0.4);
    adapter_held = adapter_held | links;
    run(cycles);
    #(period_ns * 0.6);
    adapter_held = adapter_held & ~links;
  endtask

  function automatic int total_count(input int counter);
    int total;
    total = 0;
    for (int link = 0; link < 4; link++)
      total += peer_counts[link][counter];
    return total;
  endfunction

  task automatic test_adapter_reset();
    int baseline [4];
    int kept [4];
    int new_start [4];
    int taken_start [4];
    int resets_start;
    int discarded_start;
    logic [3:0] links;
    watchdog = cycle + 40000;
    start_port();
    adapters_follow = 1'b0;
    hold_link_credits(baseline);
    resets_start = total_count(ADAPTER_RESETS);
    discarded_start = total_count(DISCARDED_DOWN) + total_count(DISCARDED_UP);
    for (int link = 0; link < 4; link++)
      peer_prompt_after_reset(link, 1'b1);
    start_traffic(16, 4, 4);
    run(300);

    // each link alone, then all four, for 3 to 26 cycles in mid-traffic
    for (int round = 0; round < 12; round++) begin
      links = round < 8 ? 4'b0001 << (round % 4) : 4'b1111;
      for (int link = 0; link < 4; link++) begin
        new_start[link] = peer_counts[link][NEW_DATA];
        taken_start[link] = peer_counts[link][DATA_TAKEN];
      end
      reset_adapters(links, 3 + (round * 7) % 24);
      for (int waited = 0; !links_progress(new_start, taken_start, 32); waited++) begin
        if (waited > 2000)
          fail($sformatf("traffic did not resume on every link after adapters %b were reset", links));
        @(posedge clk);
      end
      run(40 + (round * 13) % 60);
    end
    drain(4000);
    for (int link = 0; link < 4; link++)
      peer_prompt_after_reset(link, 1'b0);
    hold_link_credits(kept);
    if (kept != baseline)
      fail($sformatf("the port keeps %p flits for a link with no link credit after the adapter resets, %p before",
                     kept, baseline));
    if (total_count(ADAPTER_RESETS) - resets_start != 24)
      fail($sformatf("%0d adapter resets seen, 24 made", total_count(ADAPTER_RESETS) - resets_start));
    $display("the adapter resets lost %0d flits in flight, go-back-N resent them",
             total_count(DISCARDED_DOWN) + total_count(DISCARDED_UP) - discarded_start);
    if (total_count(DISCARDED_DOWN) + total_count(DISCARDED_UP) == discarded_start)
      fail("the adapter resets found no flit in flight");
  endtask

  function automatic bit links_progress(input int new_start [4], input int taken_start [4], input int count);
    for (int link = 0; link < 4; link++)
      if (peer_counts[link][NEW_DATA] - new_start[link] < count || peer_counts[link][DATA_TAKEN] - taken_start[link] < count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_core_reset_adapter_live();
    int baseline [4];
    int kept [4];
    int restarts_before [4];
    int resets_start;
    int old_start;
    watchdog = cycle + 30000;
    start_port();
    adapters_follow = 1'b0;
    hold_link_credits(baseline);
    resets_start = total_count(ADAPTER_RESETS);
    old_start = u_score.old_flits;
    start_traffic(16, 4, 4);
    run(300);

    // rst_n alone in mid-traffic, over links of several lengths
    for (int round = 0; round < 4; round++) begin
      for (int link = 0; link < 4; link++) begin
        restarts_before[link] = peer_counts[link][RESTARTS];
        peer_link(link, 2 + round + link, -1);
      end
      core_reset(45 + 7 * round);
      wait_up(1500);
      for (int link = 0; link < 4; link++)
        if (peer_counts[link][RESTARTS] - restarts_before[link] != 1)
          fail($sformatf("peer of link %0d restarted %0d times on one core reset", link,
                         peer_counts[link][RESTARTS] - restarts_before[link]));
      wait_traffic(400);
      run(100 + 37 * round);
    end
    drain(3000);
    hold_link_credits(kept);
    if (kept != baseline)
      fail($sformatf("the port keeps %p flits for a link with no link credit after the core resets, %p before", kept,
                     baseline));
    if (total_count(ADAPTER_RESETS) != resets_start)
      fail("an adapter was reset");
    $display("%0d flits from before the resets reached the peers after them", u_score.old_flits - old_start);
  endtask

  task automatic test_rx_stall_totals();
    int seen_start;
    int replays_start;
    watchdog = cycle + 20000;
    start_port();
    set_credit_limit(16);

    // the fabric takes nothing while the switch sends at full rate, so the port's receive side fills
    replays_start = total_count(TIMER_REPLAYS);
    u_sink.set_ready(100, 1'b1);
    u_switch.send(4, -1, 4'b1111);
    run(800);

    // Eight beats of four to one destination at a limit of 16: the last four need totals that
    // arrive while the receive side is full.
    seen_start = u_score.seen_count[5];
    u_source.start(8, 5, 1, 0, 4, 1'b0);
    for (int waited = 0; u_score.seen_count[5] - seen_start < 32; waited++) begin
      if (waited > 3000)
        fail($sformatf("only %0d of 32 flits to destination 5 left with the fabric receive stream held",
                       u_score.seen_count[5] - seen_start));
      @(posedge clk);
    end
    if (fab_rx_ready)
      fail("fab_rx_ready rose before the beats that needed new totals had left");
    $display("the flits that needed new totals left after %0d peer timer replays in the stall",
             total_count(TIMER_REPLAYS) - replays_start);
    if (total_count(TIMER_REPLAYS) == replays_start)
      fail("the peers never replayed, so the port's receive side was not full");
    u_sink.set_ready(100, 1'b0);
    drain(6000);
    $display("%0d NAKs for flits dropped for want of room", total_count(ROOM_NAKS));
  endtask

  task automatic test_stale_total();
    int far_start;
    watchdog = cycle + 12000;
    start_port();

    // One destination held to a limit of 16, moving about half a flit a cycle, while the totals of
    // link 3 lag by 400 cycles, about 190 flits. Eight bits would read such a total as ahead and
    // return credits that the destination has not freed, which a burst of four cycles then uses.
    set_credit_limit(16);
    peer_update_delay(3, 400);
    far_start = u_score.far_stale_updates;
    u_source.start(-1, 0, 1, 0, 4, 1'b0);
    u_switch.send(2, -1, 4'b1111);
    run(2500);
    drain(3000);
    peer_update_delay(3, 0);
    $display("%0d totals more than 128 behind the held one, peak outstanding %0d", u_score.far_stale_updates - far_start,
             u_score.peak_outstanding);
    if (u_score.far_stale_updates - far_start < 100)
      fail("too few totals more than 128 behind the held one");
  endtask

  function automatic bit buffers_empty(input int destinations);
    for (int dest = 0; dest < destinations; dest++)
      if (u_switch.occupancy(dest) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit buffers_full(input int destinations);
    for (int dest = 0; dest < destinations; dest++)
      if (u_switch.occupancy(dest) != credit_limit)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_reset_full_dest();
    int seen_start [16];
    watchdog = cycle + 30000;
    start_port();

    // destinations 0 to 15 stop emptying their buffers, which fill to the limit, and the port is
    // then reset, with the adapters running on and then with them
    for (int round = 0; round < 2; round++) begin
      for (int waited = 0; !buffers_empty(16); waited++) begin
        if (waited > 2000)
          fail("the destination buffers never emptied");
        @(posedge clk);
      end
      u_switch.set_drain(0, 64'h0000_0000_0000_ffff);
      u_source.start(-1, 0, 16, 0, 4, 1'b0);
      for (int waited = 0; !buffers_full(16); waited++) begin
        if (waited > 2000)
          fail("the destination buffers never filled");
        @(posedge clk);
      end
      run(50);
      adapters_follow = round == 1;
      u_switch.set_drain(8, 64'd0);
      core_reset(50);
      wait_up(1500);
      for (int dest = 0; dest < 16; dest++)
        seen_start[dest] = u_score.seen_count[dest];
      run(1500);
      drain(3000);
      u_switch.set_drain(0, 64'd0);
      for (int dest = 0; dest < 16; dest++)
        if (u_score.seen_count[dest] - seen_start[dest] < 2 * credit_limit)
          fail($sformatf("destination %0d took %0d flits after the reset", dest, u_score.seen_count[dest] - seen_start[dest]));
    end
    adapters_follow = 1'b1;
  endtask

  task automatic test_staggered_release();
    int baseline [4];
    int kept [4];
    real tx_rate;
    real rx_rate;
    watchdog = cycle + 80000;
    if (!forcing_top)
      fail("staggered_release holds a synchronized reset and runs only under tl_port_release_tb");
    start_port();
    hold_link_credits(baseline);

    // the top or one partition leaves reset 1, 3 or 5 cycles after the rest
    for (int level = 0; level < 5; level++)
      for (int delay = 1; delay <= 5; delay += 2) begin
        late_level = level;
        late_edges = delay;
        core_reset(45);
        wait_up(1500);
        start_traffic(16, 4, 4);
        run(200);
        measure(1000, tx_rate, rx_rate);
        if (tx_rate < 3.99 || rx_rate < 3.99)
          fail($sformatf("%s left reset %0d cycles late, then %0.3f flits a cycle transmitted and %0.3f received",
                         level == 4 ? "the top" : $sformatf("partition %0d", level), delay, tx_rate, rx_rate));
        drain(3000);
        late_level = -1;
        hold_link_credits(kept);
        if (kept != baseline)
          fail($sformatf("the port keeps %p flits for a link with no link credit after %s left reset %0d cycles late, %p before",
                         kept, level == 4 ? "the top" : $sformatf("partition %0d", level), delay, baseline));
      end
  endtask

  task automatic test_ring_reset_mid_write();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] random_state;
    logic [23:0] head;
    bit answered;
    int kept_old;
    int took_new;
    int tx_start;
    int rx_start;
    int cycle_start;
    real tx_rate;
    real rx_rate;
    watchdog = cycle + 90000;
    start_port();
    set_credit_limit(85);
    previous = 85;
    kept_old = 0;
    took_new = 0;
    // a flit a cycle each way, so that the transmit sequence does not wrap within the run
    u_source.start(-1, 4, 16, 75, 4, 1'b0);
    u_switch.send(1, -1, 4'b1111);
    run(200);
    tx_start = u_score.tx_flits;
    rx_start = u_score.rx_flits;
    cycle_start = cycle;

    // a ring reset at a random time from the first byte of a CREDIT_LIMIT write to its response
    random_state = 32'h6d2b_79f5;
    for (int round = 0; round < 32; round++) begin
      written = previous == 85 ? 106 : 85;
      credit_limit = 106;
      random_state = xorshift32(random_state);
      fork
        ring_transfer(1'b1, TOP_NODE, CREDIT_LIMIT, written, -1, 30, value, head, answered);
        begin
          #(real'(random_state % 32'd280000) / 1000.0);
          u_ring.assert_reset_now();
        end
      join
      repeat (5) @(posedge ring_clk);
      u_ring.release_reset();
      repeat (6) @(posedge ring_clk);
      ring_read(TOP_NODE, CREDIT_LIMIT, value);
      if (value != previous && value != written)
        fail($sformatf("CREDIT_LIMIT reads %0d after a write of %0d over %0d was cut by a ring reset", value, written,
                       previous));
      ring_expect(TOP_NODE, LINK_ENABLE, 32'hf);
      if (value == written)
        took_new++;
      else
        kept_old++;
      previous = value;
      if (value < 106)
        run(64);
      credit_limit = int'(value);
    end
    tx_rate = real'(u_score.tx_flits - tx_start) / real'(cycle - cycle_start);
    rx_rate = real'(u_score.rx_flits - rx_start) / real'(cycle - cycle_start);
    $display("%0d writes kept the old value and %0d took the new one; %0.3f flits a cycle transmitted and %0.3f received",
             kept_old, took_new, tx_rate, rx_rate);
    if (kept_old < 5 || took_new < 5)
      fail("too few ring resets before or after the write took effect");
    if (tx_rate < 0.9 || rx_rate < 0.95)
      fail("core traffic slowed across the ring resets");
    drain(3000);
  endtask

  task automatic test_credit_limit_floor();
    localparam int DEST = 9;
    localparam int WAIT_LIMIT = 1000;
    logic [31:0] below [4] = '{32'd1, 32'd2, 32'd3, 32'd0};
    logic [31:0] kept [6] = '{32'd4, 32'd5, 32'd63, 32'd100, 32'd127, 32'd64};
    int seen_start;
    int longest;
    watchdog = cycle + 15000;
    start_port();

    // destination 9 with its zero point and nothing outstanding
    seen_start = u_score.seen_count[DEST];
    u_source.start(2, DEST, 1, 0, 4, 1'b0);
    for (int waited = 0; u_score.seen_count[DEST] - seen_start < 8; waited++) begin
      if (waited > 300)
        fail($sformatf("destination %0d took %0d of 8 flits at CREDIT_LIMIT 64", DEST,
                       u_score.seen_count[DEST] - seen_start));
      @(posedge clk);
    end
    drain(2000);
    run(300);

    // Each write below 4 stores 4, and beats of four to destination 9 and two others keep moving.
    // The bench's limit is set to 4 before the beats, so the scoreboard holds every destination to it.
    longest = 0;
    foreach (below[k]) begin
      ring_write(TOP_NODE, CREDIT_LIMIT, below[k]);
      credit_limit = 4;
      u_score.peak_by_dest[DEST] = 0;
      seen_start = u_score.seen_count[DEST];
      u_source.start(-1, DEST, 3, 0, 4, 1'b0);
      for (int waited = 0; u_score.seen_count[DEST] - seen_start < 12; waited++) begin
        if (waited > WAIT_LIMIT)
          fail($sformatf("%0d of 12 flits left for destination %0d in %0d cycles after a write of %0d to CREDIT_LIMIT",
                         u_score.seen_count[DEST] - seen_start, DEST, WAIT_LIMIT, below[k]));
        if (waited > longest)
          longest = waited;
        @(posedge clk);
      end
      u_source.stop();
      drain(2000);
      ring_expect(TOP_NODE, CREDIT_LIMIT, 32'd4);
      if (u_score.peak_by_dest[DEST] > 4)
        fail($sformatf("destination %0d reached %0d flits outstanding at CREDIT_LIMIT 4", DEST,
                       u_score.peak_by_dest[DEST]));
    end
    $display("12 flits in beats of four left for destination %0d within %0d cycles after each write below 4", DEST,
             longest);
    ring_write(TOP_NODE, CREDIT_LIMIT, 32'hffff_ff82);
    ring_expect(TOP_NODE, CREDIT_LIMIT, 32'd4);

    // writes from 4 up are kept as written
    foreach (kept[k]) begin
      set_credit_limit(int'(kept[k]));
      ring_expect(TOP_NODE, CREDIT_LIMIT, kept[k]);
    end
  endtask

  // A read of ID or a write at each node, with rst_n falling a set time after the frame's first
  // byte entered the port. Either answer is correct, an error with data 0 or the access itself.
  task automatic test_ring_reset_response();
    localparam int FIRST_OFFSET = 6;
    localparam int LAST_OFFSET = 20;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] id;
    logic [23:0] head;
    bit answered;
    bit write;
    string access;
    int address;
    int held;
    int trials;
    int errors;
    int answers;
    watchdog = cycle + 150000;
    start_port();
    credit_limit = 100;
    trials = 0;
    errors = 0;
    answers = 0;

    // reads in steps of half a ring cycle and writes in whole cycles, rst_n low for 44 to 160 cycles
    for (int kind = 0; kind < 2; kind++)
      for (int node = TOP_NODE; node <= 4; node++)
        for (int half = 2 * FIRST_OFFSET; half <= 2 * LAST_OFFSET; half += kind + 1) begin
          write = kind == 1;
          access = write ? "write" : "read";
          address = !write ? ID : node == TOP_NODE ? CREDIT_LIMIT : REPLAY_TIMEOUT;
          written = node == TOP_NODE ? 32'd100 : 32'd500;
          reset_value = node == TOP_NODE ? 32'd64 : 32'd256;
          id = node == TOP_NODE ? 32'h544c_5001 : 32'h544c_4c01;
          held = 44 + (trials * 37) % 117;
          fork
            ring_transfer(write, node, address, written, -1, RING_WAIT, value, head, answered);
            begin
              @(posedge ring_clk iff (ring_in_valid && ring_in_sof));
              #(real'(half) * RING_PERIOD_NS / 2.0);
              @(posedge clk);
              core_reset(held);
            end
          join
          trials++;
          if (!answered)
            fail($sformatf("no response to a %s of node %0d register %0d, rst_n fell %0.1f ring cycles after its B0",
                           access, node, address, real'(half) / 2.0));
          check_response(write, node, address, head, value);
          if (head[10]) begin
            errors++;
          end else begin
            answers++;
            if (value != (write ? written : id))
              fail($sformatf("%s of node %0d register %0d answered %h and no error, rst_n fell %0.1f ring cycles after its B0",
                             access, node, address, value, real'(half) / 2.0));
          end
          wait_up(1500);

          // The write has no lasting effect unless the core made it after the reset. A value left
          // here is cleared by the reset of the next trial.
          if (write) begin
            ring_read(node, address, value);
            if (value != reset_value && (head[10] || value != written))
              fail($sformatf("node %0d register %0d reads %0d after a write of %0d across a core reset, error %b",
                             node, address, value, written, head[10]));
          end
        end
    $display("%0d ring accesses across a core reset: %0d answered with error, %0d with their data", trials, errors,
             answers);
    if (errors == 0 || answers == 0)
      fail("the offsets gave no error response or no response with data");
    credit_limit = 64;
  endtask

  // edge of the last beat taken on fab_tx, as the cycle count before that edge
  int beat_cycle = -1;

  always @(posedge clk)
    if (fab_tx_valid && fab_tx_ready)
      beat_cycle = cycle;

  // A read of SEQUENCE with one single-flit beat taken a set number of clk edges after the edge at
  // which the port takes the request's last byte. The core must read the register once, at the
  // access, and not when the shell takes the read data two or more ring cycles later.
  task automatic test_ring_read_point();
    localparam int FIRST_OFFSET = 3;
    localparam int DESTINATIONS = 16;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [23:0] head;
    bit answered;
    int last_byte_cycle;
    int taken;
    int flip;
    int bound;
    int last_offset;
    watchdog = cycle + 40000;
    start_port();
    run(100);

    // The shell raises the request within three ring cycles of taking the last byte (its input and
    // request registers, and one cycle of margin), and the core samples the register at the fourth
    // clk edge after that (two synchronizer edges, the bus cycle and its end). SEQUENCE moves one
    // edge after its beat is taken, so the first offset that reads the old value is at most three
    // ring cycles and three edges. The bound adds one edge for a clk edge at the ring edge. The
    // sweep runs past the shell's capture of the read data, two ring cycles after the acknowledge.
    bound = int'($ceil(3.0 * RING_PERIOD_NS / period_ns)) + 4;
    last_offset = int'($ceil(6.0 * RING_PERIOD_NS / period_ns)) + 4;
    ring_read(TOP_NODE, SEQUENCE, old_value);
    flip = -1;

    for (int offset = FIRST_OFFSET; offset <= last_offset; offset++) begin
      fork
        ring_transfer(1'b0, TOP_NODE, SEQUENCE, 32'd0, -1, RING_WAIT, value, head, answered);
        begin
          @(posedge ring_clk iff (ring_in_valid && ring_in_sof));
          repeat (6) @(posedge ring_clk);

          // a clk edge at the same time as the ring edge is not counted in the offset
          #0.001;
          last_byte_cycle = cycle;
          repeat (offset - 2) @(posedge clk);
          #(period_ns * 0.3);
          u_source.start(1, offset % DESTINATIONS, 1, 0, 1, 1'b0);
        end
      join
      if (!answered)
        fail($sformatf("no response to a read of SEQUENCE with a beat at offset %0d", offset));
      check_response(1'b0, TOP_NODE, SEQUENCE, head, value);
      if (head[10])
        fail($sformatf("read of SEQUENCE with a beat at offset %0d answered with error", offset));

      // the beat must leave at its offset, so fab_tx_ready is high there
      taken = beat_cycle + 1 - last_byte_cycle;
      if (taken != offset)
        fail($sformatf("beat taken %0d clk edges after the request's last byte, planned %0d", taken, offset));

      new_value = {old_value[31:16], old_value[15:0] + 16'd1};
      if ($test$plusargs("verbose"))
        $display("offset %0d: SEQUENCE reads %h, %h before the beat", offset, value, old_value);
      if (value == new_value) begin
        if (flip >= 0)
          fail($sformatf("SEQUENCE reads the new value %h with a beat at offset %0d, the old one from offset %0d",
                         value, offset, flip));
      end else if (value == old_value) begin
        if (flip < 0)
          flip = offset;
      end else begin
        fail($sformatf("SEQUENCE reads %h with a beat at offset %0d, expected %h or %h", value, offset, old_value,
                       new_value));
      end
      old_value = new_value;
    end

    $display("SEQUENCE reads the value from before the beat from offset %0d on, bound %0d", flip, bound);
    if (flip < 0)
      fail($sformatf("SEQUENCE shows the beat at every offset up to %0d, so the register is read after the access",
                     last_offset));
    if (flip == FIRST_OFFSET)
      fail($sformatf("SEQUENCE misses a beat taken %0d clk edges after the request's last byte, %s", FIRST_OFFSET,
                     "before the request can reach the core"));
    if (flip > bound)
      fail($sformatf("SEQUENCE shows a beat taken %0d clk edges after the request's last byte, %s %0d", flip - 1,
                     "so the register is read after the access, which samples it by offset", bound));
    run(200);
    ring_expect(TOP_NODE, SEQUENCE, old_value);
    drain(3000);
  endtask

  // Totals of one destination at the receive pins after a core reset. A total counts from the
  // peer's INIT on its own link, and no flit may leave for the destination before one has arrived.
  int watched_dest = -1;
  int watch_edge = -1;
  bit peer_init_in [4];
  int stale_total_edge = -1;
  int stale_total_link = -1;
  int port_init_edge = -1;
  int peer_init_edge = -1;
  int fresh_total_edge = -1;
  int dest_flit_edge = -1;

  always @(posedge clk) begin
    logic [31:0] crc;
    if (watched_dest < 0) begin
      watch_edge = -1;
    end else if (port_reset) begin
      watch_edge = 0;
      for (int link = 0; link < 4; link++)
        peer_init_in[link] = 1'b0;
      stale_total_edge = -1;
      stale_total_link = -1;
      port_init_edge = -1;
      peer_init_edge = -1;
      fresh_total_edge = -1;
      dest_flit_edge = -1;
    end else if (watch_edge >= 0) begin
      watch_edge++;
      for (int link = 0; link < 4; link++) begin
        // the port takes its first input at the fifth edge after the release
        crc = rx_flit_crc(lnk_rx_data[link], lnk_rx_kind[link], lnk_rx_lseq[link], lnk_rx_tag[link],
                          lnk_rx_ack[link], lnk_rx_update[link]);
        if (watch_edge >= 5 && lnk_rx_valid[link] && lnk_rx_kind[link] != 2'd3 && crc == lnk_rx_crc[link]) begin
          if (lnk_rx_kind[link] == 2'd2) begin
            peer_init_in[link] = 1'b1;
            if (link == 0 && peer_init_edge < 0)
              peer_init_edge = watch_edge;
          end
          if (lnk_rx_update[link][22] && lnk_rx_update[link][21:16] == 6'(watched_dest)) begin
            if (peer_init_in[link] && fresh_total_edge < 0)
              fresh_total_edge = watch_edge;
            if (!peer_init_in[link] && stale_total_edge < 0) begin
              stale_total_edge = watch_edge;
              stale_total_link = link;
            end
          end
        end
        if (link == 0 && lnk_tx_valid[link] && lnk_tx_kind[link] == 2'd2 && port_init_edge < 0)
          port_init_edge = watch_edge;
        if (lnk_tx_valid[link] && lnk_tx_kind[link] == 2'd0 && lnk_tx_tag[link][5:0] == 6'(watched_dest)) begin
          if (dest_flit_edge < 0)
            dest_flit_edge = watch_edge;
          if (fresh_total_edge < 0) begin
            fail($sformatf("flit to destination %0d on link %0d at edge %0d after the core reset, %s", watched_dest, link,
                           watch_edge, "with no total since the peer's INIT"));
            break;
          end
        end
      end
    end
  end

  task automatic test_total_before_init();
    localparam int DEST = 21;
    int seen_start;
    watchdog = cycle + 15000;
    start_port();

    // destination 21 frees one flit in 50 cycles, so its buffer fills with CREDIT_LIMIT flits
    u_switch.set_drain(50, 64'd0);
    u_source.start(-1, DEST, 1, 0, 4, 1'b0);
    for (int waited = 0; u_switch.occupancy(DEST) < credit_limit; waited++) begin
      if (waited > 500)
        fail($sformatf("buffer of destination %0d holds %0d flits, never %0d", DEST, u_switch.occupancy(DEST),
                       credit_limit));
      @(posedge clk);
    end

    // The peer of link 0 still counts the destination's flits from before the reset, and repeats
    // its total once before the port's INIT reaches it. Its first total after the exchange is
    // withheld until the buffer has emptied.
    peer_stale_total(0, DEST);
    watched_dest = DEST;
    seen_start = u_score.seen_count[DEST];
    core_reset(50);

    // the beat to the destination holds fab_tx_ready low once it is taken, so only its first rise is seen
    for (int waited = 0; !(&link_up && ready_after_reset > 0); waited++) begin
      if (waited > 1500)
        fail($sformatf("links %b up and fab_tx_ready %s risen 1500 cycles after the core reset", link_up,
                       ready_after_reset > 0 ? "has" : "not"));
      @(posedge clk);
    end
    for (int waited = 0; u_score.seen_count[DEST] == seen_start; waited++) begin
      if (waited > 50 * credit_limit + 1000)
        fail($sformatf("destination %0d took no flit in %0d cycles after the core reset", DEST,
                       50 * credit_limit + 1000));
      @(posedge clk);
    end
    $display("edges after the core reset: total of destination %0d before the peer's INIT %0d (link %0d)", DEST,
             stale_total_edge, stale_total_link);
    $display("port's INIT on link 0 %0d, peer's INIT on link 0 %0d, first total after a peer's INIT %0d, first flit %0d",
             port_init_edge, peer_init_edge, fresh_total_edge, dest_flit_edge);
    if (stale_total_edge < 0)
      fail($sformatf("no total of destination %0d reached the port between its reset and the peer's INIT", DEST));
    watched_dest = -1;
    u_switch.set_drain(0, 64'd0);
    drain(3000);
  endtask

  // A run is a list of tests, separated by commas, each from the settings of a fresh bench, because
  // sign-off allows twelve runs.
  initial begin
    string list;
    string tests [$];
    int first;
    // the reset falls just after time zero, where a simulator may not take it for an edge of
    // the asynchronous reset stages
    #0.001 rst_n = 1'b0;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    foreach (tests[k]) begin
      test_name = tests[k];
      if (k != 0)
        next_run();
      case (test_name)
        "workload":                test_workload();
        "crc_errors":              test_crc_errors();
        "rx_backpressure":         test_rx_backpressure();
        "credits":                 test_credits();
        "link_disable":            test_link_disable();
        "ecc":                     test_ecc();
        "core_reset":              test_core_reset();
        "ring_reset":              test_ring_reset();
        "ring":                    test_ring();
        "single_dest":             test_single_dest();
        "peer_restart":            test_peer_restart();
        "reset_in_init":           test_reset_in_init();
        "adapter_reset":           test_adapter_reset();
        "core_reset_adapter_live": test_core_reset_adapter_live();
        "rx_stall_totals":         test_rx_stall_totals();
        "stale_total":             test_stale_total();
        "reset_full_dest":         test_reset_full_dest();
        "staggered_release":       test_staggered_release();
        "ring_reset_mid_write":    test_ring_reset_mid_write();
        "ecc_positions":           test_ecc_positions();
        "credit_limit_floor":      test_credit_limit_floor();
        "ring_reset_response":     test_ring_reset_response();
        "total_before_init":       test_total_before_init();
        "ring_read_point":         test_ring_read_point();
        default:                   fail($sformatf("no test %s", test_name));
      endcase
      $display("test %s done at cycle %0d", test_name, cycle);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
