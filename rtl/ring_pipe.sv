module ring_pipe (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic       in_valid,
  input  logic       in_sof,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic       out_sof,
  output logic [7:0] out_data
);

  logic       middle_valid;
  logic       middle_sof;
  logic [7:0] middle_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      middle_valid <= 1'b0;
      middle_sof <= 1'b0;
      middle_data <= 8'd0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_data <= 8'd0;
    end else begin
      middle_valid <= in_valid;
      middle_sof <= in_sof;
      middle_data <= in_data;
      out_valid <= middle_valid;
      out_sof <= middle_sof;
      out_data <= middle_data;
    end
  end

endmodule
