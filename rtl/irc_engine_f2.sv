// Engine stage F2
module irc_engine_f2
  import irc_engine_pkg::*;
#(
  parameter int MULTIPLIERS = irc_slice_pkg::F2_MULTIPLIERS
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  // F2 and S each read only part of the F1 results
  // verilator lint_off UNUSEDSIGNAL
  input  f1_result_t f1,
  // verilator lint_on UNUSEDSIGNAL
  output logic       next_start,
  output f2_result_t result
);

  typedef enum logic [4:0] {
    IDLE,
    D2_L20RE_A20RE, D2_L20IM_A20IM, D2_L21RE_W21RE, D2_L21IM_W21IM,
    RECIP2_M_X0, RECIP2_X0_U,
    W32_L30RE_A20RE, W32_L30IM_A20IM, W32_L30IM_A20RE, W32_L30RE_A20IM,
    W32_L31RE_W21RE, W32_L31IM_W21IM, W32_L31IM_W21RE, W32_L31RE_W21IM,
    L32_W32RE_X1, L32_W32IM_X1,
    D3_L30RE_A30RE, D3_L30IM_A30IM, D3_L31RE_W31RE, D3_L31IM_W31IM, D3_L32RE_W32RE, D3_L32IM_W32IM,
    RECIP3_M_X0, RECIP3_X0_U,
    Z3_L32RE_Z2RE, Z3_L32IM_Z2IM, Z3_L32RE_Z2IM, Z3_L32IM_Z2RE
  } operation_e;

  typedef enum logic [2:0] {
    D2, W32_RE, W32_IM, D3, Z3_RE, Z3_IM
  } sum_e;

  typedef struct packed {
    logic [4:0] cycle;
    logic [1:0] multiplier;
  } slot_t;

  typedef struct packed {
    word_t a;
    word_t b;
  } pair_t;

  localparam int OPERATIONS = 29;
  localparam int SUMS = 6;
  localparam logic [4:0] LAST_CYCLE = 5'd31;
  localparam logic [4:0] Z3_LOAD_CYCLE = 5'd13;
  localparam logic [4:0] NEXT_START_CYCLE = 5'd19;

  // Place every operation on a cycle and a multiplier, as in the engine schedule
  function automatic slot_t slot_of(input operation_e operation);
    slot_of = '0;
    if (MULTIPLIERS == 1) begin
      case (operation)
        D2_L20RE_A20RE: slot_of = '{5'd0, 2'd0};
        D2_L20IM_A20IM: slot_of = '{5'd1, 2'd0};
        D2_L21RE_W21RE: slot_of = '{5'd7, 2'd0};
        D2_L21IM_W21IM: slot_of = '{5'd8, 2'd0};
        RECIP2_M_X0: slot_of = '{5'd13, 2'd0};
        RECIP2_X0_U: slot_of = '{5'd16, 2'd0};
        W32_L30RE_A20RE: slot_of = '{5'd2, 2'd0};
        W32_L30IM_A20IM: slot_of = '{5'd3, 2'd0};
        W32_L30IM_A20RE: slot_of = '{5'd4, 2'd0};
        W32_L30RE_A20IM: slot_of = '{5'd5, 2'd0};
        W32_L31RE_W21RE: slot_of = '{5'd10, 2'd0};
        W32_L31IM_W21IM: slot_of = '{5'd11, 2'd0};
        W32_L31IM_W21RE: slot_of = '{5'd12, 2'd0};
        W32_L31RE_W21IM: slot_of = '{5'd14, 2'd0};
        L32_W32RE_X1: slot_of = '{5'd19, 2'd0};
        L32_W32IM_X1: slot_of = '{5'd20, 2'd0};
        D3_L30RE_A30RE: slot_of = '{5'd6, 2'd0};
        D3_L30IM_A30IM: slot_of = '{5'd9, 2'd0};
        D3_L31RE_W31RE: slot_of = '{5'd15, 2'd0};
        D3_L31IM_W31IM: slot_of = '{5'd17, 2'd0};
        D3_L32RE_W32RE: slot_of = '{5'd22, 2'd0};
        D3_L32IM_W32IM: slot_of = '{5'd23, 2'd0};
        RECIP3_M_X0: slot_of = '{5'd28, 2'd0};
        RECIP3_X0_U: slot_of = '{5'd31, 2'd0};
        Z3_L32RE_Z2RE: slot_of = '{5'd24, 2'd0};
        Z3_L32IM_Z2IM: slot_of = '{5'd25, 2'd0};
        Z3_L32RE_Z2IM: slot_of = '{5'd26, 2'd0};
        Z3_L32IM_Z2RE: slot_of = '{5'd27, 2'd0};
        default: slot_of = '0;
      endcase
    end else begin
      case (operation)
        D2_L20RE_A20RE: slot_of = '{5'd0, 2'd0};
        D2_L20IM_A20IM: slot_of = '{5'd0, 2'd1};
        D2_L21RE_W21RE: slot_of = '{5'd7, 2'd0};
        D2_L21IM_W21IM: slot_of = '{5'd7, 2'd1};
        RECIP2_M_X0: slot_of = '{5'd12, 2'd0};
        RECIP2_X0_U: slot_of = '{5'd15, 2'd0};
        W32_L30RE_A20RE: slot_of = '{5'd1, 2'd0};
        W32_L30IM_A20IM: slot_of = '{5'd1, 2'd1};
        W32_L30IM_A20RE: slot_of = '{5'd2, 2'd0};
        W32_L30RE_A20IM: slot_of = '{5'd2, 2'd1};
        W32_L31RE_W21RE: slot_of = '{5'd8, 2'd0};
        W32_L31IM_W21IM: slot_of = '{5'd8, 2'd1};
        W32_L31IM_W21RE: slot_of = '{5'd9, 2'd0};
        W32_L31RE_W21IM: slot_of = '{5'd9, 2'd1};
        L32_W32RE_X1: slot_of = '{5'd18, 2'd0};
        L32_W32IM_X1: slot_of = '{5'd18, 2'd1};
        D3_L30RE_A30RE: slot_of = '{5'd3, 2'd0};
        D3_L30IM_A30IM: slot_of = '{5'd3, 2'd1};
        D3_L31RE_W31RE: slot_of = '{5'd10, 2'd0};
        D3_L31IM_W31IM: slot_of = '{5'd10, 2'd1};
        D3_L32RE_W32RE: slot_of = '{5'd21, 2'd0};
        D3_L32IM_W32IM: slot_of = '{5'd21, 2'd1};
        RECIP3_M_X0: slot_of = '{5'd26, 2'd0};
        RECIP3_X0_U: slot_of = '{5'd29, 2'd0};
        Z3_L32RE_Z2RE: slot_of = '{5'd22, 2'd0};
        Z3_L32IM_Z2IM: slot_of = '{5'd22, 2'd1};
        Z3_L32RE_Z2IM: slot_of = '{5'd23, 2'd0};
        Z3_L32IM_Z2RE: slot_of = '{5'd23, 2'd1};
        default: slot_of = '0;
      endcase
    end
  endfunction

  // Map products to sums
  function automatic logic [SUMS-1:0] target_of(input operation_e operation);
    target_of = '0;
    case (operation)
      D2_L20RE_A20RE, D2_L20IM_A20IM, D2_L21RE_W21RE, D2_L21IM_W21IM: target_of[D2] = 1'b1;
      W32_L30RE_A20RE, W32_L30IM_A20IM, W32_L31RE_W21RE, W32_L31IM_W21IM: target_of[W32_RE] = 1'b1;
      W32_L30IM_A20RE, W32_L30RE_A20IM, W32_L31IM_W21RE, W32_L31RE_W21IM: target_of[W32_IM] = 1'b1;
      D3_L30RE_A30RE, D3_L30IM_A30IM, D3_L31RE_W31RE, D3_L31IM_W31IM: target_of[D3] = 1'b1;
      D3_L32RE_W32RE, D3_L32IM_W32IM: target_of[D3] = 1'b1;
      Z3_L32RE_Z2RE, Z3_L32IM_Z2IM: target_of[Z3_RE] = 1'b1;
      Z3_L32RE_Z2IM, Z3_L32IM_Z2RE: target_of[Z3_IM] = 1'b1;
      default: target_of = '0;
    endcase
  endfunction

  // Mark the products that a sum adds rather than subtracts
  function automatic logic adds(input operation_e operation);
    case (operation)
      W32_L30RE_A20IM, W32_L31RE_W21IM, Z3_L32IM_Z2IM: return 1'b1;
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

  logic                   gated_clk;
  logic                   copy_clk;
  logic                   active;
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
  word_t                  correction [MULTIPLIERS];
  logic [SUMS-1:0]        next_target [MULTIPLIERS];
  logic [MULTIPLIERS-1:0] next_minus;
  logic [MULTIPLIERS-1:0] next_final;
  logic [SUMS-1:0]        load;
  sum_t                   load_value [SUMS];
  sum_t                   total [MULTIPLIERS];
  logic [SUMS-1:0]        finishing [MULTIPLIERS];
  word_t                  pivot;
  logic [4:0]             exponent;
  logic [16:0]            mantissa;
  logic [15:0]            seed;
  word_t                  correction_q;
  sample_t                y0;
  logic [15:0]            sigma2;
  logic [15:0]            pivot_min;
  complex_t               w32;
  complex_t               l32;
  complex_t               z3;
  word_t                  x1_2;
  word_t                  x1_3;
  logic [4:0]             e2;
  logic [4:0]             e3;
  logic                   fail2;
  logic                   fail3;

  // Gate the clock while the stage holds a candidate
  always_comb begin
    active = start || running;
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

  assign next_start = running && cycle == NEXT_START_CYCLE;

  // Copy what outlives the F1 registers, on a clock of its own
  irc_clock_gate u_gate_copy (
    .clk       (clk),
    .enable    (start),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    y0 <= f1.y0;
    sigma2 <= f1.sigma2;
    pivot_min <= f1.pivot_min;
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
    operands[D2_L20RE_A20RE] = '{f1.l20.re, word_t'(f1.a20.re)};
    operands[D2_L20IM_A20IM] = '{f1.l20.im, word_t'(f1.a20.im)};
    operands[D2_L21RE_W21RE] = '{f1.l21.re, f1.w21.re};
    operands[D2_L21IM_W21IM] = '{f1.l21.im, f1.w21.im};
    operands[RECIP2_M_X0] = '{word_t'({1'b0, mantissa}), word_t'({2'b00, seed})};
    operands[RECIP2_X0_U] = '{word_t'({2'b00, seed}), correction_q};
    operands[W32_L30RE_A20RE] = '{f1.l30.re, word_t'(f1.a20.re)};
    operands[W32_L30IM_A20IM] = '{f1.l30.im, word_t'(f1.a20.im)};
    operands[W32_L30IM_A20RE] = '{f1.l30.im, word_t'(f1.a20.re)};
    operands[W32_L30RE_A20IM] = '{f1.l30.re, word_t'(f1.a20.im)};
    operands[W32_L31RE_W21RE] = '{f1.l31.re, f1.w21.re};
    operands[W32_L31IM_W21IM] = '{f1.l31.im, f1.w21.im};
    operands[W32_L31IM_W21RE] = '{f1.l31.im, f1.w21.re};
    operands[W32_L31RE_W21IM] = '{f1.l31.re, f1.w21.im};
    operands[L32_W32RE_X1] = '{w32.re, x1_2};
    operands[L32_W32IM_X1] = '{w32.im, x1_2};
    operands[D3_L30RE_A30RE] = '{f1.l30.re, word_t'(f1.a30.re)};
    operands[D3_L30IM_A30IM] = '{f1.l30.im, word_t'(f1.a30.im)};
    operands[D3_L31RE_W31RE] = '{f1.l31.re, f1.w31.re};
    operands[D3_L31IM_W31IM] = '{f1.l31.im, f1.w31.im};
    operands[D3_L32RE_W32RE] = '{l32.re, w32.re};
    operands[D3_L32IM_W32IM] = '{l32.im, w32.im};
    operands[RECIP3_M_X0] = '{word_t'({1'b0, mantissa}), word_t'({2'b00, seed})};
    operands[RECIP3_X0_U] = '{word_t'({2'b00, seed}), correction_q};
    operands[Z3_L32RE_Z2RE] = '{l32.re, f1.z2.re};
    operands[Z3_L32IM_Z2IM] = '{l32.im, f1.z2.im};
    operands[Z3_L32RE_Z2IM] = '{l32.re, f1.z2.im};
    operands[Z3_L32IM_Z2RE] = '{l32.im, f1.z2.re};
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
    assign correction[m] = newton_correction(product[m]);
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

  // Load the division shift 1 + e2 one cycle ahead of the product
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      shift[m] <= e2 + 5'd1;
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

  // Start the sums from F1, and take the partial z3 while F1 still holds it
  always_comb begin
    load = '0;
    load[D2] = start;
    load[W32_RE] = start;
    load[W32_IM] = start;
    load[D3] = start;
    load[Z3_RE] = running && cycle == Z3_LOAD_CYCLE;
    load[Z3_IM] = running && cycle == Z3_LOAD_CYCLE;
    load_value[D2] = start_sum(f1.a22);
    load_value[W32_RE] = start_sum(word_t'(f1.a32.re));
    load_value[W32_IM] = start_sum(word_t'(f1.a32.im));
    load_value[D3] = start_sum(f1.a33);
    load_value[Z3_RE] = f1.z3.re;
    load_value[Z3_IM] = f1.z3.im;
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
    // F2 hands no sum on
    // verilator lint_off PINCONNECTEMPTY
    .sum         (),
    // verilator lint_on PINCONNECTEMPTY
    .total       (total),
    .finishing   (finishing)
  );

  // Keep each finished sum
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (finishing[m][W32_RE]) begin
        w32.re <= finish_sum(total[m]);
      end
      if (finishing[m][W32_IM]) begin
        w32.im <= finish_sum(total[m]);
      end
      if (finishing[m][Z3_RE]) begin
        z3.re <= finish_sum(total[m]);
      end
      if (finishing[m][Z3_IM]) begin
        z3.im <= finish_sum(total[m]);
      end
    end
  end

  // Hold D2, then D3, as the pivot of the reciprocal
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (finishing[m][D2] || finishing[m][D3]) begin
        pivot <= finish_sum(total[m]);
      end
    end
  end

  irc_recip_seed u_seed (
    .clk      (gated_clk),
    .pivot    (pivot),
    .exponent (exponent),
    .mantissa (mantissa),
    .seed     (seed)
  );

  // Take the Newton step and check the pivot
  always_ff @(posedge gated_clk) begin
    if (posted(RECIP2_M_X0)) begin
      correction_q <= correction[UNIT[RECIP2_M_X0]];
      fail2 <= f1.fail || (pivot <= word_t'({2'b00, pivot_min}));
    end
    if (posted(RECIP3_M_X0)) begin
      correction_q <= correction[UNIT[RECIP3_M_X0]];
      fail3 <= fail2 || (pivot <= word_t'({2'b00, pivot_min}));
    end
    if (posted(RECIP2_X0_U)) begin
      x1_2 <= rounded[UNIT[RECIP2_X0_U]];
      e2 <= exponent;
    end
    if (posted(RECIP3_X0_U)) begin
      x1_3 <= rounded[UNIT[RECIP3_X0_U]];
      e3 <= exponent;
    end
  end

  // Divide column 2 by D2
  always_ff @(posedge gated_clk) begin
    if (posted(L32_W32RE_X1)) begin
      l32.re <= scaled[UNIT[L32_W32RE_X1]];
    end
    if (posted(L32_W32IM_X1)) begin
      l32.im <= scaled[UNIT[L32_W32IM_X1]];
    end
  end

  // Pass the results on
  assign result = '{
    y0:     y0,
    sigma2: sigma2,
    l32:    l32,
    z3:     z3,
    x1_2:   x1_2,
    e2:     e2,
    x1_3:   x1_3,
    e3:     e3,
    fail:   fail3
  };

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
          else $error("F2 multiplier %0d issued twice in cycle %0d", m, cycle);
      end
    end
  end

  // Check that each operation code in the product pipeline names an entry of the schedule tables
  // Past their ends a read gives x in simulation and any value in the netlist.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        assert (int'(operation_1[m]) < OPERATIONS)
          else $error("F2 multiplier %0d holds operation %0d past the %0d of the schedule", m,
                      operation_1[m], OPERATIONS);
      end
    end
  end

  // Check the reciprocal before its clamp against the reachable range of the specification
  // (Number formats and rounding, Reachable range of the reciprocal): x0 u rounded by 16 bits
  // lies in 32,768 to 65,532, so the clamp to 18 bits never acts.
  function automatic logic signed [47:0] unclamped_x1(input product_t product);
    return (48'(product) + 48'sd32768) >>> 16;
  endfunction

  function automatic logic reachable_x1(input product_t product);
    return unclamped_x1(product) >= 48'sd32768 && unclamped_x1(product) <= 48'sd65532;
  endfunction

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (posted(RECIP2_X0_U)) begin
        assert (reachable_x1(product[UNIT[RECIP2_X0_U]]))
          else $error("F2 reciprocal 2: x0 u rounds to %0d, outside 32768 to 65532",
                      unclamped_x1(product[UNIT[RECIP2_X0_U]]));
      end
      if (posted(RECIP3_X0_U)) begin
        assert (reachable_x1(product[UNIT[RECIP3_X0_U]]))
          else $error("F2 reciprocal 3: x0 u rounds to %0d, outside 32768 to 65532",
                      unclamped_x1(product[UNIT[RECIP3_X0_U]]));
      end
    end
  end
`endif

endmodule
