// Sizes and token fields shared by the datapath units.
package hb_pkg;

  // Depth of the near-history flop buffer: 80 to 192 in steps of 16
  localparam int NEAR_BYTES = 192;

  // TOKEN FIELDS
  localparam int TOKEN_BITS = 102;  // bits 103:102 are reserved and dropped at the pins
  localparam int TOK_COUNT = 64;
  localparam int TOK_LENGTH = 68;
  localparam int TOK_DIST = 84;
  localparam int TOK_MATCH = 100;
  localparam int TOK_LAST = 101;

endpackage
