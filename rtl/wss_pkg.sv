package wss_pkg;

  localparam int POOLS = 8;
  localparam int HEAD_CACHE_DEPTH = 8;
  localparam int DEQUE_ENTRIES = 256;
  localparam int DISPATCH_QUEUE_DEPTH = 4;
  localparam int COUNTER_WORDS = 256;

  // descriptor kinds, bits 63:62 of a lane
  localparam logic [1:0] KIND_EMPTY = 2'b00;
  localparam logic [1:0] KIND_JOB = 2'b01;
  localparam logic [1:0] KIND_SETUP = 2'b10;

endpackage
