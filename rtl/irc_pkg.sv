// Block parameters
package irc_pkg;

  // Size the bin stream
  localparam int BIN_DATA_BITS = 128;
  localparam int BIN_TAG_BITS = 20;
  localparam int SLICES = 8;
  localparam int WINDOWS = 64;

  // Fix block latency from input register to output register
  localparam int BLOCK_LATENCY = 128;

  // Code bin status
  localparam logic [1:0] STATUS_PASSED = 2'd0;
  localparam logic [1:0] STATUS_NULLED = 2'd1;
  localparam logic [1:0] STATUS_ERASED = 2'd2;

  // Identify the block
  localparam logic [31:0] BLOCK_ID = 32'h4952_4303;

endpackage
