// Power tracker
module irc_power_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  phase,
  input  logic        slot_valid,
  input  logic [31:0] read_data,
  input  logic [23:0] scaled_power,
  input  logic [37:0] flag_product,
  input  logic [37:0] erase_product,
  input  logic [3:0]  floor_shift,
  input  logic [3:0]  warmup,
  output logic [23:0] floor_value,
  output logic [31:0] floor_word,
  output logic        flagged,
  output logic        erase
);

  logic               read_clk;
  logic               work_clk;
  logic [31:0]        previous;
  logic [3:0]         count;
  logic [3:0]         history;
  logic signed [24:0] step;
  logic signed [24:0] scaled_step;
  logic [24:0]        step_dropped;
  logic               round_up;
  logic [23:0]        stepped_floor;
  logic [37:0]        power_compared;
  logic               above_flag;
  logic               above_erase;
  logic               flagged_now;
  logic [3:0]         next_count;
  logic [23:0]        next_floor;

  // Gate the working registers, which hold their candidate's values from the cycles named below
  irc_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (phase == 5'd2),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  irc_clock_gate u_gate_work (
    .clk       (clk),
    .enable    (phase >= 5'd7 && phase <= 5'd13),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // Register the read floor word, zero for a cleared slot (cycle 3)
  always_ff @(posedge read_clk) begin
    previous <= slot_valid ? read_data : '0;
  end

  assign floor_value = previous[23:0];
  assign count = previous[27:24];
  assign history = previous[31:28];

  // Step the floor toward the power (cycles 8 to 10)
  // A rise is rounded up, so that the floor moves toward any higher power. Rounded down, a
  // rise smaller than 2^floor_shift would never move it and would hold the slot flagged.
  assign step_dropped = step & ~(25'h1FF_FFFF << floor_shift);
  assign round_up = !step[24] && step_dropped != '0;

  always_ff @(posedge work_clk) begin
    step <= signed'({1'b0, scaled_power}) - signed'({1'b0, floor_value});
    scaled_step <= (step >>> floor_shift) + signed'(25'(round_up));
    stepped_floor <= 24'(signed'({1'b0, floor_value}) + scaled_step);
  end

  // Compare the power with the floor products (cycle 13)
  assign power_compared = {10'd0, scaled_power, 4'd0};

  always_ff @(posedge work_clk) begin
    above_flag <= power_compared > flag_product;
    above_erase <= power_compared > erase_product;
  end

  // Seed a cleared slot, else update the floor word (cycle 14)
  assign flagged_now = slot_valid && above_flag;
  assign next_count = count == 4'd15 ? count : count + 4'd1;

  always_comb begin
    if (!slot_valid) begin
      next_floor = scaled_power;
    end else if (flagged_now && history != 4'b1111) begin
      next_floor = floor_value;
    end else begin
      next_floor = stepped_floor;
    end
  end

  always_ff @(posedge work_clk) begin
    floor_word <= {history[2:0], flagged_now, next_count, next_floor};
    flagged <= flagged_now;
    erase <= above_erase || next_count < warmup;
  end

endmodule
