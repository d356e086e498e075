// Configuration register map
package irc_cfg_pkg;

  // Name register word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_CLEAR = 10'd1;
  localparam logic [9:0] ADDRESS_FLAG_RATIO = 10'd2;
  localparam logic [9:0] ADDRESS_ERASE_RATIO = 10'd3;
  localparam logic [9:0] ADDRESS_LOADING = 10'd4;
  localparam logic [9:0] ADDRESS_PIVOT_MIN = 10'd5;
  localparam logic [9:0] ADDRESS_SHIFTS = 10'd6;
  localparam logic [9:0] ADDRESS_STATUS = 10'd8;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'd9;
  localparam logic [9:0] ADDRESS_OVERRUN_COUNT = 10'd10;
  localparam logic [9:0] ADDRESS_ORDER_COUNT = 10'd11;
  localparam logic [9:0] ADDRESS_REDIRECT_COUNT = 10'd12;
  localparam logic [9:0] ADDRESS_CANDIDATE_COUNT = 10'd13;
  localparam logic [9:0] ADDRESS_NULLED_COUNT = 10'd14;
  localparam logic [9:0] ADDRESS_ERASED_COUNT = 10'd15;

  // Place the window table at words 64 to 127
  localparam logic [3:0] WINDOW_PAGE = 4'd1;

  // Set reset values
  localparam logic [11:0] FLAG_RATIO_RESET = 12'h040;
  localparam logic [11:0] ERASE_RATIO_RESET = 12'h640;
  localparam logic [15:0] LOADING_RESET = 16'h0010;
  localparam logic [15:0] PIVOT_MIN_RESET = 16'h0000;
  localparam logic [11:0] SHIFTS_RESET = 12'h444;

  // Decode mapped words
  function automatic logic address_mapped(input logic [9:0] address);
    return (address[9:6] == WINDOW_PAGE)
        || (address <= ADDRESS_SHIFTS)
        || (address >= ADDRESS_STATUS && address <= ADDRESS_ERASED_COUNT);
  endfunction

endpackage
