module rx_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         release_valid,
  input  logic [3:0]   release_keep,
  input  logic [1:0]   release_offset,
  input  logic [511:0] bank_data,
  output logic         room,
  output logic         fab_rx_valid,
  output logic [511:0] fab_rx_data,
  output logic [3:0]   fab_rx_keep,
  input  logic         fab_rx_ready
);

  // The banks' read registers hold their word while no read is made, so a beat may wait
  // there. They are the first skid entry and the skid register is the second.
  logic       read_valid;
  logic [3:0] read_keep;
  logic [3:0] read_first_bank;

  // rotation to lanes, lane 0 oldest, with a one-hot select from flops
  logic [511:0] beat_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_data[128*k +: 128] = 128'd0;
      for (int b = 0; b < 4; b++) begin
        beat_data[128*k +: 128] |= {128{read_first_bank[(b + 4 - k) % 4]}} & bank_data[128*b +: 128];
      end
    end
  end

  // Queue order is the output register, the skid register, then the read registers.
  // fab_rx_ready arrives late, so it reaches only valid flops and clock gate enables;
  // every data select comes from a flop.
  logic       pop;
  logic       output_kept;
  logic       skid_valid;
  logic [3:0] skid_keep;
  logic       output_load;
  logic [3:0] output_source_keep;
  logic       skid_load;
  logic       read_taken;

  assign pop = fab_rx_valid & fab_rx_ready;
  assign output_kept = fab_rx_valid & ~pop;

  assign output_load = ~output_kept & (skid_valid | read_valid);
  assign output_source_keep = skid_valid ? skid_keep : read_keep;
  assign skid_load = read_valid & (output_kept ^ skid_valid);
  assign read_taken = read_valid & ~(output_kept & skid_valid);

  // a new read overwrites the read registers, so their beat must be sure to move on
  assign room = ~read_valid | ~skid_valid;

  // data lanes, gated by lane so that a partial beat clocks only its own lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic         output_clk;
    logic         skid_clk;
    logic [127:0] output_lane;
    logic [127:0] skid_lane;

    clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_load & output_source_keep[k]),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load & read_keep[k]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge output_clk) begin
      output_lane <= skid_valid ? skid_lane : beat_data[128*k +: 128];
    end

    always_ff @(posedge skid_clk) begin
      skid_lane <= beat_data[128*k +: 128];
    end

    assign fab_rx_data[128*k +: 128] = output_lane;
  end

  // valids and keeps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_keep <= 4'd0;
      read_first_bank <= 4'd1;
      skid_valid <= 1'b0;
      skid_keep <= 4'd0;
      fab_rx_valid <= 1'b0;
      fab_rx_keep <= 4'd0;
    end else begin
      read_valid <= release_valid | (read_valid & ~read_taken);
      if (release_valid) begin
        read_keep <= release_keep;
        read_first_bank <= 4'd1 << release_offset;
      end
      skid_valid <= output_kept ? skid_valid | read_valid : skid_valid & read_valid;
      if (skid_load) begin
        skid_keep <= read_keep;
      end
      fab_rx_valid <= output_kept | skid_valid | read_valid;
      if (output_load) begin
        fab_rx_keep <= output_source_keep;
      end
    end
  end

  // the simulator's start values are no state, so the check waits for a first reset
  logic reset_seen;
  initial reset_seen = 1'b0;

  // a beat still waiting in the read registers is never overwritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      no_overwrite: assert (!(release_valid && read_valid && !read_taken));
    end
  end

endmodule
