module credit_grant #(
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         sender_up,
  input  logic [$clog2(DEPTH + 1)-1:0] free,
  input  logic                         released,
  output logic                         credit
);

  localparam int WIDTH = $clog2(DEPTH + 1);

  // credits owed to the sender, one pulse a cycle. While the sender is down
  // nothing is granted, and every free entry is owed again.
  logic [WIDTH-1:0] owed;
  logic [WIDTH-1:0] pending;
  logic             grant;

  assign pending = owed + WIDTH'(released);
  assign grant = (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= WIDTH'(DEPTH);
      credit <= 1'b0;
    end else if (!sender_up) begin
      owed <= free + WIDTH'(released);
      credit <= 1'b0;
    end else begin
      owed <= pending - WIDTH'(grant);
      credit <= grant;
    end
  end

endmodule
