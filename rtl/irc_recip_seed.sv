// Reciprocal normalizer and seed table
module irc_recip_seed (
  input  logic               clk,
  input  logic signed [17:0] pivot,
  output logic [4:0]         exponent,
  output logic [16:0]        mantissa,
  output logic [15:0]        seed
);

  // Tabulate x0 = round(2^23 / (129 + 2 idx))
  function automatic logic [63:0][15:0] seed_table();
    int divisor;
    for (int index = 0; index < 64; index++) begin
      divisor = 129 + 2 * index;
      seed_table[index] = 16'(((1 << 24) + divisor) / (2 * divisor));
    end
  endfunction

  localparam logic [63:0][15:0] SEEDS = seed_table();

  logic [16:0] clamped;
  logic [4:0]  leading;
  logic [16:0] clamped_q;
  logic [16:0] normalized;

  // Clamp the pivot to 1 and find its leading one
  assign clamped = (pivot > 18'sd0) ? 17'(pivot) : 17'd1;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (clamped[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    clamped_q <= clamped;
    exponent <= leading;
  end

  // Normalize to 2^16 <= m < 2^17 and look up the seed
  assign normalized = clamped_q << (5'd16 - exponent);

  always_ff @(posedge clk) begin
    mantissa <= normalized;
    seed <= SEEDS[normalized[15:10]];
  end

endmodule
