module ring_master (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic       ring_in_sof,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_sof,
  input  logic [7:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // inputs of the port change this long after a ring_clk edge, so that the
  // port samples them at the next edge whatever the order of processes
  localparam real DRIVE_DELAY = 1.0;
  localparam int FRAME_BYTES = 7;

  logic [7:0] frame [FRAME_BYTES];
  logic [7:0] response [FRAME_BYTES];
  int         byte_count = 0;
  int         responses = 0;
  int         accesses = 0;
  int         reset_edges = 0;
  int         release_edges = 0;
  bit         framed = 1'b0;

  // The ring reset falls 1 ps after time 0, so that every asynchronous reset sees its edge. Set
  // at time 0, a variable that random initialization had already put at 0 gave no edge, and the
  // reset synchronizers' first stages kept their random values until the first ring_clk edge,
  // one edge too late for the check from the fourth edge (gate-level runs, seed 1).
  initial begin
    ring_rst_n = 1'b1;
    #0.001 ring_rst_n = 1'b0;
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'd0;
  end

  // Frame capture, with the ring quiet from the fourth edge of a ring reset. Every byte out
  // belongs to a whole frame, but for the rest of a frame that a ring reset cut or that came
  // before the ring left reset, up to the first frame after the reset.
  always @(posedge ring_clk) begin
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    release_edges = ring_rst_n ? release_edges + 1 : 0;
    if (reset_edges >= 4 && ring_out_valid)
      fail("ring_out_valid is high during ring reset");
    if (!ring_rst_n) begin
      byte_count = 0;
      framed = 1'b0;
    end else if (ring_out_valid && ring_out_sof) begin
      if (byte_count != 0 && byte_count != FRAME_BYTES)
        fail($sformatf("a frame on ring_out starts after %0d bytes of the one before", byte_count));
      framed = 1'b1;
      frame[0] = ring_out_data;
      byte_count = 1;
    end else if (ring_out_valid) begin
      if (byte_count != 0 && byte_count != FRAME_BYTES) begin
        frame[byte_count] = ring_out_data;
        byte_count++;
        if (byte_count == FRAME_BYTES) begin
          response = frame;
          responses++;
        end
      end else if (framed) begin
        fail($sformatf("byte %h on ring_out outside a frame", ring_out_data));
      end
    end else if (byte_count != 0 && byte_count != FRAME_BYTES) begin
      fail($sformatf("a frame on ring_out ends after %0d bytes", byte_count));
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: ring: %s", message);
    $finish;
  endfunction

  task automatic next_edge();
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic assert_reset();
    next_edge();
    ring_rst_n = 1'b0;
  endtask

  // at once, at any phase of ring_clk
  task automatic assert_reset_now();
    ring_rst_n = 1'b0;
  endtask

  task automatic release_reset();
    next_edge();
    ring_rst_n = 1'b1;
  endtask

  // one access; with release_lead of 0 or more the ring reset is released first,
  // and the first byte is sampled at the edge release_lead + 1 after the release
  task automatic access(input bit write, input int node, input int address,
                        input logic [31:0] write_data, input int release_lead, input int wait_limit,
                        output logic [31:0] read_data, output logic [23:0] head, output bit answered);
    logic [7:0] request [FRAME_BYTES];
    int seen;
    request[0] = 8'(node);
    request[1] = {7'd0, write};
    request[2] = 8'(address);
    request[3] = write_data[7:0];
    request[4] = write_data[15:8];
    request[5] = write_data[23:16];
    request[6] = write_data[31:24];
    accesses++;
    next_edge();
    if (release_lead >= 0) begin
      ring_rst_n = 1'b1;
      repeat (release_lead)
        next_edge();
    end else begin
      // the first byte after a ring reset comes at the sixth edge at the earliest, one more than
      // the node needs in simulation, for a synchronizer that resolves late
      while (release_edges < 5)
        next_edge();
    end
    seen = responses;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      ring_in_valid = 1'b1;
      ring_in_sof = (i == 0);
      ring_in_data = request[i];
      next_edge();
    end
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'd0;
    answered = 1'b0;
    head = 24'd0;
    read_data = 32'd0;
    for (int wait_cycles = 0; wait_cycles < wait_limit && !answered; wait_cycles++) begin
      @(posedge ring_clk);
      if (responses != seen) begin
        answered = 1'b1;
        head = {response[0], response[1], response[2]};
        read_data = {response[6], response[5], response[4], response[3]};
        if ($test$plusargs("verbose"))
          $display("ring %s node %0d register %0d: frame %h %h after %0d ring cycles",
                   write ? "write" : "read", node, address, head, read_data, wait_cycles + 8);
      end
    end
  endtask

endmodule
