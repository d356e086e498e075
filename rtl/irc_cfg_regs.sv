// Configuration and status registers
module irc_cfg_regs
  import irc_pkg::*;
  import irc_cfg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     command_valid,
  input  logic                     command_write,
  input  logic [9:0]               command_address,
  // Reserved bits are ignored on write
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]              command_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     access_done,
  output logic [31:0]              read_data,
  input  logic                     event_overrun,
  input  logic                     event_order,
  input  logic                     event_redirect,
  input  logic                     event_candidate,
  input  logic                     event_nulled,
  input  logic                     event_erased,
  output logic [WINDOWS-1:0]       window_enable,
  output logic [WINDOWS-1:0][3:0]  window_carrier,
  output logic [WINDOWS-1:0][10:0] window_first,
  output logic [WINDOWS-1:0][11:0] window_last,
  output logic                     clear_valid,
  output logic                     clear_all,
  output logic [5:0]               clear_window,
  output logic [11:0]              cfg_flag_ratio,
  output logic [11:0]              cfg_erase_ratio,
  output logic [15:0]              cfg_sigma2,
  output logic [15:0]              cfg_pivot_min,
  output logic [3:0]               cfg_forget_shift,
  output logic [3:0]               cfg_floor_shift,
  output logic [3:0]               cfg_warmup,
  output logic                     irq
);

  logic write;
  logic write_clear;
  logic write_flag_ratio;
  logic write_erase_ratio;
  logic write_loading;
  logic write_pivot_min;
  logic write_shifts;
  logic write_status;
  logic write_irq_enable;
  logic write_overrun_count;
  logic write_order_count;
  logic write_redirect_count;
  logic write_candidate_count;
  logic write_nulled_count;
  logic write_erased_count;
  logic write_window;
  logic [WINDOWS-1:0] window_strobe;
  logic clear_request;

  logic flag_ratio_clk;
  logic erase_ratio_clk;
  logic loading_clk;
  logic pivot_min_clk;
  logic shifts_clk;
  logic irq_enable_clk;
  logic [11:0] shifts;
  logic [3:0] irq_enable;
  logic [3:0] status;
  logic [15:0] overrun_count;
  logic [15:0] order_count;
  logic [15:0] redirect_count;
  logic [31:0] candidate_count;
  logic [31:0] nulled_count;
  logic [31:0] erased_count;

  logic [27:0] window_update;
  logic [11:0] new_last;

  logic read_step;
  logic read_is_window;
  logic [31:0] read_select;
  logic [31:0] read_stage;
  logic [5:0] read_index;
  logic [4:0] read_length;

  // Decode writes
  assign write = command_valid && command_write;
  assign write_clear = write && (command_address == ADDRESS_CLEAR);
  assign write_flag_ratio = write && (command_address == ADDRESS_FLAG_RATIO);
  assign write_erase_ratio = write && (command_address == ADDRESS_ERASE_RATIO);
  assign write_loading = write && (command_address == ADDRESS_LOADING);
  assign write_pivot_min = write && (command_address == ADDRESS_PIVOT_MIN);
  assign write_shifts = write && (command_address == ADDRESS_SHIFTS);
  assign write_status = write && (command_address == ADDRESS_STATUS);
  assign write_irq_enable = write && (command_address == ADDRESS_IRQ_ENABLE);
  assign write_overrun_count = write && (command_address == ADDRESS_OVERRUN_COUNT);
  assign write_order_count = write && (command_address == ADDRESS_ORDER_COUNT);
  assign write_redirect_count = write && (command_address == ADDRESS_REDIRECT_COUNT);
  assign write_candidate_count = write && (command_address == ADDRESS_CANDIDATE_COUNT);
  assign write_nulled_count = write && (command_address == ADDRESS_NULLED_COUNT);
  assign write_erased_count = write && (command_address == ADDRESS_ERASED_COUNT);
  assign write_window = write && (command_address[9:6] == WINDOW_PAGE);

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_strobe[w] = write_window && (command_address[5:0] == 6'(w));
    end
  end

  // Gate the configuration registers
  irc_clock_gate u_flag_ratio_gate (
    .clk(clk),
    .enable(write_flag_ratio),
    .rst(!rst_n),
    .scan_en(scan_en),
    .gated_clk(flag_ratio_clk)
  );

  irc_clock_gate u_erase_ratio_gate (
    .clk(clk),
    .enable(write_erase_ratio),
    .rst(!rst_n),
    .scan_en(scan_en),
    .gated_clk(erase_ratio_clk)
  );

  irc_clock_gate u_loading_gate (
    .clk(clk),
    .enable(write_loading),
    .rst(!rst_n),
    .scan_en(scan_en),
    .gated_clk(loading_clk)
  );

  irc_clock_gate u_pivot_min_gate (
    .clk(clk),
    .enable(write_pivot_min),
    .rst(!rst_n),
    .scan_en(scan_en),
    .gated_clk(pivot_min_clk)
  );

  irc_clock_gate u_shifts_gate (
    .clk(clk),
    .enable(write_shifts),
    .rst(!rst_n),
    .scan_en(scan_en),
    .gated_clk(shifts_clk)
  );

  irc_clock_gate u_irq_enable_gate (
    .clk(clk),
    .enable(write_irq_enable),
    .rst(!rst_n),
    .scan_en(scan_en),
    .gated_clk(irq_enable_clk)
  );

  // Load the configuration registers
  always_ff @(posedge flag_ratio_clk) begin
    if (!rst_n) begin
      cfg_flag_ratio <= FLAG_RATIO_RESET;
    end else begin
      cfg_flag_ratio <= command_data[11:0];
    end
  end

  always_ff @(posedge erase_ratio_clk) begin
    if (!rst_n) begin
      cfg_erase_ratio <= ERASE_RATIO_RESET;
    end else begin
      cfg_erase_ratio <= command_data[11:0];
    end
  end

  always_ff @(posedge loading_clk) begin
    if (!rst_n) begin
      cfg_sigma2 <= LOADING_RESET;
    end else begin
      cfg_sigma2 <= command_data[15:0];
    end
  end

  always_ff @(posedge pivot_min_clk) begin
    if (!rst_n) begin
      cfg_pivot_min <= PIVOT_MIN_RESET;
    end else begin
      cfg_pivot_min <= command_data[15:0];
    end
  end

  always_ff @(posedge shifts_clk) begin
    if (!rst_n) begin
      shifts <= SHIFTS_RESET;
    end else begin
      shifts <= command_data[11:0];
    end
  end

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= command_data[3:0];
    end
  end

  assign cfg_forget_shift = shifts[3:0];
  assign cfg_floor_shift = shifts[7:4];
  assign cfg_warmup = shifts[11:8];

  // Format a window entry, zero during reset
  // The compare needs the last bin of the window, so the table holds it in place of the
  // length. Every gate is open during reset and every entry loads this shared bus, so the
  // zeros reset the table without a reset gate at each flop.
  assign new_last = {1'b0, command_data[10:0]} + {7'b0, command_data[15:11]};
  assign window_update = rst_n ? {command_data[31], command_data[19:16], command_data[10:0], new_last} : '0;

  // Load the window table
  for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
    logic window_clk;
    logic [27:0] entry;

    irc_clock_gate u_window_gate (
      .clk(clk),
      .enable(window_strobe[w]),
      .rst(!rst_n),
      .scan_en(scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      entry <= window_update;
    end

    assign window_enable[w] = entry[27];
    assign window_carrier[w] = entry[26:23];
    assign window_first[w] = entry[22:12];
    assign window_last[w] = entry[11:0];
  end

  // Issue clears with the table write
  assign clear_request = (write_clear && (command_data[8] || command_data[7])) || write_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_all <= 1'b0;
      clear_window <= '0;
    end else begin
      clear_valid <= clear_request;
      clear_all <= write_clear && command_data[8];
      clear_window <= !clear_request ? 6'd0 : (write_window ? command_address[5:0] : command_data[5:0]);
    end
  end

  // Collect sticky status, events win over a clearing write
  // Bit 3, the erase alarm, is set by the step of the erased counter, in the cycle in which it counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~(write_status ? command_data[3:0] : 4'b0000))
          | {event_erased, event_redirect, event_order, event_overrun};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // Count events, an event in the cycle of a clearing write counts
  function automatic logic [15:0] saturate_count(input logic [15:0] count, input logic clear, input logic step);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    return (step && base != 16'hFFFF) ? base + 16'd1 : base;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
      order_count <= '0;
      redirect_count <= '0;
      candidate_count <= '0;
    end else begin
      overrun_count <= saturate_count(overrun_count, write_overrun_count, event_overrun);
      order_count <= saturate_count(order_count, write_order_count, event_order);
      redirect_count <= saturate_count(redirect_count, write_redirect_count, event_redirect);
      candidate_count <= (write_candidate_count ? 32'd0 : candidate_count) + {31'd0, event_candidate};
    end
  end

  // Count the bins that leave nulled or erased
  irc_event_counter u_nulled_counter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write_nulled_count),
    .step(event_nulled),
    .count(nulled_count)
  );

  irc_event_counter u_erased_counter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(write_erased_count),
    .step(event_erased),
    .count(erased_count)
  );

  // Select the read word
  assign read_index = command_address[5:0];

  always_comb begin
    read_select = '0;
    if (command_address[9:6] == WINDOW_PAGE) begin
      read_select = {4'b0, window_enable[read_index], window_carrier[read_index], window_first[read_index], window_last[read_index]};
    end else begin
      case (command_address)
        ADDRESS_ID: read_select = BLOCK_ID;
        ADDRESS_FLAG_RATIO: read_select = {20'd0, cfg_flag_ratio};
        ADDRESS_ERASE_RATIO: read_select = {20'd0, cfg_erase_ratio};
        ADDRESS_LOADING: read_select = {16'd0, cfg_sigma2};
        ADDRESS_PIVOT_MIN: read_select = {16'd0, cfg_pivot_min};
        ADDRESS_SHIFTS: read_select = {20'd0, shifts};
        ADDRESS_STATUS: read_select = {28'd0, status};
        ADDRESS_IRQ_ENABLE: read_select = {28'd0, irq_enable};
        ADDRESS_OVERRUN_COUNT: read_select = {16'd0, overrun_count};
        ADDRESS_ORDER_COUNT: read_select = {16'd0, order_count};
        ADDRESS_REDIRECT_COUNT: read_select = {16'd0, redirect_count};
        ADDRESS_CANDIDATE_COUNT: read_select = candidate_count;
        ADDRESS_NULLED_COUNT: read_select = nulled_count;
        ADDRESS_ERASED_COUNT: read_select = erased_count;
        default: read_select = '0;
      endcase
    end
  end

  // Read in two steps, then hold the word for the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_step <= command_valid;
      access_done <= read_step;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      read_stage <= read_select;
      read_is_window <= (command_address[9:6] == WINDOW_PAGE);
    end
  end

  // Rebuild the window length from its first and last bins
  assign read_length = read_stage[4:0] - read_stage[16:12];

  always_ff @(posedge clk) begin
    if (read_step) begin
      read_data <= read_is_window ? {read_stage[27], 11'd0, read_stage[26:23], read_length, read_stage[22:12]} : read_stage;
    end
  end

endmodule
