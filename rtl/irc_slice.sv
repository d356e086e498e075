// Excision slice
module irc_slice
  import irc_pkg::STATUS_PASSED;
  import irc_pkg::STATUS_NULLED;
  import irc_pkg::STATUS_ERASED;
  import irc_slice_pkg::SLICE_LATENCY;
  import irc_slice_pkg::CANDIDATE_SPACING;
  import irc_slice_pkg::QUEUE_DEPTH;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // Chains are stitched in layout, so scan_in stays open in the RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [19:0]  in_tag,
  input  logic         in_candidate,
  input  logic [7:0]   in_slot,
  input  logic         in_clear_valid,
  input  logic         in_clear_all,
  input  logic [5:0]   in_clear_window,
  input  logic [11:0]  cfg_flag_ratio,
  input  logic [11:0]  cfg_erase_ratio,
  input  logic [15:0]  cfg_sigma2,
  input  logic [15:0]  cfg_pivot_min,
  input  logic [3:0]   cfg_forget_shift,
  input  logic [3:0]   cfg_floor_shift,
  input  logic [3:0]   cfg_warmup,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [19:0]  out_tag,
  output logic [1:0]   out_status,
  output logic [7:0]   scan_out
);

  // Count phases in cycles after the input register (cycle 0)
  localparam logic [4:0] FLOOR_WRITE_PHASE = 5'd14;
  localparam logic [4:0] COVARIANCE_WRITE_PHASE = 5'd15;

  // Start the engine so that its result, 73 cycles later, lands in cycles 88 to 119. The result register
  // holds it until the bin leaves at cycle 121, and the next candidate's result comes 32 or more cycles later.
  localparam logic [4:0] ENGINE_START_PHASE = 5'd22;

  logic         rst_n;
  logic         bin_valid;
  logic [127:0] bin_data;
  logic [19:0]  bin_tag;
  logic         bin_candidate;
  logic [7:0]   bin_slot;
  logic         clear_valid;
  logic         clear_all;
  logic [5:0]   clear_window;
  logic         config_clk;
  logic [11:0]  flag_ratio;
  logic [11:0]  erase_ratio;
  logic [15:0]  sigma2;
  logic [15:0]  pivot_min;
  logic [3:0]   forget_shift;
  logic [3:0]   floor_shift;
  logic [3:0]   warmup;
  logic [4:0]   phase;
  logic [7:0]   candidate_slot;
  logic         slot_valid;
  logic         floor_write;
  logic         covariance_write;
  logic [127:0] low_read_data;
  logic [127:0] high_read_data;
  logic [31:0]  floor_read_data;
  logic [127:0] sample;
  logic [23:0]  scaled_power;
  logic [37:0]  flag_product;
  logic [37:0]  erase_product;
  logic [255:0] covariance;
  logic [23:0]  floor_value;
  logic [31:0]  floor_word;
  logic         flagged;
  logic         erase;
  logic         engine_start;
  logic [127:0] engine_y;
  logic         engine_pivot_fail;
  logic         engine_done;
  logic         result_clk;
  logic [127:0] result_data;
  logic         result_pivot_fail;
  logic         head_due;
  logic [127:0] head_data;
  logic [19:0]  head_tag;
  logic         head_started;
  logic         head_flagged;
  logic         head_erase;
  logic         result_pending;

  assign scan_out = '0;

  // Register the reset at the slice edge
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Register the bin and the clear (cycle 0)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_candidate <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      bin_valid <= in_valid;
      bin_candidate <= in_valid && in_candidate;
      clear_valid <= in_clear_valid;
    end
    bin_data <= in_data;
    bin_tag <= in_tag;
    bin_slot <= in_slot;
    clear_all <= in_clear_all;
    clear_window <= in_clear_window;
  end

  // Capture the configuration with each candidate (cycle 0)
  irc_clock_gate u_gate_config (
    .clk       (core_clk),
    .enable    (in_valid && in_candidate),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    flag_ratio <= cfg_flag_ratio;
    erase_ratio <= cfg_erase_ratio;
    sigma2 <= cfg_sigma2;
    pivot_min <= cfg_pivot_min;
    forget_shift <= cfg_forget_shift;
    floor_shift <= cfg_floor_shift;
    warmup <= cfg_warmup;
  end

  // Count cycles since the candidate, idle at 0 from cycle 32 on
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (bin_candidate) begin
      phase <= 5'd1;
    end else if (phase != '0) begin
      phase <= phase + 5'd1;
    end
  end

  // Hold the slot for the write back
  always_ff @(posedge core_clk) begin
    if (bin_candidate) begin
      candidate_slot <= bin_slot;
    end
  end

  // Read and set the slot valid bit (cycles 0 and 16)
  irc_slot_valid u_slot_valid (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear_valid  (clear_valid),
    .clear_all    (clear_all),
    .clear_window (clear_window),
    .read_enable  (bin_candidate),
    .read_slot    (bin_slot),
    .write_slot   (candidate_slot),
    .set_enable   (covariance_write),
    .slot_valid   (slot_valid)
  );

  // Read the memories at cycle 2, write back at cycles 16 and 17
  assign floor_write = phase == FLOOR_WRITE_PHASE;
  assign covariance_write = phase == COVARIANCE_WRITE_PHASE;

  irc_sram_256x128 u_sram_low (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (bin_candidate || covariance_write),
    .write      (covariance_write),
    .address    (covariance_write ? candidate_slot : bin_slot),
    .write_data (covariance[127:0]),
    .read_data  (low_read_data)
  );

  irc_sram_256x128 u_sram_high (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (bin_candidate || covariance_write),
    .write      (covariance_write),
    .address    (covariance_write ? candidate_slot : bin_slot),
    .write_data (covariance[255:128]),
    .read_data  (high_read_data)
  );

  irc_sram_256x32 u_sram_floor (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .enable     (bin_candidate || floor_write),
    .write      (floor_write),
    .address    (floor_write ? candidate_slot : bin_slot),
    .write_data (floor_word),
    .read_data  (floor_read_data)
  );

  // Update the covariance and form the power (cycles 1 to 15)
  irc_cov_updater u_cov_updater (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .start         (bin_candidate),
    .bin_data      (bin_data),
    .forget_shift  (forget_shift),
    .slot_valid    (slot_valid),
    .read_data     ({high_read_data, low_read_data}),
    .floor_value   (floor_value),
    .flag_ratio    (flag_ratio),
    .erase_ratio   (erase_ratio),
    .sample        (sample),
    .scaled_power  (scaled_power),
    .flag_product  (flag_product),
    .erase_product (erase_product),
    .covariance    (covariance)
  );

  // Track the floor and flag the candidate (cycles 3 to 14)
  irc_power_tracker u_power_tracker (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .slot_valid    (slot_valid),
    .read_data     (floor_read_data),
    .scaled_power  (scaled_power),
    .flag_product  (flag_product),
    .erase_product (erase_product),
    .floor_shift   (floor_shift),
    .warmup        (warmup),
    .floor_value   (floor_value),
    .floor_word    (floor_word),
    .flagged       (flagged),
    .erase         (erase)
  );

  // Solve for a candidate of a valid slot (start at cycle 22)
  assign engine_start = phase == ENGINE_START_PHASE && slot_valid;

  irc_engine u_engine (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (engine_start),
    .covariance (covariance),
    .y          (sample),
    .sigma2     (sigma2),
    .pivot_min  (pivot_min),
    .y_out      (engine_y),
    .pivot_fail (engine_pivot_fail),
    .done       (engine_done)
  );

  // Hold the engine result until the bin leaves
  irc_clock_gate u_gate_result (
    .clk       (core_clk),
    .enable    (engine_done),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= engine_y;
    result_pivot_fail <= engine_pivot_fail;
  end

  // Delay every bin, marking the candidate at cycle 15
  irc_delay_queue #(
    .DEPTH (QUEUE_DEPTH),
    .DELAY (SLICE_LATENCY - 1)
  ) u_delay_queue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (bin_valid),
    .in_data      (bin_data),
    .in_tag       (bin_tag),
    .in_candidate (bin_candidate),
    .mark_valid   (phase == FLOOR_WRITE_PHASE),
    .mark_started (slot_valid),
    .mark_flagged (flagged),
    .mark_erase   (erase),
    .head_due     (head_due),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .head_started (head_started),
    .head_flagged (head_flagged),
    .head_erase   (head_erase)
  );

  // Pass, null or erase into the output register (cycle 121)
  always_ff @(posedge core_clk) begin
    if (!rst_n || !head_due) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_status <= STATUS_PASSED;
      out_data <= '0;
    end else begin
      out_valid <= 1'b1;
      out_tag <= head_tag;
      if (!head_flagged) begin
        out_status <= STATUS_PASSED;
        out_data <= head_data;
      end else if (head_erase || result_pivot_fail) begin
        out_status <= STATUS_ERASED;
        out_data <= '0;
      end else begin
        out_status <= STATUS_NULLED;
        out_data <= result_data;
      end
    end
  end

  // Check candidate spacing and the pairing of results with bins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (engine_done) begin
      result_pending <= 1'b1;
    end else if (head_due && head_started) begin
      result_pending <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // Gate-level runs start from an arbitrary state, which the checks must not judge.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_armed && rst_n) begin
      assert (!(bin_candidate && phase != '0))
        else $error("candidates closer than %0d cycles", CANDIDATE_SPACING);
      assert (!(engine_done && result_pending && !(head_due && head_started)))
        else $error("engine result overwritten before its bin left");
      assert (!(head_due && head_started && !result_pending))
        else $error("bin left before its engine result");
    end
  end

  // Check the covariance memory enables against the slice cycle plan
  // The plan enables them only for a candidate's read and its write back; an extra read costs
  // power and changes no result.
  always_ff @(posedge core_clk) begin
    if (checks_armed && rst_n) begin
      assert (!u_sram_low.enable || bin_candidate || covariance_write)
        else $error("low covariance memory enabled in phase %0d with no read or write", phase);
      assert (!u_sram_high.enable || bin_candidate || covariance_write)
        else $error("high covariance memory enabled in phase %0d with no read or write", phase);
    end
  end
`endif

endmodule
