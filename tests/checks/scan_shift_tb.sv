// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 16;
  localparam int PATTERN = 64;
  localparam time PERIOD = 10ns;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [127:0] bin_out_data;
  wire [19:0] bin_out_tag;
  wire [1:0] bin_out_status;
  wire bin_out_valid;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire stat_irq;

  // Hold every functional input still, and the resets released
  irc_top dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(1'b1),
    .hresetn(1'b1),
    .bin_in_valid(1'b0),
    .bin_in_data(128'd0),
    .bin_in_tag(20'd0),
    .bin_out_valid(bin_out_valid),
    .bin_out_data(bin_out_data),
    .bin_out_tag(bin_out_tag),
    .bin_out_status(bin_out_status),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .stat_irq(stat_irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift period
  // The lockup latch after the hclk flops holds their value across the common edge.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) hclk = ~hclk;

  logic [31:0] chain_table [MAX_CHAINS];
  int chain_count;
  int longest;
  int walk;

  // Pattern: alternating bits, a flush of zeros, a walking one, then a walking zero in ones
  // Each chain gets its phase and places of its own, so that chains joined to each other fail.
  function automatic logic pattern_bit(int shift, int chain);
    if (shift < PATTERN) begin
      return (shift + chain) % 2 == 0;
    end
    if (shift == walk + chain) begin
      return 1'b1;
    end
    if (shift >= walk + PATTERN / 2 && shift < walk + PATTERN) begin
      return shift != walk + 3 * PATTERN / 4 + chain;
    end
    return 1'b0;
  endfunction

  initial begin
    string table_file;
    int length [MAX_CHAINS];
    logic inverted [MAX_CHAINS];
    int errors [MAX_CHAINS];
    int arrival [MAX_CHAINS];
    int shifts;
    int passed;
    logic expected;
    logic observed;

    // Read the chain lengths and inversions that the netlist gives
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("chain_count=%d", chain_count)) begin
      $fatal(1, "scan_shift_tb: +chains=FILE and +chain_count=N are required");
    end
    if (chain_count < 1 || chain_count > MAX_CHAINS) begin
      $fatal(1, "scan_shift_tb: %0d chains are more than the bench drives", chain_count);
    end
    $readmemh(table_file, chain_table, 0, chain_count - 1);
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][30:0] == 0) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d in %s", chain, table_file);
      end
      length[chain] = chain_table[chain][30:0];
      inverted[chain] = chain_table[chain][31];
      errors[chain] = 0;
      arrival[chain] = -1;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    walk = longest + PATTERN;
    shifts = walk + PATTERN + longest + 1;
    $display("scan_shift_tb: %0d chains, the longest of %0d flops, %0d shifts", chain_count, longest, shifts);

    // Sample the outputs after each shift, then set the next input bit
    // The bit set before shift t must leave chain c when shift t + length[c] is due.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        observed = scan_out[chain] ^ inverted[chain];
        if (shift >= length[chain]) begin
          expected = pattern_bit(shift - length[chain], chain);
          if (observed !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_shift_tb: chain %0d at shift %0d gives %b, expected %b",
                       chain, shift, scan_out[chain], expected ^ inverted[chain]);
            end
            errors[chain]++;
          end
        end
        if (shift > walk + chain && arrival[chain] < 0 && observed === 1'b1) begin
          arrival[chain] = shift - walk - chain;
        end
      end
      for (int chain = 0; chain < chain_count; chain++) begin
        scan_in[chain] = pattern_bit(shift, chain);
      end
      if (shift % 1000 == 0) begin
        $display("scan_shift_tb: shift %0d of %0d", shift, shifts);
      end
    end

    // Report each chain
    passed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (errors[chain] == 0 && arrival[chain] == length[chain]) begin
        $display("scan_shift_tb: chain %0d passed: the walking one left after %0d shifts, %sinverted",
                 chain, arrival[chain], inverted[chain] ? "" : "not ");
        passed++;
      end else if (arrival[chain] < 0) begin
        $display("scan_shift_tb: chain %0d FAILED: %0d wrong bits, the walking one never left", chain, errors[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d FAILED: %0d wrong bits, the walking one left after %0d shifts, not %0d",
                 chain, errors[chain], arrival[chain], length[chain]);
      end
    end
    $display("scan_shift_tb: %0d of %0d chains passed", passed, chain_count);
    if (passed != chain_count) begin
      $error("scan_shift_tb: %0d chains failed", chain_count - passed);
    end
    $finish;
  end

endmodule
