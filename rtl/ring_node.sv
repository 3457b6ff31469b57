module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RESPOND
  } access_state_t;

  // ring side: input register
  logic       in_valid;
  logic       in_sof;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_data <= 8'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_sof <= ring_in_sof;
      in_data <= ring_in_data;
    end
  end

  // frame decision
  // B0 of a request for this node and of a response are both zero, so the decision on B0 looks
  // at B1, which is on ring_in in the same cycle
  logic          frame_start;
  logic          take;
  logic [2:0]    capture_count;
  logic          discard;
  logic          swallow;
  logic          capture_last;
  access_state_t state;

  assign frame_start = in_valid && in_sof;
  assign take = frame_start && (in_data == 8'd0) && ring_in_valid && !ring_in_data[1];
  assign swallow = take || (in_valid && !in_sof && (capture_count != 3'd0));
  assign capture_last = in_valid && !in_sof && (capture_count == 3'd1);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_count <= 3'd0;
      discard <= 1'b0;
    end else if (take) begin
      capture_count <= 3'd6;
      discard <= (state != IDLE);
    end else if (frame_start) begin
      capture_count <= 3'd0;
    end else if (in_valid && (capture_count != 3'd0)) begin
      capture_count <= capture_count - 3'd1;
    end
  end

  // request fields, held while the request is raised
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_error;
  logic        capture_byte;

  assign capture_byte = in_valid && !in_sof && (capture_count != 3'd0) && !discard;

  // response capture, qualified by the synchronized acknowledge
  logic        acknowledge_sync;
  logic        core_up;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_fault;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_write <= 1'b0;
      request_address <= 8'd0;
      request_data <= 32'd0;
    end else if (capture_byte) begin
      case (capture_count)
        3'd6: request_write <= in_data[0];
        3'd5: request_address <= in_data;
        3'd4: request_data[7:0] <= in_data;
        3'd3: request_data[15:8] <= in_data;
        3'd2: request_data[23:16] <= in_data;
        default: request_data[31:24] <= in_data;
      endcase
    end else if (state == WAIT && core_up && acknowledge_sync) begin
      if (!request_write) begin
        request_data <= response_data;
      end
    end else if ((state == START || state == WAIT) && !core_up) begin
      request_data <= 32'd0;
    end
  end

  // access sequence
  logic       emitting;
  logic [2:0] emit_count;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture_last && !discard) begin
            state <= START;
          end
        end
        START: begin
          if (!core_up) begin
            response_error <= 1'b1;
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_up) begin
            request <= 1'b0;
            response_error <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            response_error <= response_fault;
            state <= RESPOND;
          end
        end
        default: begin
          if (emitting && emit_count == 3'd6) begin
            response_error <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response emission, once no frame passes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      emitting <= 1'b0;
      emit_count <= 3'd0;
    end else if (emitting) begin
      emitting <= (emit_count != 3'd6);
      emit_count <= emit_count + 3'd1;
    end else if (state == RESPOND && !in_valid) begin
      emitting <= 1'b1;
      emit_count <= 3'd0;
    end
  end

  // an error response carries data 0, so response_error alone decides the data bytes
  logic [7:0]  emit_byte;
  logic [31:0] emit_data;

  assign emit_data = response_error ? 32'd0 : request_data;

  always_comb begin
    case (emit_count)
      3'd0: emit_byte = 8'd0;
      3'd1: emit_byte = {5'd0, response_error, 1'b1, request_write};
      3'd2: emit_byte = request_address;
      3'd3: emit_byte = emit_data[7:0];
      3'd4: emit_byte = emit_data[15:8];
      3'd5: emit_byte = emit_data[23:16];
      default: emit_byte = emit_data[31:24];
    endcase
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (emitting) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= (emit_count == 3'd0);
      ring_out_data <= emit_byte;
    end else if (frame_start && in_data != 8'd0) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= 1'b1;
      ring_out_data <= in_data - 8'd1;
    end else begin
      ring_out_valid <= in_valid && !swallow;
      ring_out_sof <= in_sof;
      ring_out_data <= in_data;
    end
  end

  // crossings
  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_core_up_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_up)
  );

  // core side
  // a request already raised when the core leaves reset is answered with an error and not
  // performed, so settled is set only once the synchronized request has been seen low
  logic settled;
  logic start;
  logic refuse;

  assign start = request_sync && settled && !acknowledge && !reg_req;
  assign refuse = request_sync && !settled && !acknowledge;

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
      reg_req <= 1'b0;
      acknowledge <= 1'b0;
      response_fault <= 1'b1;
    end else begin
      reg_req <= start;
      if (!request_sync) begin
        settled <= 1'b1;
      end
      if (reg_req) begin
        acknowledge <= 1'b1;
        response_fault <= reg_error;
      end else if (refuse) begin
        acknowledge <= 1'b1;
        response_fault <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the shell can still read the acknowledge and the core level from before a core reset for
  // two ring_clk edges, so the reset keeps the read data and sets the fault bit, which the
  // shell samples into response_error alone
  always_ff @(posedge clk) begin
    if (rst_n && reg_req) begin
      response_data <= reg_rdata;
    end
  end

endmodule
