module tl_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [511:0] fab_tx_data,
  input  logic [3:0]   fab_tx_keep,
  input  logic [5:0]   fab_tx_dest,

  output logic         fab_rx_valid,
  input  logic         fab_rx_ready,
  output logic [511:0] fab_rx_data,
  output logic [3:0]   fab_rx_keep,

  output logic         lnk0_tx_valid,
  output logic [127:0] lnk0_tx_data,
  output logic [1:0]   lnk0_tx_kind,
  output logic [8:0]   lnk0_tx_lseq,
  output logic [21:0]  lnk0_tx_tag,
  output logic [10:0]  lnk0_tx_ack,
  output logic [31:0]  lnk0_tx_crc,
  input  logic         lnk0_tx_credit,
  input  logic         lnk0_rx_valid,
  input  logic [127:0] lnk0_rx_data,
  input  logic [1:0]   lnk0_rx_kind,
  input  logic [8:0]   lnk0_rx_lseq,
  input  logic [15:0]  lnk0_rx_tag,
  input  logic [10:0]  lnk0_rx_ack,
  input  logic [22:0]  lnk0_rx_update,
  input  logic [31:0]  lnk0_rx_crc,
  output logic         lnk0_rx_credit,
  output logic         lnk0_port_up,
  input  logic         lnk0_adapter_up,

  output logic         lnk1_tx_valid,
  output logic [127:0] lnk1_tx_data,
  output logic [1:0]   lnk1_tx_kind,
  output logic [8:0]   lnk1_tx_lseq,
  output logic [21:0]  lnk1_tx_tag,
  output logic [10:0]  lnk1_tx_ack,
  output logic [31:0]  lnk1_tx_crc,
  input  logic         lnk1_tx_credit,
  input  logic         lnk1_rx_valid,
  input  logic [127:0] lnk1_rx_data,
  input  logic [1:0]   lnk1_rx_kind,
  input  logic [8:0]   lnk1_rx_lseq,
  input  logic [15:0]  lnk1_rx_tag,
  input  logic [10:0]  lnk1_rx_ack,
  input  logic [22:0]  lnk1_rx_update,
  input  logic [31:0]  lnk1_rx_crc,
  output logic         lnk1_rx_credit,
  output logic         lnk1_port_up,
  input  logic         lnk1_adapter_up,

  output logic         lnk2_tx_valid,
  output logic [127:0] lnk2_tx_data,
  output logic [1:0]   lnk2_tx_kind,
  output logic [8:0]   lnk2_tx_lseq,
  output logic [21:0]  lnk2_tx_tag,
  output logic [10:0]  lnk2_tx_ack,
  output logic [31:0]  lnk2_tx_crc,
  input  logic         lnk2_tx_credit,
  input  logic         lnk2_rx_valid,
  input  logic [127:0] lnk2_rx_data,
  input  logic [1:0]   lnk2_rx_kind,
  input  logic [8:0]   lnk2_rx_lseq,
  input  logic [15:0]  lnk2_rx_tag,
  input  logic [10:0]  lnk2_rx_ack,
  input  logic [22:0]  lnk2_rx_update,
  input  logic [31:0]  lnk2_rx_crc,
  output logic         lnk2_rx_credit,
  output logic         lnk2_port_up,
  input  logic         lnk2_adapter_up,

  output logic         lnk3_tx_valid,
  output logic [127:0] lnk3_tx_data,
  output logic [1:0]   lnk3_tx_kind,
  output logic [8:0]   lnk3_tx_lseq,
  output logic [21:0]  lnk3_tx_tag,
  output logic [10:0]  lnk3_tx_ack,
  output logic [31:0]  lnk3_tx_crc,
  input  logic         lnk3_tx_credit,
  input  logic         lnk3_rx_valid,
  input  logic [127:0] lnk3_rx_data,
  input  logic [1:0]   lnk3_rx_kind,
  input  logic [8:0]   lnk3_rx_lseq,
  input  logic [15:0]  lnk3_rx_tag,
  input  logic [10:0]  lnk3_rx_ack,
  input  logic [22:0]  lnk3_rx_update,
  input  logic [31:0]  lnk3_rx_crc,
  output logic         lnk3_rx_credit,
  output logic         lnk3_port_up,
  input  logic         lnk3_adapter_up,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [57:0]  scan_in,
  output logic [57:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // scan chains are stitched by the flow; the top's own chains are tied off here
  assign scan_out[17:0] = 18'd0;

  // partition signals
  logic [3:0]   top_tx_valid;
  logic [511:0] top_tx_data;
  logic [87:0]  top_tx_tag;
  logic [3:0]   top_tx_credit;
  logic [15:0]  top_tx_next_seq;
  logic [3:0]   top_rx_valid;
  logic [511:0] top_rx_data;
  logic [63:0]  top_rx_seq;
  logic [3:0]   top_rx_credit;
  logic [91:0]  top_rx_update;
  logic [3:0]   top_partition_up;
  logic [3:0]   top_link_up;
  logic [63:0]  top_rx_head;
  logic [3:0]   top_link_failed;
  logic [3:0]   top_window_empty;

  // up levels, the own one to every partition and theirs through one register
  logic       core_up;
  logic [3:0] partition_up;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      partition_up <= 4'd0;
    end else begin
      core_up <= 1'b1;
      partition_up <= top_partition_up;
    end
  end

  // ring chain, entry i feeds u_link<i>
  logic [4:0]  chain_valid;
  logic [4:0]  chain_sof;
  logic [39:0] chain_data;

  // status from the partitions
  logic [3:0]  link_up;
  logic [63:0] link_head;
  logic [3:0]  link_failed;
  logic [3:0]  window_empty;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_up <= 4'd0;
      link_failed <= 4'd0;
      window_empty <= 4'd0;
    end else begin
      link_up <= top_link_up;
      link_failed <= top_link_failed;
      window_empty <= top_window_empty;
    end
  end

  always_ff @(posedge clk) begin
    link_head <= top_rx_head;
  end

  // register node
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [3:0]  link_enable;
  logic [6:0]  credit_limit;
  logic [15:0] next_sequence;
  logic [15:0] reorder_head;

  ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (chain_valid[0]),
    .ring_out_sof   (chain_sof[0]),
    .ring_out_data  (chain_data[7:0]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  port_regs u_port_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .link_up       (link_up),
    .link_failed   (link_failed),
    .window_empty  (window_empty),
    .next_sequence (next_sequence),
    .reorder_head  (reorder_head),
    .link_enable   (link_enable),
    .credit_limit  (credit_limit)
  );

  ring_pipe u_ring_pipe (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (chain_valid[4]),
    .in_sof     (chain_sof[4]),
    .in_data    (chain_data[39:32]),
    .out_valid  (ring_out_valid),
    .out_sof    (ring_out_sof),
    .out_data   (ring_out_data)
  );

  // active links and port state
  logic [3:0] active;
  logic       port_up;

  assign active = link_enable & link_up & ~link_failed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_up <= 1'b0;
    end else begin
      port_up <= (&(~link_enable | link_up)) && (|active);
    end
  end

  // transmit
  logic         head_valid;
  logic [511:0] head_data;
  logic [5:0]   head_dest;
  logic [2:0]   head_count;
  logic         slot;
  logic [127:0] slot_select;
  logic [11:0]  slot_dest;
  logic [5:0]   slot_count;
  logic         check_ok;
  logic         accept;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [5:0]   beat_dest;
  logic [63:0]  beat_sequence;
  logic         finish;

  tx_ingress u_tx_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_data  (fab_tx_data),
    .fab_tx_keep  (fab_tx_keep),
    .fab_tx_dest  (fab_tx_dest),
    .port_up      (port_up),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_dest    (head_dest),
    .head_count   (head_count),
    .pop          (accept),
    .slot         (slot),
    .slot_select  (slot_select),
    .slot_dest    (slot_dest),
    .slot_count   (slot_count)
  );

  credit_table u_credit_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .link_update  (top_rx_update),
    .limit        (credit_limit),
    .check_slot   (slot),
    .check_select (slot_select),
    .check_dest   (slot_dest),
    .check_count  (slot_count),
    .check_ok     (check_ok),
    .accept       (accept)
  );

  sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_dest     (head_dest),
    .head_count    (head_count),
    .check_ok      (check_ok),
    .accept        (accept),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_dest     (beat_dest),
    .beat_sequence (beat_sequence),
    .finish        (finish),
    .next_sequence (next_sequence)
  );

  spray u_spray (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .load          (accept),
    .load_count    (head_count),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_dest     (beat_dest),
    .beat_sequence (beat_sequence),
    .finish        (finish),
    .active_next   (active),
    .partition_up  (partition_up),
    .partition_up_next (top_partition_up),
    .top_tx_valid  (top_tx_valid),
    .top_tx_data   (top_tx_data),
    .top_tx_tag    (top_tx_tag),
    .top_tx_credit (top_tx_credit)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      top_tx_next_seq <= 16'd0;
    end else begin
      top_tx_next_seq <= next_sequence;
    end
  end

  // receive
  rx_datapath u_rx_datapath (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .link_rx_valid  (top_rx_valid),
    .link_rx_data   (top_rx_data),
    .link_rx_seq    (top_rx_seq),
    .link_rx_credit (top_rx_credit),
    .partition_up   (partition_up),
    .link_up        (link_up),
    .link_head      (link_head),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_keep    (fab_rx_keep),
    .fab_rx_ready   (fab_rx_ready),
    .reorder_head   (reorder_head)
  );

  // partitions, link 0 at the north
  tl_link u_link0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[27:18]),
    .scan_out         (scan_out[27:18]),
    .lnk_tx_valid     (lnk0_tx_valid),
    .lnk_tx_data      (lnk0_tx_data),
    .lnk_tx_kind      (lnk0_tx_kind),
    .lnk_tx_lseq      (lnk0_tx_lseq),
    .lnk_tx_tag       (lnk0_tx_tag),
    .lnk_tx_ack       (lnk0_tx_ack),
    .lnk_tx_crc       (lnk0_tx_crc),
    .lnk_tx_credit    (lnk0_tx_credit),
    .lnk_rx_valid     (lnk0_rx_valid),
    .lnk_rx_data      (lnk0_rx_data),
    .lnk_rx_kind      (lnk0_rx_kind),
    .lnk_rx_lseq      (lnk0_rx_lseq),
    .lnk_rx_tag       (lnk0_rx_tag),
    .lnk_rx_ack       (lnk0_rx_ack),
    .lnk_rx_update    (lnk0_rx_update),
    .lnk_rx_crc       (lnk0_rx_crc),
    .lnk_rx_credit    (lnk0_rx_credit),
    .lnk_port_up      (lnk0_port_up),
    .lnk_adapter_up   (lnk0_adapter_up),
    .top_tx_valid     (top_tx_valid[0]),
    .top_tx_data      (top_tx_data[127:0]),
    .top_tx_tag       (top_tx_tag[21:0]),
    .top_tx_credit    (top_tx_credit[0]),
    .top_tx_next_seq  (top_tx_next_seq),
    .top_rx_valid     (top_rx_valid[0]),
    .top_rx_data      (top_rx_data[127:0]),
    .top_rx_seq       (top_rx_seq[15:0]),
    .top_rx_credit    (top_rx_credit[0]),
    .top_rx_update    (top_rx_update[22:0]),
    .top_partition_up (top_partition_up[0]),
    .top_port_up      (core_up),
    .top_link_up      (top_link_up[0]),
    .top_rx_head      (top_rx_head[15:0]),
    .top_link_failed  (top_link_failed[0]),
    .top_window_empty (top_window_empty[0]),
    .ring_in_valid    (chain_valid[0]),
    .ring_in_sof      (chain_sof[0]),
    .ring_in_data     (chain_data[7:0]),
    .ring_out_valid   (chain_valid[1]),
    .ring_out_sof     (chain_sof[1]),
    .ring_out_data    (chain_data[15:8])
  );

  tl_link u_link1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[37:28]),
    .scan_out         (scan_out[37:28]),
    .lnk_tx_valid     (lnk1_tx_valid),
    .lnk_tx_data      (lnk1_tx_data),
    .lnk_tx_kind      (lnk1_tx_kind),
    .lnk_tx_lseq      (lnk1_tx_lseq),
    .lnk_tx_tag       (lnk1_tx_tag),
    .lnk_tx_ack       (lnk1_tx_ack),
    .lnk_tx_crc       (lnk1_tx_crc),
    .lnk_tx_credit    (lnk1_tx_credit),
    .lnk_rx_valid     (lnk1_rx_valid),
    .lnk_rx_data      (lnk1_rx_data),
    .lnk_rx_kind      (lnk1_rx_kind),
    .lnk_rx_lseq      (lnk1_rx_lseq),
    .lnk_rx_tag       (lnk1_rx_tag),
    .lnk_rx_ack       (lnk1_rx_ack),
    .lnk_rx_update    (lnk1_rx_update),
    .lnk_rx_crc       (lnk1_rx_crc),
    .lnk_rx_credit    (lnk1_rx_credit),
    .lnk_port_up      (lnk1_port_up),
    .lnk_adapter_up   (lnk1_adapter_up),
    .top_tx_valid     (top_tx_valid[1]),
    .top_tx_data      (top_tx_data[255:128]),
    .top_tx_tag       (top_tx_tag[43:22]),
    .top_tx_credit    (top_tx_credit[1]),
    .top_tx_next_seq  (top_tx_next_seq),
    .top_rx_valid     (top_rx_valid[1]),
    .top_rx_data      (top_rx_data[255:128]),
    .top_rx_seq       (top_rx_seq[31:16]),
    .top_rx_credit    (top_rx_credit[1]),
    .top_rx_update    (top_rx_update[45:23]),
    .top_partition_up (top_partition_up[1]),
    .top_port_up      (core_up),
    .top_link_up      (top_link_up[1]),
    .top_rx_head      (top_rx_head[31:16]),
    .top_link_failed  (top_link_failed[1]),
    .top_window_empty (top_window_empty[1]),
    .ring_in_valid    (chain_valid[1]),
    .ring_in_sof      (chain_sof[1]),
    .ring_in_data     (chain_data[15:8]),
    .ring_out_valid   (chain_valid[2]),
    .ring_out_sof     (chain_sof[2]),
    .ring_out_data    (chain_data[23:16])
  );

  tl_link u_link2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[47:38]),
    .scan_out         (scan_out[47:38]),
    .lnk_tx_valid     (lnk2_tx_valid),
    .lnk_tx_data      (lnk2_tx_data),
    .lnk_tx_kind      (lnk2_tx_kind),
    .lnk_tx_lseq      (lnk2_tx_lseq),
    .lnk_tx_tag       (lnk2_tx_tag),
    .lnk_tx_ack       (lnk2_tx_ack),
    .lnk_tx_crc       (lnk2_tx_crc),
    .lnk_tx_credit    (lnk2_tx_credit),
    .lnk_rx_valid     (lnk2_rx_valid),
    .lnk_rx_data      (lnk2_rx_data),
    .lnk_rx_kind      (lnk2_rx_kind),
    .lnk_rx_lseq      (lnk2_rx_lseq),
    .lnk_rx_tag       (lnk2_rx_tag),
    .lnk_rx_ack       (lnk2_rx_ack),
    .lnk_rx_update    (lnk2_rx_update),
    .lnk_rx_crc       (lnk2_rx_crc),
    .lnk_rx_credit    (lnk2_rx_credit),
    .lnk_port_up      (lnk2_port_up),
    .lnk_adapter_up   (lnk2_adapter_up),
    .top_tx_valid     (top_tx_valid[2]),
    .top_tx_data      (top_tx_data[383:256]),
    .top_tx_tag       (top_tx_tag[65:44]),
    .top_tx_credit    (top_tx_credit[2]),
    .top_tx_next_seq  (top_tx_next_seq),
    .top_rx_valid     (top_rx_valid[2]),
    .top_rx_data      (top_rx_data[383:256]),
    .top_rx_seq       (top_rx_seq[47:32]),
    .top_rx_credit    (top_rx_credit[2]),
    .top_rx_update    (top_rx_update[68:46]),
    .top_partition_up (top_partition_up[2]),
    .top_port_up      (core_up),
    .top_link_up      (top_link_up[2]),
    .top_rx_head      (top_rx_head[47:32]),
    .top_link_failed  (top_link_failed[2]),
    .top_window_empty (top_window_empty[2]),
    .ring_in_valid    (chain_valid[2]),
    .ring_in_sof      (chain_sof[2]),
    .ring_in_data     (chain_data[23:16]),
    .ring_out_valid   (chain_valid[3]),
    .ring_out_sof     (chain_sof[3]),
    .ring_out_data    (chain_data[31:24])
  );

  tl_link u_link3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[57:48]),
    .scan_out         (scan_out[57:48]),
    .lnk_tx_valid     (lnk3_tx_valid),
    .lnk_tx_data      (lnk3_tx_data),
    .lnk_tx_kind      (lnk3_tx_kind),
    .lnk_tx_lseq      (lnk3_tx_lseq),
    .lnk_tx_tag       (lnk3_tx_tag),
    .lnk_tx_ack       (lnk3_tx_ack),
    .lnk_tx_crc       (lnk3_tx_crc),
    .lnk_tx_credit    (lnk3_tx_credit),
    .lnk_rx_valid     (lnk3_rx_valid),
    .lnk_rx_data      (lnk3_rx_data),
    .lnk_rx_kind      (lnk3_rx_kind),
    .lnk_rx_lseq      (lnk3_rx_lseq),
    .lnk_rx_tag       (lnk3_rx_tag),
    .lnk_rx_ack       (lnk3_rx_ack),
    .lnk_rx_update    (lnk3_rx_update),
    .lnk_rx_crc       (lnk3_rx_crc),
    .lnk_rx_credit    (lnk3_rx_credit),
    .lnk_port_up      (lnk3_port_up),
    .lnk_adapter_up   (lnk3_adapter_up),
    .top_tx_valid     (top_tx_valid[3]),
    .top_tx_data      (top_tx_data[511:384]),
    .top_tx_tag       (top_tx_tag[87:66]),
    .top_tx_credit    (top_tx_credit[3]),
    .top_tx_next_seq  (top_tx_next_seq),
    .top_rx_valid     (top_rx_valid[3]),
    .top_rx_data      (top_rx_data[511:384]),
    .top_rx_seq       (top_rx_seq[63:48]),
    .top_rx_credit    (top_rx_credit[3]),
    .top_rx_update    (top_rx_update[91:69]),
    .top_partition_up (top_partition_up[3]),
    .top_port_up      (core_up),
    .top_link_up      (top_link_up[3]),
    .top_rx_head      (top_rx_head[63:48]),
    .top_link_failed  (top_link_failed[3]),
    .top_window_empty (top_window_empty[3]),
    .ring_in_valid    (chain_valid[3]),
    .ring_in_sof      (chain_sof[3]),
    .ring_in_data     (chain_data[31:24]),
    .ring_out_valid   (chain_valid[4]),
    .ring_out_sof     (chain_sof[4]),
    .ring_out_data    (chain_data[39:32])
  );

endmodule
