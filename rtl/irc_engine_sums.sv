// Engine stage sums
module irc_engine_sums
  import irc_engine_pkg::*;
#(
  parameter int MULTIPLIERS = 2,
  parameter int SUMS = 2
) (
  input  logic                   clk,
  input  product_t               product [MULTIPLIERS],
  input  logic [SUMS-1:0]        next_target [MULTIPLIERS],
  input  logic [MULTIPLIERS-1:0] next_minus,
  input  logic [MULTIPLIERS-1:0] next_final,
  input  logic [SUMS-1:0]        load,
  input  sum_t                   load_value [SUMS],
  output sum_t                   sum [SUMS],
  output sum_t                   total [MULTIPLIERS],
  output logic [SUMS-1:0]        finishing [MULTIPLIERS]
);

  logic [SUMS-1:0]        target [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] minus;
  logic [MULTIPLIERS-1:0] last;
  logic [MULTIPLIERS-1:0] owner;
  sum_t                   base [MULTIPLIERS];
  sum_t                   partner [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] partner_minus;

  // Register the sum of each product one cycle ahead
  always_ff @(posedge clk) begin
    target <= next_target;
    minus <= next_minus;
    last <= next_final;
  end

  // Add each product to its sum, with a second product of the same sum in the same lane
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      base[m] = '0;
      for (int index = 0; index < SUMS; index++) begin
        if (target[m][index]) begin
          base[m] |= sum[index];
        end
      end
      partner[m] = '0;
      partner_minus[m] = 1'b0;
      owner[m] = |target[m];
      for (int other = 0; other < MULTIPLIERS; other++) begin
        if (other > m && |(target[other] & target[m])) begin
          partner[m] = sum_t'(product[other]) ^ {40{minus[other]}};
          partner_minus[m] = minus[other];
        end
        if (other < m && |(target[other] & target[m])) begin
          owner[m] = 1'b0;
        end
      end
      total[m] = base[m] + (sum_t'(product[m]) ^ {40{minus[m]}}) + partner[m] + sum_t'(minus[m])
        + sum_t'(partner_minus[m]);
      finishing[m] = (owner[m] && last[m]) ? target[m] : '0;
    end
  end

  // Load or update each sum
  always_ff @(posedge clk) begin
    for (int index = 0; index < SUMS; index++) begin
      if (load[index]) begin
        sum[index] <= load_value[index];
      end else begin
        for (int m = 0; m < MULTIPLIERS; m++) begin
          if (owner[m] && target[m][index]) begin
            sum[index] <= total[m];
          end
        end
      end
    end
  end

endmodule
