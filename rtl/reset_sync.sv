module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic synchronized;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the assertion is synchronized as well, so that every register of the
  // domain takes the reset at one edge and never in the middle of a cycle
  sync_2ff u_assertion (
    .clk (clk),
    .d   (stage2),
    .q   (synchronized)
  );

  // scan shift must not be disturbed by a reset
  assign rst_n_out = synchronized | scan_mode;

endmodule
