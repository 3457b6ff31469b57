module port_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic [3:0]  link_up,
  input  logic [3:0]  link_failed,
  input  logic [3:0]  window_empty,
  input  logic [15:0] next_sequence,
  input  logic [15:0] reorder_head,

  output logic [3:0]  link_enable,
  output logic [6:0]  credit_limit
);

  localparam logic [31:0] ID = 32'h544C_5001;

  // configuration
  // a credit limit below 4, the largest beat, is stored as 4, so that every beat can pass the
  // credit check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 4'hF;
      credit_limit <= 7'd64;
    end else if (reg_req && reg_write) begin
      if (reg_addr == 8'd1) begin
        link_enable <= reg_wdata[3:0];
      end
      if (reg_addr == 8'd2) begin
        credit_limit <= (reg_wdata[6:2] == 5'd0) ? 7'd4 : reg_wdata[6:0];
      end
    end
  end

  // read mux
  logic tx_fatal;

  assign tx_fatal = |(link_failed & link_enable);

  always_comb begin
    reg_error = 1'b0;
    case (reg_addr)
      8'd0: reg_rdata = ID;
      8'd1: reg_rdata = {28'd0, link_enable};
      8'd2: reg_rdata = {25'd0, credit_limit};
      8'd3: reg_rdata = {19'd0, tx_fatal, window_empty, link_failed, link_up};
      8'd4: reg_rdata = {reorder_head, next_sequence};
      default: begin
        reg_rdata = 32'd0;
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
