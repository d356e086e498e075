// Signed 18 by 18 multiplier
module irc_mult18 (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;

  // Register the operands at issue
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // Register the product
  always_ff @(posedge clk) begin
    product <= a_q * b_q;
  end

endmodule
