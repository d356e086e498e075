// Engine stage F1
module irc_engine_f1
  import irc_engine_pkg::*;
#(
  parameter int MULTIPLIERS = irc_slice_pkg::F1_MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] covariance,
  input  logic [127:0] y,
  input  logic [15:0]  sigma2,
  input  logic [15:0]  pivot_min,
  output logic         next_start,
  output f1_result_t   result
);

  typedef enum logic [5:0] {
    IDLE,
    RECIP0_M_X0, RECIP0_X0_U,
    L10_A10RE_X1, L10_A10IM_X1, L20_A20RE_X1, L20_A20IM_X1, L30_A30RE_X1, L30_A30IM_X1,
    D1_L10RE_A10RE, D1_L10IM_A10IM,
    RECIP1_M_X0, RECIP1_X0_U,
    W21_L20RE_A10RE, W21_L20IM_A10IM, W21_L20IM_A10RE, W21_L20RE_A10IM,
    W31_L30RE_A10RE, W31_L30IM_A10IM, W31_L30IM_A10RE, W31_L30RE_A10IM,
    L21_W21RE_X1, L21_W21IM_X1, L31_W31RE_X1, L31_W31IM_X1,
    Z1_L10RE_Z0RE, Z1_L10IM_Z0IM, Z1_L10RE_Z0IM, Z1_L10IM_Z0RE,
    Z2_L20RE_Z0RE, Z2_L20IM_Z0IM, Z2_L20RE_Z0IM, Z2_L20IM_Z0RE,
    Z2_L21RE_Z1RE, Z2_L21IM_Z1IM, Z2_L21RE_Z1IM, Z2_L21IM_Z1RE,
    Z3_L30RE_Z0RE, Z3_L30IM_Z0IM, Z3_L30RE_Z0IM, Z3_L30IM_Z0RE,
    Z3_L31RE_Z1RE, Z3_L31IM_Z1IM, Z3_L31RE_Z1IM, Z3_L31IM_Z1RE
  } operation_e;

  typedef enum logic [3:0] {
    D1, W21_RE, W21_IM, W31_RE, W31_IM, Z1_RE, Z1_IM, Z2_RE, Z2_IM, Z3_RE, Z3_IM
  } sum_e;

  typedef struct packed {
    logic [4:0] cycle;
    logic [1:0] multiplier;
  } slot_t;

  typedef struct packed {
    word_t a;
    word_t b;
  } pair_t;

  localparam int OPERATIONS = 45;
  localparam int SUMS = 11;
  localparam logic [4:0] LAST_CYCLE = 5'd31;
  localparam logic [4:0] NEXT_START_CYCLE = 5'd17;

  // Place every operation on a cycle and a multiplier, as in the engine schedule
  function automatic slot_t slot_of(input operation_e operation);
    slot_of = '0;
    if (MULTIPLIERS == 3) begin
      case (operation)
        RECIP0_M_X0: slot_of = '{5'd2, 2'd0};
        RECIP0_X0_U: slot_of = '{5'd5, 2'd0};
        L10_A10RE_X1: slot_of = '{5'd8, 2'd0};
        L10_A10IM_X1: slot_of = '{5'd8, 2'd1};
        L20_A20RE_X1: slot_of = '{5'd8, 2'd2};
        L20_A20IM_X1: slot_of = '{5'd9, 2'd0};
        L30_A30RE_X1: slot_of = '{5'd9, 2'd1};
        L30_A30IM_X1: slot_of = '{5'd9, 2'd2};
        D1_L10RE_A10RE: slot_of = '{5'd11, 2'd0};
        D1_L10IM_A10IM: slot_of = '{5'd11, 2'd1};
        RECIP1_M_X0: slot_of = '{5'd16, 2'd0};
        RECIP1_X0_U: slot_of = '{5'd19, 2'd0};
        W21_L20RE_A10RE: slot_of = '{5'd11, 2'd2};
        W21_L20IM_A10IM: slot_of = '{5'd12, 2'd0};
        W21_L20IM_A10RE: slot_of = '{5'd12, 2'd1};
        W21_L20RE_A10IM: slot_of = '{5'd12, 2'd2};
        W31_L30RE_A10RE: slot_of = '{5'd13, 2'd0};
        W31_L30IM_A10IM: slot_of = '{5'd13, 2'd1};
        W31_L30IM_A10RE: slot_of = '{5'd13, 2'd2};
        W31_L30RE_A10IM: slot_of = '{5'd14, 2'd0};
        L21_W21RE_X1: slot_of = '{5'd22, 2'd0};
        L21_W21IM_X1: slot_of = '{5'd22, 2'd1};
        L31_W31RE_X1: slot_of = '{5'd22, 2'd2};
        L31_W31IM_X1: slot_of = '{5'd23, 2'd0};
        Z1_L10RE_Z0RE: slot_of = '{5'd14, 2'd1};
        Z1_L10IM_Z0IM: slot_of = '{5'd14, 2'd2};
        Z1_L10RE_Z0IM: slot_of = '{5'd15, 2'd0};
        Z1_L10IM_Z0RE: slot_of = '{5'd15, 2'd1};
        Z2_L20RE_Z0RE: slot_of = '{5'd15, 2'd2};
        Z2_L20IM_Z0IM: slot_of = '{5'd16, 2'd1};
        Z2_L20RE_Z0IM: slot_of = '{5'd16, 2'd2};
        Z2_L20IM_Z0RE: slot_of = '{5'd17, 2'd0};
        Z2_L21RE_Z1RE: slot_of = '{5'd25, 2'd1};
        Z2_L21IM_Z1IM: slot_of = '{5'd25, 2'd2};
        Z2_L21RE_Z1IM: slot_of = '{5'd25, 2'd0};
        Z2_L21IM_Z1RE: slot_of = '{5'd26, 2'd0};
        Z3_L30RE_Z0RE: slot_of = '{5'd17, 2'd1};
        Z3_L30IM_Z0IM: slot_of = '{5'd17, 2'd2};
        Z3_L30RE_Z0IM: slot_of = '{5'd18, 2'd0};
        Z3_L30IM_Z0RE: slot_of = '{5'd18, 2'd1};
        Z3_L31RE_Z1RE: slot_of = '{5'd26, 2'd1};
        Z3_L31IM_Z1IM: slot_of = '{5'd26, 2'd2};
        Z3_L31RE_Z1IM: slot_of = '{5'd27, 2'd0};
        Z3_L31IM_Z1RE: slot_of = '{5'd27, 2'd1};
        default: slot_of = '0;
      endcase
    end else begin
      case (operation)
        RECIP0_M_X0: slot_of = '{5'd2, 2'd0};
        RECIP0_X0_U: slot_of = '{5'd5, 2'd0};
        L10_A10RE_X1: slot_of = '{5'd8, 2'd0};
        L10_A10IM_X1: slot_of = '{5'd8, 2'd1};
        L20_A20RE_X1: slot_of = '{5'd9, 2'd0};
        L20_A20IM_X1: slot_of = '{5'd9, 2'd1};
        L30_A30RE_X1: slot_of = '{5'd10, 2'd0};
        L30_A30IM_X1: slot_of = '{5'd10, 2'd1};
        D1_L10RE_A10RE: slot_of = '{5'd11, 2'd0};
        D1_L10IM_A10IM: slot_of = '{5'd11, 2'd1};
        RECIP1_M_X0: slot_of = '{5'd16, 2'd0};
        RECIP1_X0_U: slot_of = '{5'd19, 2'd0};
        W21_L20RE_A10RE: slot_of = '{5'd12, 2'd0};
        W21_L20IM_A10IM: slot_of = '{5'd12, 2'd1};
        W21_L20IM_A10RE: slot_of = '{5'd13, 2'd0};
        W21_L20RE_A10IM: slot_of = '{5'd13, 2'd1};
        W31_L30RE_A10RE: slot_of = '{5'd14, 2'd0};
        W31_L30IM_A10IM: slot_of = '{5'd14, 2'd1};
        W31_L30IM_A10RE: slot_of = '{5'd15, 2'd0};
        W31_L30RE_A10IM: slot_of = '{5'd15, 2'd1};
        L21_W21RE_X1: slot_of = '{5'd22, 2'd0};
        L21_W21IM_X1: slot_of = '{5'd22, 2'd1};
        L31_W31RE_X1: slot_of = '{5'd23, 2'd0};
        L31_W31IM_X1: slot_of = '{5'd23, 2'd1};
        Z1_L10RE_Z0RE: slot_of = '{5'd16, 2'd1};
        Z1_L10IM_Z0IM: slot_of = '{5'd17, 2'd0};
        Z1_L10RE_Z0IM: slot_of = '{5'd17, 2'd1};
        Z1_L10IM_Z0RE: slot_of = '{5'd18, 2'd0};
        Z2_L20RE_Z0RE: slot_of = '{5'd18, 2'd1};
        Z2_L20IM_Z0IM: slot_of = '{5'd19, 2'd1};
        Z2_L20RE_Z0IM: slot_of = '{5'd20, 2'd0};
        Z2_L20IM_Z0RE: slot_of = '{5'd20, 2'd1};
        Z2_L21RE_Z1RE: slot_of = '{5'd25, 2'd0};
        Z2_L21IM_Z1IM: slot_of = '{5'd25, 2'd1};
        Z2_L21RE_Z1IM: slot_of = '{5'd26, 2'd0};
        Z2_L21IM_Z1RE: slot_of = '{5'd26, 2'd1};
        Z3_L30RE_Z0RE: slot_of = '{5'd21, 2'd0};
        Z3_L30IM_Z0IM: slot_of = '{5'd21, 2'd1};
        Z3_L30RE_Z0IM: slot_of = '{5'd24, 2'd0};
        Z3_L30IM_Z0RE: slot_of = '{5'd24, 2'd1};
        Z3_L31RE_Z1RE: slot_of = '{5'd27, 2'd0};
        Z3_L31IM_Z1IM: slot_of = '{5'd27, 2'd1};
        Z3_L31RE_Z1IM: slot_of = '{5'd28, 2'd0};
        Z3_L31IM_Z1RE: slot_of = '{5'd28, 2'd1};
        default: slot_of = '0;
      endcase
    end
  endfunction

  // Map products to sums
  function automatic logic [SUMS-1:0] target_of(input operation_e operation);
    target_of = '0;
    case (operation)
      D1_L10RE_A10RE, D1_L10IM_A10IM: target_of[D1] = 1'b1;
      W21_L20RE_A10RE, W21_L20IM_A10IM: target_of[W21_RE] = 1'b1;
      W21_L20IM_A10RE, W21_L20RE_A10IM: target_of[W21_IM] = 1'b1;
      W31_L30RE_A10RE, W31_L30IM_A10IM: target_of[W31_RE] = 1'b1;
      W31_L30IM_A10RE, W31_L30RE_A10IM: target_of[W31_IM] = 1'b1;
      Z1_L10RE_Z0RE, Z1_L10IM_Z0IM: target_of[Z1_RE] = 1'b1;
      Z1_L10RE_Z0IM, Z1_L10IM_Z0RE: target_of[Z1_IM] = 1'b1;
      Z2_L20RE_Z0RE, Z2_L20IM_Z0IM, Z2_L21RE_Z1RE, Z2_L21IM_Z1IM: target_of[Z2_RE] = 1'b1;
      Z2_L20RE_Z0IM, Z2_L20IM_Z0RE, Z2_L21RE_Z1IM, Z2_L21IM_Z1RE: target_of[Z2_IM] = 1'b1;
      Z3_L30RE_Z0RE, Z3_L30IM_Z0IM, Z3_L31RE_Z1RE, Z3_L31IM_Z1IM: target_of[Z3_RE] = 1'b1;
      Z3_L30RE_Z0IM, Z3_L30IM_Z0RE, Z3_L31RE_Z1IM, Z3_L31IM_Z1RE: target_of[Z3_IM] = 1'b1;
      default: target_of = '0;
    endcase
  endfunction

  // Mark the products that a sum adds rather than subtracts
  function automatic logic adds(input operation_e operation);
    case (operation)
      W21_L20RE_A10IM, W31_L30RE_A10IM: return 1'b1;
      Z1_L10IM_Z0IM, Z2_L20IM_Z0IM, Z2_L21IM_Z1IM, Z3_L30IM_Z0IM, Z3_L31IM_Z1IM: return 1'b1;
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
  logic                   input_clk;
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
  sum_t                   sum_q [SUMS];
  sum_t                   total [MULTIPLIERS];
  logic [SUMS-1:0]        finishing [MULTIPLIERS];
  logic signed [15:0]     r [16];
  sample_t                y_in [4];
  word_t                  a_diagonal [4];
  word_t                  pivot;
  logic [4:0]             exponent;
  logic [16:0]            mantissa;
  logic [15:0]            seed;
  word_t                  correction_q;
  sample_t                a10;
  sample_t                a20;
  sample_t                a30;
  sample_t                a32;
  word_t                  a22;
  word_t                  a33;
  sample_t                y0;
  logic [15:0]            sigma2_q;
  logic [15:0]            pivot_min_q;
  complex_t               l10;
  complex_t               l20;
  complex_t               l30;
  complex_t               l21;
  complex_t               l31;
  complex_t               w21;
  complex_t               w31;
  complex_t               z1;
  complex_t               z2;
  word_t                  x1_0;
  word_t                  x1_1;
  logic [4:0]             e0;
  logic [4:0]             e1;
  logic                   fail0;
  logic                   fail1;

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

  // Split the inputs and load A onto the diagonal
  for (genvar index = 0; index < 16; index++) begin : g_value
    assign r[index] = covariance[16 * index +: 16];
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    assign y_in[antenna] = '{re: y[32 * antenna +: 16], im: y[32 * antenna + 16 +: 16]};
    assign a_diagonal[antenna] = word_t'(r[antenna]) + word_t'({2'b00, sigma2});
  end

  // Register the candidate on a clock of its own
  irc_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (start),
    .rst       (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    a10 <= '{re: r[4], im: r[5]};
    a20 <= '{re: r[6], im: r[7]};
    a30 <= '{re: r[10], im: r[11]};
    a32 <= '{re: r[14], im: r[15]};
    a22 <= a_diagonal[2];
    a33 <= a_diagonal[3];
    y0 <= y_in[0];
    sigma2_q <= sigma2;
    pivot_min_q <= pivot_min;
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
    operands[RECIP0_M_X0] = '{word_t'({1'b0, mantissa}), word_t'({2'b00, seed})};
    operands[RECIP0_X0_U] = '{word_t'({2'b00, seed}), correction_q};
    operands[L10_A10RE_X1] = '{word_t'(a10.re), x1_0};
    operands[L10_A10IM_X1] = '{word_t'(a10.im), x1_0};
    operands[L20_A20RE_X1] = '{word_t'(a20.re), x1_0};
    operands[L20_A20IM_X1] = '{word_t'(a20.im), x1_0};
    operands[L30_A30RE_X1] = '{word_t'(a30.re), x1_0};
    operands[L30_A30IM_X1] = '{word_t'(a30.im), x1_0};
    operands[D1_L10RE_A10RE] = '{l10.re, word_t'(a10.re)};
    operands[D1_L10IM_A10IM] = '{l10.im, word_t'(a10.im)};
    operands[RECIP1_M_X0] = '{word_t'({1'b0, mantissa}), word_t'({2'b00, seed})};
    operands[RECIP1_X0_U] = '{word_t'({2'b00, seed}), correction_q};
    operands[W21_L20RE_A10RE] = '{l20.re, word_t'(a10.re)};
    operands[W21_L20IM_A10IM] = '{l20.im, word_t'(a10.im)};
    operands[W21_L20IM_A10RE] = '{l20.im, word_t'(a10.re)};
    operands[W21_L20RE_A10IM] = '{l20.re, word_t'(a10.im)};
    operands[W31_L30RE_A10RE] = '{l30.re, word_t'(a10.re)};
    operands[W31_L30IM_A10IM] = '{l30.im, word_t'(a10.im)};
    operands[W31_L30IM_A10RE] = '{l30.im, word_t'(a10.re)};
    operands[W31_L30RE_A10IM] = '{l30.re, word_t'(a10.im)};
    operands[L21_W21RE_X1] = '{w21.re, x1_1};
    operands[L21_W21IM_X1] = '{w21.im, x1_1};
    operands[L31_W31RE_X1] = '{w31.re, x1_1};
    operands[L31_W31IM_X1] = '{w31.im, x1_1};
    operands[Z1_L10RE_Z0RE] = '{l10.re, word_t'(y0.re)};
    operands[Z1_L10IM_Z0IM] = '{l10.im, word_t'(y0.im)};
    operands[Z1_L10RE_Z0IM] = '{l10.re, word_t'(y0.im)};
    operands[Z1_L10IM_Z0RE] = '{l10.im, word_t'(y0.re)};
    operands[Z2_L20RE_Z0RE] = '{l20.re, word_t'(y0.re)};
    operands[Z2_L20IM_Z0IM] = '{l20.im, word_t'(y0.im)};
    operands[Z2_L20RE_Z0IM] = '{l20.re, word_t'(y0.im)};
    operands[Z2_L20IM_Z0RE] = '{l20.im, word_t'(y0.re)};
    operands[Z2_L21RE_Z1RE] = '{l21.re, z1.re};
    operands[Z2_L21IM_Z1IM] = '{l21.im, z1.im};
    operands[Z2_L21RE_Z1IM] = '{l21.re, z1.im};
    operands[Z2_L21IM_Z1RE] = '{l21.im, z1.re};
    operands[Z3_L30RE_Z0RE] = '{l30.re, word_t'(y0.re)};
    operands[Z3_L30IM_Z0IM] = '{l30.im, word_t'(y0.im)};
    operands[Z3_L30RE_Z0IM] = '{l30.re, word_t'(y0.im)};
    operands[Z3_L30IM_Z0RE] = '{l30.im, word_t'(y0.re)};
    operands[Z3_L31RE_Z1RE] = '{l31.re, z1.re};
    operands[Z3_L31IM_Z1IM] = '{l31.im, z1.im};
    operands[Z3_L31RE_Z1IM] = '{l31.re, z1.im};
    operands[Z3_L31IM_Z1RE] = '{l31.im, z1.re};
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

  // Load the division shift 1 + e one cycle ahead of the product
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (operation_1[m] inside {L21_W21RE_X1, L21_W21IM_X1, L31_W31RE_X1, L31_W31IM_X1}) begin
        shift[m] <= e1 + 5'd1;
      end else begin
        shift[m] <= e0 + 5'd1;
      end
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

  // Start the sums at the candidate
  always_comb begin
    load = {SUMS{start}};
    load_value[D1] = start_sum(a_diagonal[1]);
    load_value[W21_RE] = start_sum(word_t'(r[8]));
    load_value[W21_IM] = start_sum(word_t'(r[9]));
    load_value[W31_RE] = start_sum(word_t'(r[12]));
    load_value[W31_IM] = start_sum(word_t'(r[13]));
    load_value[Z1_RE] = start_sum(word_t'(y_in[1].re));
    load_value[Z1_IM] = start_sum(word_t'(y_in[1].im));
    load_value[Z2_RE] = start_sum(word_t'(y_in[2].re));
    load_value[Z2_IM] = start_sum(word_t'(y_in[2].im));
    load_value[Z3_RE] = start_sum(word_t'(y_in[3].re));
    load_value[Z3_IM] = start_sum(word_t'(y_in[3].im));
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
    .sum         (sum_q),
    .total       (total),
    .finishing   (finishing)
  );

  // Keep each finished sum
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (finishing[m][W21_RE]) begin
        w21.re <= finish_sum(total[m]);
      end
      if (finishing[m][W21_IM]) begin
        w21.im <= finish_sum(total[m]);
      end
      if (finishing[m][W31_RE]) begin
        w31.re <= finish_sum(total[m]);
      end
      if (finishing[m][W31_IM]) begin
        w31.im <= finish_sum(total[m]);
      end
      if (finishing[m][Z1_RE]) begin
        z1.re <= finish_sum(total[m]);
      end
      if (finishing[m][Z1_IM]) begin
        z1.im <= finish_sum(total[m]);
      end
      if (finishing[m][Z2_RE]) begin
        z2.re <= finish_sum(total[m]);
      end
      if (finishing[m][Z2_IM]) begin
        z2.im <= finish_sum(total[m]);
      end
    end
  end

  // Hold D0, then D1, as the pivot of the reciprocal
  always_ff @(posedge gated_clk) begin
    if (start) begin
      pivot <= a_diagonal[0];
    end else begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        if (finishing[m][D1]) begin
          pivot <= finish_sum(total[m]);
        end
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
    if (posted(RECIP0_M_X0)) begin
      correction_q <= correction[UNIT[RECIP0_M_X0]];
      fail0 <= (pivot <= word_t'({2'b00, pivot_min_q}));
    end
    if (posted(RECIP1_M_X0)) begin
      correction_q <= correction[UNIT[RECIP1_M_X0]];
      fail1 <= fail0 || (pivot <= word_t'({2'b00, pivot_min_q}));
    end
    if (posted(RECIP0_X0_U)) begin
      x1_0 <= rounded[UNIT[RECIP0_X0_U]];
      e0 <= exponent;
    end
    if (posted(RECIP1_X0_U)) begin
      x1_1 <= rounded[UNIT[RECIP1_X0_U]];
      e1 <= exponent;
    end
  end

  // Divide column 0 by D0 and column 1 by D1
  always_ff @(posedge gated_clk) begin
    if (posted(L10_A10RE_X1)) begin
      l10.re <= scaled[UNIT[L10_A10RE_X1]];
    end
    if (posted(L10_A10IM_X1)) begin
      l10.im <= scaled[UNIT[L10_A10IM_X1]];
    end
    if (posted(L20_A20RE_X1)) begin
      l20.re <= scaled[UNIT[L20_A20RE_X1]];
    end
    if (posted(L20_A20IM_X1)) begin
      l20.im <= scaled[UNIT[L20_A20IM_X1]];
    end
    if (posted(L30_A30RE_X1)) begin
      l30.re <= scaled[UNIT[L30_A30RE_X1]];
    end
    if (posted(L30_A30IM_X1)) begin
      l30.im <= scaled[UNIT[L30_A30IM_X1]];
    end
    if (posted(L21_W21RE_X1)) begin
      l21.re <= scaled[UNIT[L21_W21RE_X1]];
    end
    if (posted(L21_W21IM_X1)) begin
      l21.im <= scaled[UNIT[L21_W21IM_X1]];
    end
    if (posted(L31_W31RE_X1)) begin
      l31.re <= scaled[UNIT[L31_W31RE_X1]];
    end
    if (posted(L31_W31IM_X1)) begin
      l31.im <= scaled[UNIT[L31_W31IM_X1]];
    end
  end

  // Pass the results on
  assign result = '{
    a20:       a20,
    a30:       a30,
    a32:       a32,
    a22:       a22,
    a33:       a33,
    y0:        y0,
    sigma2:    sigma2_q,
    pivot_min: pivot_min_q,
    l10:       l10,
    l20:       l20,
    l30:       l30,
    l21:       l21,
    l31:       l31,
    w21:       w21,
    w31:       w31,
    z1:        z1,
    z2:        z2,
    z3:        '{re: sum_q[Z3_RE], im: sum_q[Z3_IM]},
    x1_0:      x1_0,
    e0:        e0,
    x1_1:      x1_1,
    e1:        e1,
    fail:      fail1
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
          else $error("F1 multiplier %0d issued twice in cycle %0d", m, cycle);
      end
    end
  end

  // Check that each operation code in the product pipeline names an entry of the schedule tables
  // Past their ends a read gives x in simulation and any value in the netlist.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        assert (int'(operation_1[m]) < OPERATIONS)
          else $error("F1 multiplier %0d holds operation %0d past the %0d of the schedule", m,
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
      if (posted(RECIP0_X0_U)) begin
        assert (reachable_x1(product[UNIT[RECIP0_X0_U]]))
          else $error("F1 reciprocal 0: x0 u rounds to %0d, outside 32768 to 65532",
                      unclamped_x1(product[UNIT[RECIP0_X0_U]]));
      end
      if (posted(RECIP1_X0_U)) begin
        assert (reachable_x1(product[UNIT[RECIP1_X0_U]]))
          else $error("F1 reciprocal 1: x0 u rounds to %0d, outside 32768 to 65532",
                      unclamped_x1(product[UNIT[RECIP1_X0_U]]));
      end
    end
  end

  // Check that the clock gate is shut while the stage is idle
  // An open gate changes no result, only power, so only the gate's own enable shows it.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && !active) begin
      assert (!u_gate.open_gate)
        else $error("F1 clock gate open with no operation in the stage");
    end
  end
`endif

endmodule
