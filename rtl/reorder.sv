module reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   link_up,
  input  logic [63:0]  link_head,
  input  logic [15:0]  flit_request,
  input  logic [511:0] flit_data,
  input  logic [63:0]  flit_seq,
  output logic [3:0]   flit_taken,
  input  logic         egress_room,
  output logic         release_valid,
  output logic [3:0]   release_keep,
  output logic [1:0]   release_offset,
  output logic [511:0] bank_data,
  output logic [15:0]  head,
  output logic         head_valid
);

  logic [3:0]   write_enable;
  logic [27:0]  write_row;
  logic [511:0] write_data;
  logic [3:0]   read_enable;
  logic [27:0]  read_row;

  reorder_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .flit_request (flit_request),
    .flit_data    (flit_data),
    .flit_seq     (flit_seq),
    .flit_taken   (flit_taken),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data)
  );

  reorder_bitmap u_bitmap (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .link_head      (link_head),
    .egress_room    (egress_room),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .head           (head),
    .head_valid     (head_valid),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .release_keep   (release_keep),
    .release_offset (release_offset)
  );

  // banks by seq[1:0], two macros side by side
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_reorder u_sram (
        .clk          (clk),
        .read_enable  (read_enable[b]),
        .read_row     (read_row[7*b +: 7]),
        .read_data    (bank_data[128*b+64*h +: 64]),
        .write_enable (write_enable[b]),
        .write_row    (write_row[7*b +: 7]),
        .write_data   (write_data[128*b+64*h +: 64])
      );
    end
  end

  assign release_valid = release_keep[0];

endmodule
