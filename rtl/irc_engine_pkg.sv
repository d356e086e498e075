// Engine types and arithmetic
package irc_engine_pkg;

  // Name the engine words
  typedef logic signed [17:0] word_t;
  typedef logic signed [35:0] product_t;
  typedef logic signed [39:0] sum_t;

  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } sample_t;

  typedef struct packed {
    word_t re;
    word_t im;
  } complex_t;

  typedef struct packed {
    sum_t re;
    sum_t im;
  } complex_sum_t;

  // Carry F1 results to F2 and S
  typedef struct packed {
    sample_t      a20;
    sample_t      a30;
    sample_t      a32;
    word_t        a22;
    word_t        a33;
    sample_t      y0;
    logic [15:0]  sigma2;
    logic [15:0]  pivot_min;
    complex_t     l10;
    complex_t     l20;
    complex_t     l30;
    complex_t     l21;
    complex_t     l31;
    complex_t     w21;
    complex_t     w31;
    complex_t     z1;
    complex_t     z2;
    complex_sum_t z3;
    word_t        x1_0;
    logic [4:0]   e0;
    word_t        x1_1;
    logic [4:0]   e1;
    logic         fail;
  } f1_result_t;

  // Carry F2 results to S
  typedef struct packed {
    sample_t     y0;
    logic [15:0] sigma2;
    complex_t    l32;
    complex_t    z3;
    word_t       x1_2;
    logic [4:0]  e2;
    word_t       x1_3;
    logic [4:0]  e3;
    logic        fail;
  } f2_result_t;

  // Clamp to 18 bits
  function automatic word_t saturate(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'sd131071;
    end
    if (value < -48'sd131072) begin
      return -18'sd131072;
    end
    return word_t'(value);
  endfunction

  // Clamp to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sd32767;
    end
    if (value < -48'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  // Start a sum as base * 2^15 + 2^14 - 1, so the final shift rounds base - rsh(terms, 15)
  function automatic sum_t start_sum(input word_t base);
    return {{7{base[17]}}, base, 15'h3fff};
  endfunction

  // Finish a sum
  function automatic word_t finish_sum(input sum_t sum);
    return saturate(48'(sum >>> 15));
  endfunction

  function automatic logic signed [15:0] finish_sum16(input sum_t sum);
    return saturate16(48'(sum >>> 15));
  endfunction

  // Round a product by 16 bits
  function automatic word_t round16(input product_t product);
    return saturate(48'((48'(product) + 48'sd32768) >>> 16));
  endfunction

  // Form the Newton correction u = rsh(2^33 - t, 16) from t = m * x0
  function automatic word_t newton_correction(input product_t product);
    return saturate(48'(((48'sd1 <<< 33) + 48'sd32768 - 48'(product)) >>> 16));
  endfunction

  // Round a product by a variable shift of 0 to 17 bits
  // The product is doubled before the shift, so a shift of 0 rounds through the same path.
  function automatic word_t scale(input product_t product, input logic [4:0] shift);
    logic signed [36:0] halves;
    halves = signed'({product, 1'b0}) >>> shift;
    return saturate(48'((48'(halves) + 48'sd1) >>> 1));
  endfunction

endpackage
