// Lane partition constants
package igr_lane_pkg;

  // Match bank size, set from trial synthesis within 3 to 15
  localparam int MATCH_TERMS = 14;

  // RS(544,514) codeword on 40-bit words
  localparam int SYMBOL_BITS = 10;
  localparam int WORD_SYMBOLS = 4;
  localparam int CW_WORDS = 136;
  localparam int CW_SYMBOLS = 544;
  localparam int PARITY_SYMBOLS = 30;
  localparam int T_CORRECT = 15;
  localparam int MESSAGE_BITS = 5140;

  // Fixed FEC delay, first symbol in to first corrected symbol out
  localparam int FEC_DELAY = 176;

  // Framing limits
  localparam int MAX_FRAME_BYTES = 2176;
  localparam int MATCH_BYTES = 32;

  // Capture window
  localparam int WINDOW_LINES = 256;
  localparam int QUEUE_DEPTH = 64;

  // Timestamps
  localparam int TS_BITS = 48;

  // Largest delay from a word at rx_data to the framer's start decision on it
  localparam int LANE_SOF_LATENCY = 192;

  // Register ring flit
  localparam int RING_BITS = 48;

endpackage
