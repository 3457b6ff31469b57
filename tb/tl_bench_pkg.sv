package tl_bench_pkg;

  // counters published by each link peer
  localparam int SENT_CORRUPT = 0;
  localparam int RECEIVED_CORRUPT = 1;
  localparam int TIMER_REPLAYS = 2;
  localparam int NAK_REPLAYS = 3;
  localparam int NAKS_SENT = 4;
  localparam int DUPLICATES = 5;
  localparam int DATA_TAKEN = 6;
  localparam int DATA_RECEIVED = 7;
  localparam int SENT_DATA = 8;
  localparam int LOST_UPDATE_CYCLE = 9;
  localparam int LOSE_ACKS_OPEN = 10;
  localparam int IGNORE_ACKS_OPEN = 11;
  localparam int CORRUPT_DATA_OPEN = 12;
  localparam int CORRUPT_UPDATES_OPEN = 13;
  localparam int DATA_NAKS = 14;
  localparam int RESTARTS = 15;
  localparam int UP_COUNT = 16;
  localparam int NEW_DATA = 17;
  localparam int REPLAYED_DATA = 18;
  localparam int REPLAY_FIRST_NEW = 19;
  localparam int REPLAY_FIRST_OLD = 20;
  localparam int ACK_PROGRESS = 21;
  localparam int DISCARDED_DOWN = 22;
  localparam int DISCARDED_UP = 23;
  localparam int DISCARDED_INITS = 24;
  localparam int RX_CREDITS_HELD = 25;
  localparam int ADAPTER_RESETS = 26;
  localparam int ROOM_NAKS = 27;
  localparam int LONGEST_RETURN = 28;
  localparam int TX_CREDITS_HELD = 29;
  localparam int COUNTERS = 30;

  // link receive credits that the partition grants once it sees the adapter up
  localparam int LINK_RX_CREDITS = 8;

  // crc-32, polynomial 04c11db7, not reflected, no final inversion
  function automatic logic [31:0] crc32(input logic [188:0] message, input int length);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hffff_ffff;
    for (int i = length - 1; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04c1_1db7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] tx_flit_crc(input logic [127:0] data, input logic [1:0] kind,
                                              input logic [8:0] lseq, input logic [21:0] tag,
                                              input logic [10:0] ack);
    logic [188:0] message;
    message = {17'd0, data, kind, lseq, tag, ack};
    return crc32(message, 172);
  endfunction

  function automatic logic [31:0] rx_flit_crc(input logic [127:0] data, input logic [1:0] kind,
                                              input logic [8:0] lseq, input logic [15:0] tag,
                                              input logic [10:0] ack, input logic [22:0] update);
    return crc32({data, kind, lseq, tag, ack, update}, 189);
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // flit data from the fabric source, unique per flit number, with every bit of every lane toggling
  function automatic logic [127:0] tx_pattern(input int number);
    return {number ^ mix32(number ^ 32'h7a3c_5e91), mix32(number ^ 32'h1357_9bdf), mix32(number ^ 32'h2468_ace0),
            mix32(number ^ 32'h0f0f_3c3c)};
  endfunction

  // flit data from the switch, unique per serial number
  function automatic logic [127:0] rx_pattern(input int serial);
    return {mix32(serial ^ 32'h5a5a_0001), serial ^ mix32(serial ^ 32'h5a5a_0004), mix32(serial ^ 32'h5a5a_0002),
            mix32(serial ^ 32'h5a5a_0003)};
  endfunction

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
