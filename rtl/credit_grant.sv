module credit_grant #(
  parameter int INITIAL = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] released,
  output logic       credit
);

  localparam int WIDTH = $clog2(INITIAL + 1);

  // credits owed to the sender, the initial grant first, one pulse a cycle
  logic [WIDTH-1:0] owed;
  logic [WIDTH-1:0] pending;
  logic             grant;

  assign pending = owed + WIDTH'(released);
  assign grant = (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= WIDTH'(INITIAL);
      credit <= 1'b0;
    end else begin
      owed <= pending - WIDTH'(grant);
      credit <= grant;
    end
  end

endmodule
