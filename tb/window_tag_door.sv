// bound into each fakeram7_256x34, it flips one stored tag or check bit that the bench asks for
module window_tag_door (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  // tag bits [21:0] and check bits [30:22] are positions 128 to 158 of the code word
  localparam int FIRST_POSITION = 128;
  localparam int LAST_POSITION = 158;

  int link = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_link")
        link = path.getc(i + 6) - "0";
  end

  always @(negedge clk) begin
    if (tl_port_ecc_tb.bench.flips_requested != tl_port_ecc_tb.bench.flips_served && link >= 0 &&
        tl_port_ecc_tb.bench.flip_link == link && tl_port_ecc_tb.bench.flip_position >= FIRST_POSITION &&
        tl_port_ecc_tb.bench.flip_position <= LAST_POSITION) begin
      fakeram7_256x34.mem[tl_port_ecc_tb.bench.flip_row][tl_port_ecc_tb.bench.flip_position - FIRST_POSITION] ^= 1'b1;
      tl_port_ecc_tb.bench.flips_served++;
    end
  end

endmodule
