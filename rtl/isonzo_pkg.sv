package isonzo_pkg;

  // sizing
  localparam int FREQ_HYPOTHESES = 5;
  localparam int LANE_BITS = 3;
  localparam int CENTRE_LANE = (FREQ_HYPOTHESES - 1) / 2;

  // sample and energy widths
  localparam int SAMPLE_BITS = 12;
  localparam int SEGMENT_BITS = 17;
  localparam int ENERGY_BITS = 32;
  localparam int BIN_ENERGY_BITS = 6;

  // period limits in bins
  localparam int PERIOD_MIN_BINS = 40;
  localparam int PERIOD_MAX_BINS = 9600;

  // memory owners
  localparam logic [1:0] OWNER_READBACK = 2'd0;
  localparam logic [1:0] OWNER_SEARCH = 2'd1;
  localparam logic [1:0] OWNER_SSB = 2'd2;

  // acquisition states as reported
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_SEARCH = 3'd1;
  localparam logic [2:0] STATE_REFINE = 3'd2;
  localparam logic [2:0] STATE_SETTLE = 3'd3;
  localparam logic [2:0] STATE_SSS = 3'd4;
  localparam logic [2:0] STATE_DMRS = 3'd5;
  localparam logic [2:0] STATE_TRACK = 3'd6;

  // packet opcodes and status codes
  localparam logic [7:0] OP_CONFIGURE = 8'h01;
  localparam logic [7:0] OP_START = 8'h02;
  localparam logic [7:0] OP_ABORT = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] REPORT_FLAG = 8'h80;

  localparam logic [7:0] ST_OK = 8'd0;
  localparam logic [7:0] ST_BUSY = 8'd1;
  localparam logic [7:0] ST_OPCODE = 8'd2;
  localparam logic [7:0] ST_LENGTH = 8'd3;
  localparam logic [7:0] ST_VALUE = 8'd4;

  // tracking
  localparam int DRIFT_PER_LANE = -34;

endpackage
