// Covariance updater
module irc_cov_updater (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   phase,
  input  logic         start,
  input  logic [127:0] bin_data,
  input  logic [3:0]   forget_shift,
  input  logic         slot_valid,
  input  logic [255:0] read_data,
  input  logic [23:0]  floor_value,
  input  logic [11:0]  flag_ratio,
  input  logic [11:0]  erase_ratio,
  output logic [127:0] sample,
  output logic [23:0]  scaled_power,
  output logic [37:0]  flag_product,
  output logic [37:0]  erase_product,
  output logic [255:0] covariance
);

  // List the antennas of pairs 0 to 7, the first two on the diagonal
  localparam logic [1:0] FIRST_ANTENNA [8] = '{2'd0, 2'd2, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3};
  localparam logic [1:0] SECOND_ANTENNA [8] = '{2'd1, 2'd3, 2'd0, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2};
  localparam int COMPARE_PAIR = 8;

  logic               sample_clk;
  logic               read_clk;
  logic               pipeline_clk;
  logic [255:0]       previous;
  logic signed [15:0] sample_i [4];
  logic signed [15:0] sample_q [4];
  logic [3:0]         issue_pair;
  logic [1:0]         first;
  logic [1:0]         second;
  logic               issue_diagonal;
  logic               issue_compare;
  logic signed [17:0] operand_a [4];
  logic signed [17:0] operand_b [4];
  logic signed [35:0] product [4];
  logic [3:0]         sum_pair;
  logic               sum_compare;
  logic               sum_subtract;
  logic signed [37:0] even_addend;
  logic signed [37:0] odd_addend;
  logic signed [37:0] pair_even;
  logic signed [37:0] pair_odd;
  logic [32:0]        power_pair;
  logic [32:0]        power_first;
  logic signed [15:0] sample_even;
  logic signed [15:0] sample_odd;
  logic [2:0]         difference_pair;
  logic signed [15:0] previous_even;
  logic signed [15:0] previous_odd;
  logic signed [16:0] difference_even;
  logic signed [16:0] difference_odd;
  logic signed [15:0] held_even;
  logic signed [15:0] held_odd;
  logic [3:0]         pre_shift;
  logic signed [16:0] halved_even;
  logic signed [16:0] halved_odd;
  logic signed [16:0] step_even;
  logic signed [16:0] step_odd;
  logic               round_even;
  logic               round_odd;
  logic signed [15:0] base_even;
  logic signed [15:0] base_odd;

  function automatic logic signed [17:0] extend(input logic signed [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [24:0] value);
    if (value[24:15] == {10{value[24]}}) begin
      return value[15:0];
    end
    return value[24] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // Gate the working registers, which hold their candidate's values from the cycles named below
  irc_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (start),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  irc_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (phase == 5'd2),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  irc_clock_gate u_gate_pipeline (
    .clk       (clk),
    .enable    (phase >= 5'd1 && phase <= 5'd14),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Hold the bin (cycle 1)
  always_ff @(posedge sample_clk) begin
    sample <= bin_data;
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    assign sample_i[antenna] = sample[32 * antenna +: 16];
    assign sample_q[antenna] = sample[32 * antenna + 16 +: 16];
  end

  // Register the read covariance, zero for a cleared slot (cycle 3)
  always_ff @(posedge read_clk) begin
    previous <= slot_valid ? read_data : '0;
  end

  // Issue pair phase - 1 (cycles 1 to 9)
  always_comb begin
    issue_pair = phase[3:0] - 4'd1;
    issue_diagonal = issue_pair < 4'd2;
    issue_compare = issue_pair == 4'(COMPARE_PAIR);
    first = FIRST_ANTENNA[issue_pair[2:0]];
    second = SECOND_ANTENNA[issue_pair[2:0]];
    operand_a[0] = extend(sample_i[first]);
    operand_b[0] = extend(issue_diagonal ? sample_i[first] : sample_i[second]);
    operand_a[1] = extend(sample_q[first]);
    operand_b[1] = extend(issue_diagonal ? sample_q[first] : sample_q[second]);
    operand_a[2] = extend(issue_diagonal ? sample_i[second] : sample_q[first]);
    operand_b[2] = extend(sample_i[second]);
    operand_a[3] = extend(issue_diagonal ? sample_q[second] : sample_i[first]);
    operand_b[3] = extend(sample_q[second]);
    if (issue_compare) begin
      operand_a[0] = {6'd0, floor_value[11:0]};
      operand_b[0] = {6'd0, flag_ratio};
      operand_a[1] = {6'd0, floor_value[23:12]};
      operand_b[1] = {6'd0, flag_ratio};
      operand_a[2] = {6'd0, floor_value[11:0]};
      operand_b[2] = {6'd0, erase_ratio};
      operand_a[3] = {6'd0, floor_value[23:12]};
      operand_b[3] = {6'd0, erase_ratio};
    end
  end

  // Multiply (products in cycles 3 to 11)
  for (genvar lane = 0; lane < 4; lane++) begin : g_multiplier
    irc_mult18 u_mult (
      .clk     (pipeline_clk),
      .a       (operand_a[lane]),
      .b       (operand_b[lane]),
      .product (product[lane])
    );
  end

  // Sum the products of pair phase - 3 (cycles 4 to 12)
  always_comb begin
    sum_pair = phase[3:0] - 4'd3;
    sum_compare = sum_pair == 4'(COMPARE_PAIR);
    sum_subtract = sum_pair >= 4'd2 && !sum_compare;
    even_addend = 38'(product[1]);
    odd_addend = 38'(product[3]);
    if (sum_compare) begin
      even_addend = even_addend <<< 12;
      odd_addend = odd_addend <<< 12;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    pair_even <= 38'(product[0]) + even_addend;
    if (sum_subtract) begin
      pair_odd <= 38'(product[2]) - odd_addend;
    end else begin
      pair_odd <= 38'(product[2]) + odd_addend;
    end
  end

  // Pass the floor products to the power tracker (cycle 12)
  assign flag_product = pair_even;
  assign erase_product = pair_odd;

  // Add the diagonal products (cycles 5 and 6)
  always_ff @(posedge pipeline_clk) begin
    power_pair <= 33'(pair_even[31:0]) + 33'(pair_odd[31:0]);
    power_first <= power_pair;
  end

  // Hold the power p >> 10 (cycle 7)
  always_ff @(posedge pipeline_clk) begin
    if (phase == 5'd6) begin
      scaled_power <= 24'((34'(power_first) + 34'(power_pair)) >> 10);
    end
  end

  // Round and saturate the samples (cycles 5 to 12)
  always_ff @(posedge pipeline_clk) begin
    sample_even <= saturate(25'(signed'(pair_even[37:14])) + 25'(pair_even[13]));
    sample_odd <= saturate(25'(signed'(pair_odd[37:14])) + 25'(pair_odd[13]));
  end

  // Subtract the old value of pair phase - 5 (cycles 6 to 13)
  assign difference_pair = phase[2:0] - 3'd5;
  assign previous_even = previous[32 * difference_pair +: 16];
  assign previous_odd = previous[32 * difference_pair + 16 +: 16];

  always_ff @(posedge pipeline_clk) begin
    difference_even <= 17'(sample_even) - 17'(previous_even);
    difference_odd <= 17'(sample_odd) - 17'(previous_odd);
    held_even <= previous_even;
    held_odd <= previous_odd;
  end

  // Shift by k - 1 and then by one, keeping the rounding bit (cycles 7 to 14)
  assign pre_shift = forget_shift == 4'd0 ? 4'd0 : forget_shift - 4'd1;
  assign halved_even = difference_even >>> pre_shift;
  assign halved_odd = difference_odd >>> pre_shift;

  always_ff @(posedge pipeline_clk) begin
    step_even <= halved_even >>> 1;
    step_odd <= halved_odd >>> 1;
    round_even <= halved_even[0];
    round_odd <= halved_odd[0];
    base_even <= held_even;
    base_odd <= held_odd;
  end

  // Shift the updated pair into the covariance word (cycles 8 to 15)
  // The word also shifts in cycles 1 to 7 of the gate, and the eight shifts that follow push that out.
  always_ff @(posedge pipeline_clk) begin
    covariance <= {
      saturate(25'(base_odd) + 25'(step_odd) + 25'(round_odd)),
      saturate(25'(base_even) + 25'(step_even) + 25'(round_even)),
      covariance[255:32]
    };
  end

endmodule
