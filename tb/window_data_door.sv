// bound into each fakeram_256x64, it flips one stored bit that the bench asks for
module window_data_door (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  // the link and half from the instance name, which a flattened design keeps as one escaped name
  int link = -1;
  int half = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_link")
        link = path.getc(i + 6) - "0";
      if (path.substr(i, i + 6) == ".u_low.")
        half = 0;
      if (path.substr(i, i + 7) == ".u_high.")
        half = 1;
    end
  end

  always @(negedge clk) begin
    if (tl_port_ecc_tb.bench.flips_requested != tl_port_ecc_tb.bench.flips_served && half >= 0 &&
        tl_port_ecc_tb.bench.flip_link == link && tl_port_ecc_tb.bench.flip_position / 64 == half) begin
      fakeram_256x64.mem[tl_port_ecc_tb.bench.flip_row][tl_port_ecc_tb.bench.flip_position % 64] ^= 1'b1;
      tl_port_ecc_tb.bench.flips_served++;
    end
  end

endmodule
