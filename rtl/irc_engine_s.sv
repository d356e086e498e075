// Engine stage S
module irc_engine_s
  import irc_engine_pkg::*;
#(
  parameter int MULTIPLIERS = irc_slice_pkg::S_MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  // F2 and S each read only part of the F1 results
  // verilator lint_off UNUSEDSIGNAL
  input  f1_result_t   f1,
  // verilator lint_on UNUSEDSIGNAL
  input  f2_result_t   f2,
  output logic [127:0] y_out,
  output logic         pivot_fail,
  output logic         done
);

  typedef enum logic [5:0] {
    IDLE,
    S0_SIGMA2_X1, S1_SIGMA2_X1, S2_SIGMA2_X1, S3_SIGMA2_X1,
    W0_Z0RE_S0, W0_Z0IM_S0, W1_Z1RE_S1, W1_Z1IM_S1, W2_Z2RE_S2, W2_Z2IM_S2, W3_Z3RE_S3, W3_Z3IM_S3,
    V2_L32RE_V3RE, V2_L32IM_V3IM, V2_L32RE_V3IM, V2_L32IM_V3RE,
    V1_L21RE_V2RE, V1_L21IM_V2IM, V1_L21RE_V2IM, V1_L21IM_V2RE,
    V1_L31RE_V3RE, V1_L31IM_V3IM, V1_L31RE_V3IM, V1_L31IM_V3RE,
    V0_L10RE_V1RE, V0_L10IM_V1IM, V0_L10RE_V1IM, V0_L10IM_V1RE,
    V0_L20RE_V2RE, V0_L20IM_V2IM, V0_L20RE_V2IM, V0_L20IM_V2RE,
    V0_L30RE_V3RE, V0_L30IM_V3IM, V0_L30RE_V3IM, V0_L30IM_V3RE
  } operation_e;

  typedef enum logic [2:0] {
    V2_RE, V2_IM, V1_RE, V1_IM, V0_RE, V0_IM
  } sum_e;

  typedef struct packed {
    logic [4:0] cycle;
    logic [1:0] multiplier;
  } slot_t;

  typedef struct packed {
    word_t a;
    word_t b;
  } pair_t;

  localparam int OPERATIONS = 37;
  localparam int SUMS = 6;
  localparam logic [4:0] LAST_CYCLE = 5'd31;

  // Place every operation on a cycle and a multiplier, as in the engine schedule
  function automatic slot_t slot_of(input operation_e operation);
    case (operation)
        S0_SIGMA2_X1: slot_of = '{5'd1, 2'd0};
        S1_SIGMA2_X1: slot_of = '{5'd0, 2'd1};
        S2_SIGMA2_X1: slot_of = '{5'd0, 2'd0};
        S3_SIGMA2_X1: slot_of = '{5'd14, 2'd0};
        W0_Z0RE_S0: slot_of = '{5'd5, 2'd0};
        W0_Z0IM_S0: slot_of = '{5'd5, 2'd1};
        W1_Z1RE_S1: slot_of = '{5'd4, 2'd0};
        W1_Z1IM_S1: slot_of = '{5'd4, 2'd1};
        W2_Z2RE_S2: slot_of = '{5'd3, 2'd0};
        W2_Z2IM_S2: slot_of = '{5'd3, 2'd1};
        W3_Z3RE_S3: slot_of = '{5'd17, 2'd0};
        W3_Z3IM_S3: slot_of = '{5'd17, 2'd1};
        V2_L32RE_V3RE: slot_of = '{5'd20, 2'd0};
        V2_L32IM_V3IM: slot_of = '{5'd20, 2'd1};
        V2_L32RE_V3IM: slot_of = '{5'd21, 2'd0};
        V2_L32IM_V3RE: slot_of = '{5'd21, 2'd1};
        V1_L21RE_V2RE: slot_of = '{5'd23, 2'd0};
        V1_L21IM_V2IM: slot_of = '{5'd24, 2'd0};
        V1_L21RE_V2IM: slot_of = '{5'd24, 2'd1};
        V1_L21IM_V2RE: slot_of = '{5'd23, 2'd1};
        V1_L31RE_V3RE: slot_of = '{5'd22, 2'd0};
        V1_L31IM_V3IM: slot_of = '{5'd22, 2'd1};
        V1_L31RE_V3IM: slot_of = '{5'd25, 2'd0};
        V1_L31IM_V3RE: slot_of = '{5'd25, 2'd1};
        V0_L10RE_V1RE: slot_of = '{5'd27, 2'd0};
        V0_L10IM_V1IM: slot_of = '{5'd28, 2'd0};
        V0_L10RE_V1IM: slot_of = '{5'd28, 2'd1};
        V0_L10IM_V1RE: slot_of = '{5'd27, 2'd1};
        V0_L20RE_V2RE: slot_of = '{5'd26, 2'd0};
        V0_L20IM_V2IM: slot_of = '{5'd26, 2'd1};
        V0_L20RE_V2IM: slot_of = '{5'd29, 2'd0};
        V0_L20IM_V2RE: slot_of = '{5'd29, 2'd1};
        V0_L30RE_V3RE: slot_of = '{5'd30, 2'd0};
        V0_L30IM_V3IM: slot_of = '{5'd30, 2'd1};
        V0_L30RE_V3IM: slot_of = '{5'd31, 2'd0};
        V0_L30IM_V3RE: slot_of = '{5'd31, 2'd1};
      default: slot_of = '0;
    endcase
  endfunction

  // Map products to sums
  function automatic logic [SUMS-1:0] target_of(input operation_e operation);
    target_of = '0;
    case (operation)
      V2_L32RE_V3RE, V2_L32IM_V3IM: target_of[V2_RE] = 1'b1;
      V2_L32RE_V3IM, V2_L32IM_V3RE: target_of[V2_IM] = 1'b1;
      V1_L21RE_V2RE, V1_L21IM_V2IM, V1_L31RE_V3RE, V1_L31IM_V3IM: target_of[V1_RE] = 1'b1;
      V1_L21RE_V2IM, V1_L21IM_V2RE, V1_L31RE_V3IM, V1_L31IM_V3RE: target_of[V1_IM] = 1'b1;
      V0_L10RE_V1RE, V0_L10IM_V1IM, V0_L20RE_V2RE, V0_L20IM_V2IM: target_of[V0_RE] = 1'b1;
      V0_L30RE_V3RE, V0_L30IM_V3IM: target_of[V0_RE] = 1'b1;
      V0_L10RE_V1IM, V0_L10IM_V1RE, V0_L20RE_V2IM, V0_L20IM_V2RE: target_of[V0_IM] = 1'b1;
      V0_L30RE_V3IM, V0_L30IM_V3RE: target_of[V0_IM] = 1'b1;
      default: target_of = '0;
    endcase
  endfunction

  // Mark the products that a sum adds rather than subtracts
  function automatic logic adds(input operation_e operation);
    case (operation)
      V2_L32IM_V3RE, V1_L21IM_V2RE, V1_L31IM_V3RE: return 1'b1;
      V0_L10IM_V1RE, V0_L20IM_V2RE, V0_L30IM_V3RE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Tabulate the schedule once for the logic below
  typedef int index_table_t [OPERATIONS];

  function automatic logic [OPERATIONS-1:0][4:0] cycle_table();
    cycle_table = '0;
    for (int index = 1; index < OPERATIONS; index++) begin
      cycle_table[index] = slot_of(operation_e'(index)).cycle;
    end
  endfunction

  function automatic index_table_t unit_table();
    unit_table[0] = 0;
    for (int index = 1; index < OPERATIONS; index++) begin
      unit_table[index] = int'(slot_of(operation_e'(index)).multiplier);
    end
  endfunction

  function automatic logic [OPERATIONS-1:0][SUMS-1:0] target_table();
    for (int index = 0; index < OPERATIONS; index++) begin
      target_table[index] = target_of(operation_e'(index));
    end
  endfunction

  function automatic logic [OPERATIONS-1:0] adds_table();
    adds_table = '0;
    for (int index = 1; index < OPERATIONS; index++) begin
      adds_table[index] = adds(operation_e'(index));
    end
  endfunction

  localparam logic [OPERATIONS-1:0][4:0] CYCLE = cycle_table();
  localparam index_table_t UNIT = unit_table();
  localparam logic [OPERATIONS-1:0][SUMS-1:0] TARGET = target_table();
  localparam logic [OPERATIONS-1:0] ADDS = adds_table();

  // Mark the last products of each sum
  function automatic logic [OPERATIONS-1:0] final_table();
    for (int index = 0; index < OPERATIONS; index++) begin
      final_table[index] = |TARGET[index];
      for (int other = 1; other < OPERATIONS; other++) begin
        if (TARGET[other] == TARGET[index] && CYCLE[other] > CYCLE[index]) begin
          final_table[index] = 1'b0;
        end
      end
    end
  endfunction

  localparam logic [OPERATIONS-1:0] FINAL = final_table();

  function automatic logic [OPERATIONS-1:0] on_multiplier(input int multiplier);
    on_multiplier = '0;
    for (int index = 1; index < OPERATIONS; index++) begin
      on_multiplier[index] = UNIT[index] == multiplier;
    end
  endfunction

  // Mark the operations of the last issue cycle, whose products end the candidate
  function automatic logic [OPERATIONS-1:0] ending_table();
    ending_table = '0;
    for (int index = 1; index < OPERATIONS; index++) begin
      ending_table[index] = CYCLE[index] == LAST_CYCLE;
    end
  endfunction

  localparam logic [OPERATIONS-1:0] ENDING = ending_table();

  logic                   gated_clk;
  logic                   copy_clk;
  logic                   active;
  logic                   ending;
  logic                   running;
  logic [4:0]             cycle;
  logic [OPERATIONS-1:0]  issue;
  operation_e             issued [MULTIPLIERS];
  operation_e             operation_1 [MULTIPLIERS];
  operation_e             operation_2 [MULTIPLIERS];
  pair_t                  operands [OPERATIONS];
  word_t                  operand_a [MULTIPLIERS];
  word_t                  operand_b [MULTIPLIERS];
  product_t               product [MULTIPLIERS];
  logic [4:0]             shift [MULTIPLIERS];
  word_t                  scaled [MULTIPLIERS];
  word_t                  rounded [MULTIPLIERS];
  logic [SUMS-1:0]        next_target [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] next_minus;
  logic [MULTIPLIERS-1:0] next_final;
  logic [SUMS-1:0]        load;
  sum_t                   load_value [SUMS];
  sum_t                   total [MULTIPLIERS];
  logic [SUMS-1:0]        finishing [MULTIPLIERS];
  logic [15:0]            sigma2;
  sample_t                y0;
  complex_t               l10;
  complex_t               l20;
  complex_t               l30;
  complex_t               l21;
  complex_t               l31;
  word_t                  x1_0;
  logic [4:0]             e0;
  word_t                  s0;
  word_t                  s1;
  word_t                  s2;
  word_t                  s3;
  complex_t               v3;
  complex_t               v2;
  complex_t               v1;
  sample_t                out0;
  sample_t                out1;
  sample_t                out2;
  sample_t                out3;

  // Gate the clock while the stage holds a candidate
  always_comb begin
    active = start || running || done;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      active = active || operation_1[m] != IDLE || operation_2[m] != IDLE;
    end
  end

  irc_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Count the cycles of the candidate
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      running <= 1'b1;
      cycle <= '0;
    end else if (running) begin
      running <= cycle != LAST_CYCLE;
      cycle <= cycle + 5'd1;
    end
  end

  // Copy what outlives the F1 and F2 registers, on a clock of its own
  irc_clock_gate u_gate_copy (
    .clk       (clk),
    .enable    (start),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    sigma2 <= f2.sigma2;
    y0 <= f2.y0;
    l10 <= f1.l10;
    l20 <= f1.l20;
    l30 <= f1.l30;
    l21 <= f1.l21;
    l31 <= f1.l31;
    x1_0 <= f1.x1_0;
    e0 <= f1.e0;
  end

  // Issue the operations of this cycle
  always_comb begin
    issue = '0;
    for (int index = 1; index < OPERATIONS; index++) begin
      issue[index] = running && cycle == CYCLE[index];
    end
  end

  // List the operands of every operation
  always_comb begin
    operands[IDLE] = '0;
    operands[S0_SIGMA2_X1] = '{word_t'({2'b00, sigma2}), x1_0};
    operands[S1_SIGMA2_X1] = '{word_t'({2'b00, sigma2}), f1.x1_1};
    operands[S2_SIGMA2_X1] = '{word_t'({2'b00, sigma2}), f2.x1_2};
    operands[S3_SIGMA2_X1] = '{word_t'({2'b00, sigma2}), f2.x1_3};
    operands[W0_Z0RE_S0] = '{word_t'(y0.re), s0};
    operands[W0_Z0IM_S0] = '{word_t'(y0.im), s0};
    operands[W1_Z1RE_S1] = '{f1.z1.re, s1};
    operands[W1_Z1IM_S1] = '{f1.z1.im, s1};
    operands[W2_Z2RE_S2] = '{f1.z2.re, s2};
    operands[W2_Z2IM_S2] = '{f1.z2.im, s2};
    operands[W3_Z3RE_S3] = '{f2.z3.re, s3};
    operands[W3_Z3IM_S3] = '{f2.z3.im, s3};
    operands[V2_L32RE_V3RE] = '{f2.l32.re, v3.re};
    operands[V2_L32IM_V3IM] = '{f2.l32.im, v3.im};
    operands[V2_L32RE_V3IM] = '{f2.l32.re, v3.im};
    operands[V2_L32IM_V3RE] = '{f2.l32.im, v3.re};
    operands[V1_L21RE_V2RE] = '{l21.re, v2.re};
    operands[V1_L21IM_V2IM] = '{l21.im, v2.im};
    operands[V1_L21RE_V2IM] = '{l21.re, v2.im};
    operands[V1_L21IM_V2RE] = '{l21.im, v2.re};
    operands[V1_L31RE_V3RE] = '{l31.re, v3.re};
    operands[V1_L31IM_V3IM] = '{l31.im, v3.im};
    operands[V1_L31RE_V3IM] = '{l31.re, v3.im};
    operands[V1_L31IM_V3RE] = '{l31.im, v3.re};
    operands[V0_L10RE_V1RE] = '{l10.re, v1.re};
    operands[V0_L10IM_V1IM] = '{l10.im, v1.im};
    operands[V0_L10RE_V1IM] = '{l10.re, v1.im};
    operands[V0_L10IM_V1RE] = '{l10.im, v1.re};
    operands[V0_L20RE_V2RE] = '{l20.re, v2.re};
    operands[V0_L20IM_V2IM] = '{l20.im, v2.im};
    operands[V0_L20RE_V2IM] = '{l20.re, v2.im};
    operands[V0_L20IM_V2RE] = '{l20.im, v2.re};
    operands[V0_L30RE_V3RE] = '{l30.re, v3.re};
    operands[V0_L30IM_V3IM] = '{l30.im, v3.im};
    operands[V0_L30RE_V3IM] = '{l30.re, v3.im};
    operands[V0_L30IM_V3RE] = '{l30.im, v3.re};
  end

  // Route the issued operands to the multipliers
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      operand_a[m] = '0;
      operand_b[m] = '0;
      issued[m] = IDLE;
      for (int index = 1; index < OPERATIONS; index++) begin
        if (issue[index] && UNIT[index] == m) begin
          operand_a[m] |= operands[index].a;
          operand_b[m] |= operands[index].b;
          issued[m] = operation_e'(index);
        end
      end
    end
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    irc_mult18 u_mult (
      .clk     (gated_clk),
      .a       (operand_a[m]),
      .b       (operand_b[m]),
      .product (product[m])
    );

    // Round the product for each kind of result
    assign scaled[m] = scale(product[m], shift[m]);
    assign rounded[m] = round16(product[m]);
  end

  // Follow each operation to its product
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (!rst_n) begin
        operation_1[m] <= IDLE;
        operation_2[m] <= IDLE;
      end else begin
        operation_1[m] <= issued[m];
        operation_2[m] <= operation_1[m];
      end
    end
  end

  // Tell when the product of an operation is ready
  function automatic logic posted(input operation_e operation);
    return operation_2[UNIT[operation]] == operation;
  endfunction

  // Load the scaling shift e one cycle ahead of the product
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      case (operation_1[m])
        S1_SIGMA2_X1: shift[m] <= f1.e1;
        S2_SIGMA2_X1: shift[m] <= f2.e2;
        S3_SIGMA2_X1: shift[m] <= f2.e3;
        default: shift[m] <= e0;
      endcase
    end
  end

  // Scale by sigma2 / D and keep w3 as v3
  always_ff @(posedge gated_clk) begin
    if (posted(S0_SIGMA2_X1)) begin
      s0 <= scaled[UNIT[S0_SIGMA2_X1]];
    end
    if (posted(S1_SIGMA2_X1)) begin
      s1 <= scaled[UNIT[S1_SIGMA2_X1]];
    end
    if (posted(S2_SIGMA2_X1)) begin
      s2 <= scaled[UNIT[S2_SIGMA2_X1]];
    end
    if (posted(S3_SIGMA2_X1)) begin
      s3 <= scaled[UNIT[S3_SIGMA2_X1]];
    end
    if (posted(W3_Z3RE_S3)) begin
      v3.re <= rounded[UNIT[W3_Z3RE_S3]];
      out3.re <= saturate16(48'(rounded[UNIT[W3_Z3RE_S3]]));
    end
    if (posted(W3_Z3IM_S3)) begin
      v3.im <= rounded[UNIT[W3_Z3IM_S3]];
      out3.im <= saturate16(48'(rounded[UNIT[W3_Z3IM_S3]]));
    end
  end

  // Accumulate the sums, choosing the sum of each product one cycle ahead
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      next_target[m] = TARGET[operation_1[m]];
      next_minus[m] = !ADDS[operation_1[m]];
      next_final[m] = FINAL[operation_1[m]];
    end
  end

  // Start each sum at w
  always_comb begin
    load[V2_RE] = posted(W2_Z2RE_S2);
    load[V2_IM] = posted(W2_Z2IM_S2);
    load[V1_RE] = posted(W1_Z1RE_S1);
    load[V1_IM] = posted(W1_Z1IM_S1);
    load[V0_RE] = posted(W0_Z0RE_S0);
    load[V0_IM] = posted(W0_Z0IM_S0);
    load_value[V2_RE] = start_sum(rounded[UNIT[W2_Z2RE_S2]]);
    load_value[V2_IM] = start_sum(rounded[UNIT[W2_Z2IM_S2]]);
    load_value[V1_RE] = start_sum(rounded[UNIT[W1_Z1RE_S1]]);
    load_value[V1_IM] = start_sum(rounded[UNIT[W1_Z1IM_S1]]);
    load_value[V0_RE] = start_sum(rounded[UNIT[W0_Z0RE_S0]]);
    load_value[V0_IM] = start_sum(rounded[UNIT[W0_Z0IM_S0]]);
  end

  irc_engine_sums #(
    .MULTIPLIERS (MULTIPLIERS),
    .SUMS        (SUMS)
  ) u_sums (
    .clk         (gated_clk),
    .product     (product),
    .next_target (next_target),
    .next_minus  (next_minus),
    .next_final  (next_final),
    .load        (load),
    .load_value  (load_value),
    // S hands no sum on
    // verilator lint_off PINCONNECTEMPTY
    .sum         (),
    // verilator lint_on PINCONNECTEMPTY
    .total       (total),
    .finishing   (finishing)
  );

  // Keep each finished sum and its output
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (finishing[m][V2_RE]) begin
        v2.re <= finish_sum(total[m]);
        out2.re <= finish_sum16(total[m]);
      end
      if (finishing[m][V2_IM]) begin
        v2.im <= finish_sum(total[m]);
        out2.im <= finish_sum16(total[m]);
      end
      if (finishing[m][V1_RE]) begin
        v1.re <= finish_sum(total[m]);
        out1.re <= finish_sum16(total[m]);
      end
      if (finishing[m][V1_IM]) begin
        v1.im <= finish_sum(total[m]);
        out1.im <= finish_sum16(total[m]);
      end
      if (finishing[m][V0_RE]) begin
        out0.re <= finish_sum16(total[m]);
      end
      if (finishing[m][V0_IM]) begin
        out0.im <= finish_sum16(total[m]);
      end
    end
  end

  // Signal the result after the last product
  always_comb begin
    ending = 1'b0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      ending |= ENDING[operation_2[m]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= ending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ending) begin
      pivot_fail <= f2.fail;
    end
  end

  assign y_out = {out3.im, out3.re, out2.im, out2.re, out1.im, out1.re, out0.im, out0.re};

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // Gate-level runs start from an arbitrary state, which the checks must not judge.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no multiplier takes two operations in one cycle
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        assert ($countones(issue & on_multiplier(m)) <= 1)
          else $error("S multiplier %0d issued twice in cycle %0d", m, cycle);
      end
    end
  end

  // Check that each operation code in the product pipeline names an entry of the schedule tables
  // Past their ends a read gives x in simulation and any value in the netlist.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        assert (int'(operation_1[m]) < OPERATIONS)
          else $error("S multiplier %0d holds operation %0d past the %0d of the schedule", m,
                      operation_1[m], OPERATIONS);
        assert (int'(operation_2[m]) < OPERATIONS)
          else $error("S multiplier %0d holds operation %0d past the %0d of the schedule", m,
                      operation_2[m], OPERATIONS);
      end
    end
  end
`endif

endmodule
