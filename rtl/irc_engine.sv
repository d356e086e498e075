// Factor-and-solve engine
module irc_engine
  import irc_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] covariance,
  input  logic [127:0] y,
  input  logic [15:0]  sigma2,
  input  logic [15:0]  pivot_min,
  output logic [127:0] y_out,
  output logic         pivot_fail,
  output logic         done
);

  // Cycles from start to done, the same for 5, 6 and 7 multipliers
  localparam int ENGINE_LATENCY = 73;

  logic       f2_start;
  logic       s_start;
  f1_result_t f1;
  f2_result_t f2;

  // Factor columns 0 and 1 (cycles 1 to 32)
  irc_engine_f1 u_f1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .covariance (covariance),
    .y          (y),
    .sigma2     (sigma2),
    .pivot_min  (pivot_min),
    .next_start (f2_start),
    .result     (f1)
  );

  // Factor columns 2 and 3 (cycles 19 to 50)
  irc_engine_f2 u_f2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (f2_start),
    .f1         (f1),
    .next_start (s_start),
    .result     (f2)
  );

  // Scale and substitute back (cycles 39 to 70)
  irc_engine_s u_s (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (s_start),
    .f1         (f1),
    .f2         (f2),
    .y_out      (y_out),
    .pivot_fail (pivot_fail),
    .done       (done)
  );

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // Gate-level runs start from an arbitrary state, which the checks must not judge.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the fixed latency
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && done) begin
      // verilator lint_off TICKCOUNT
      assert ($past(start, ENGINE_LATENCY))
        else $error("engine done without a start %0d cycles before", ENGINE_LATENCY);
      // verilator lint_on TICKCOUNT
    end
  end
`endif

endmodule
