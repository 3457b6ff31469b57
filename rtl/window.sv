module window (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [21:0]  write_tag,
  input  logic [1:0]   inject,
  output logic         inject_applied,

  input  logic         read,
  input  logic [8:0]   read_lseq,
  output logic         read_busy,

  output logic         out_valid,
  output logic [8:0]   out_lseq,
  output logic [127:0] out_data,
  output logic [21:0]  out_tag,
  output logic         out_single_error,
  output logic         out_double_error
);

  // write with check bits, and the error injection of the next write
  logic [8:0]   write_check;
  logic [127:0] stored_data;
  logic [1:0]   flip;

  ecc_encode u_encode (
    .word  ({write_tag, write_data}),
    .check (write_check)
  );

  assign flip = inject[1] ? 2'b11 : {1'b0, inject[0]};
  assign stored_data = {write_data[127:2], write_data[1:0] ^ flip};
  assign inject_applied = write && (inject != 2'b00);

  // single-port macros, written by a new flit or read by a replay in one cycle
  logic         enable;
  logic [7:0]   address;
  logic [127:0] macro_data;
  logic [33:0]  macro_tag;

  assign enable = write || read;
  assign address = read ? read_lseq[7:0] : write_address;

  sram_window_data u_data (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (stored_data),
    .read_data  (macro_data)
  );

  sram_window_tag u_tag (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data ({3'b000, write_check, write_tag}),
    .read_data  (macro_tag)
  );

  // read pipeline: macro output, read register, corrected register
  logic         macro_valid;
  logic [8:0]   macro_lseq;
  logic         raw_valid;
  logic [8:0]   raw_lseq;
  logic [127:0] raw_data;
  logic [21:0]  raw_tag;
  logic [8:0]   raw_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      macro_valid <= read;
      raw_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      macro_lseq <= read_lseq;
    end
    if (macro_valid) begin
      raw_lseq <= macro_lseq;
      raw_data <= macro_data;
      raw_tag <= macro_tag[21:0];
      raw_check <= macro_tag[30:22];
    end
  end

  logic [149:0] corrected;
  logic         single_error;
  logic         double_error;

  ecc_decode u_decode (
    .word         ({raw_tag, raw_data}),
    .check        (raw_check),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_single_error <= 1'b0;
      out_double_error <= 1'b0;
    end else begin
      out_valid <= raw_valid;
      out_single_error <= raw_valid && single_error;
      out_double_error <= raw_valid && double_error;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      out_lseq <= raw_lseq;
      {out_tag, out_data} <= corrected;
    end
  end

  assign read_busy = macro_valid || raw_valid || out_valid;

endmodule
