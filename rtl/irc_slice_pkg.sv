// Slice parameters
package irc_slice_pkg;

  // Size engine multipliers (5 to 7)
  localparam int ENGINE_MULTIPLIERS = 5;

  // Split multipliers over stages F1, F2 and S
  localparam int F1_MULTIPLIERS = (ENGINE_MULTIPLIERS == 7) ? 3 : 2;
  localparam int F2_MULTIPLIERS = (ENGINE_MULTIPLIERS == 5) ? 1 : 2;
  localparam int S_MULTIPLIERS = 2;

  // Fix slice timing
  localparam int SLICE_LATENCY = 121;
  localparam int CANDIDATE_SPACING = 32;
  localparam int QUEUE_DEPTH = 6;

  // Size slot tables
  localparam int SLOTS = 256;
  localparam int SLOT_BITS = 8;

endpackage
