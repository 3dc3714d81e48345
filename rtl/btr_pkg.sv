// Coconut-BTR shared constants

package btr_pkg;

  localparam int CARRIERS = 4;
  localparam int BUFFERS = 8;
  localparam int PREAMBLE_LENGTH = 32;
  localparam logic [31:0] PREAMBLE_I_BITS = 32'hFA6350EB;
  localparam logic [31:0] PREAMBLE_Q_BITS = 32'h64BEE605;

  // constellation unit after derotation and decision levels
  localparam int UNIT = 192;
  localparam int PSK8_AXIS = 272;
  localparam int QAM16_INNER = 86;
  localparam int QAM16_OUTER = 258;
  localparam int QAM16_THRESHOLD = 172;
  localparam int PSK8_TAN_NUMERATOR = 106;

  // modulation codes
  localparam logic [1:0] MOD_NONE = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_8PSK = 2'd2;
  localparam logic [1:0] MOD_16QAM = 2'd3;

  // loop gain reset values
  localparam logic [3:0] DEFAULT_KP = 4'd3;
  localparam logic [3:0] DEFAULT_KI = 4'd8;

endpackage
