module tl_port_release_tb;
  timeunit 1ns;
  timeprecision 1ps;

  tl_port_tb bench ();

  initial bench.forcing_top = 1'b1;

  // The level that the bench names keeps its synchronized core reset low, from the fourth edge of
  // a core reset until late_edges edges after the others have risen. It lets go a tenth of a cycle
  // after the edge, so that no register samples it as it changes.
  int holding = -1;
  int edges_after = 0;

  task automatic hold(input int level);
    case (level)
      0: force bench.dut.u_link0.core_rst_n = 1'b0;
      1: force bench.dut.u_link1.core_rst_n = 1'b0;
      2: force bench.dut.u_link2.core_rst_n = 1'b0;
      3: force bench.dut.u_link3.core_rst_n = 1'b0;
      default: force bench.dut.core_rst_n = 1'b0;
    endcase
  endtask

  task automatic let_go(input int level);
    case (level)
      0: release bench.dut.u_link0.core_rst_n;
      1: release bench.dut.u_link1.core_rst_n;
      2: release bench.dut.u_link2.core_rst_n;
      3: release bench.dut.u_link3.core_rst_n;
      default: release bench.dut.core_rst_n;
    endcase
  endtask

  always @(posedge bench.clk) begin
    if (holding < 0 && bench.late_level >= 0 && bench.reset_edges >= 4) begin
      holding = bench.late_level;
      edges_after = 0;
      hold(holding);
    end else if (holding >= 0 && !bench.port_reset) begin
      if (holding == 4 ? bench.dut.u_link0.core_rst_n : bench.dut.core_rst_n)
        edges_after++;
      if (edges_after == bench.late_edges) begin
        #(bench.period_ns * 0.1);
        let_go(holding);
        holding = -1;
      end
    end
  end

endmodule
