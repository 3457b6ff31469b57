module link_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        link_up,
  input  logic        link_failed,
  input  logic        window_empty,
  input  logic        replay_active,
  input  logic        crc_error,
  input  logic        replay_start,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic        inject_applied,

  output logic [11:0] replay_timeout,
  output logic [1:0]  ecc_inject
);

  localparam logic [7:0] INDEX_ID = 8'd0;
  localparam logic [7:0] INDEX_REPLAY_TIMEOUT = 8'd1;
  localparam logic [7:0] INDEX_STATUS = 8'd2;
  localparam logic [7:0] INDEX_CRC_ERRORS = 8'd3;
  localparam logic [7:0] INDEX_REPLAYS = 8'd4;
  localparam logic [7:0] INDEX_ECC_CORRECTED = 8'd5;
  localparam logic [7:0] INDEX_ECC_UNCORRECTABLE = 8'd6;
  localparam logic [7:0] INDEX_ECC_INJECT = 8'd7;
  localparam logic [31:0] ID = 32'h544C_4C01;

  logic [15:0] crc_errors;
  logic [15:0] replays;
  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic        write;

  assign write = reg_req && reg_write;

  // configuration, a ring write wins over the hardware clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_timeout <= 12'd256;
      ecc_inject <= 2'b00;
    end else begin
      if (write && reg_addr == INDEX_REPLAY_TIMEOUT) begin
        replay_timeout <= (reg_wdata[11:0] == 12'd0) ? 12'd1 : reg_wdata[11:0];
      end
      if (write && reg_addr == INDEX_ECC_INJECT) begin
        ecc_inject <= reg_wdata[1:0];
      end else if (inject_applied) begin
        ecc_inject <= 2'b00;
      end
    end
  end

  // saturating event counters, a ring write sets them and wins over a count
  logic [3:0] events;
  logic [3:0] counter_write;
  logic [3:0][15:0] counters;

  assign events = {ecc_uncorrectable, ecc_corrected, replay_start, crc_error};
  assign counters = {uncorrectable, corrected, replays, crc_errors};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      counter_write[k] = write && (reg_addr == INDEX_CRC_ERRORS + 8'(k));
    end
  end

  logic [3:0][15:0] counters_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (counter_write[k]) begin
        counters_next[k] = reg_wdata[15:0];
      end else if (events[k] && counters[k] != 16'hFFFF) begin
        counters_next[k] = counters[k] + 16'd1;
      end else begin
        counters_next[k] = counters[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= 16'd0;
      replays <= 16'd0;
      corrected <= 16'd0;
      uncorrectable <= 16'd0;
    end else begin
      crc_errors <= counters_next[0];
      replays <= counters_next[1];
      corrected <= counters_next[2];
      uncorrectable <= counters_next[3];
    end
  end

  // read answer
  always_comb begin
    reg_error = 1'b0;
    case (reg_addr)
      INDEX_ID: reg_rdata = ID;
      INDEX_REPLAY_TIMEOUT: reg_rdata = {20'd0, replay_timeout};
      INDEX_STATUS: reg_rdata = {28'd0, replay_active, window_empty, link_failed, link_up};
      INDEX_CRC_ERRORS: reg_rdata = {16'd0, crc_errors};
      INDEX_REPLAYS: reg_rdata = {16'd0, replays};
      INDEX_ECC_CORRECTED: reg_rdata = {16'd0, corrected};
      INDEX_ECC_UNCORRECTABLE: reg_rdata = {16'd0, uncorrectable};
      INDEX_ECC_INJECT: reg_rdata = {30'd0, ecc_inject};
      default: begin
        reg_rdata = 32'd0;
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
