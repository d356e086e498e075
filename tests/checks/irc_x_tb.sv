// Four-state reset testbench
`timescale 1ns/1ps

module irc_x_tb;

  localparam real CORE_PERIOD = 1.143;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_START = 0.37;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM_EDGE = 4;
  localparam int RUN_CYCLES = 400;
  localparam int BINS = 24;
  localparam int READ_AT = 80;
  localparam int AHB_TIMEOUT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4952_4303;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic bin_in_valid = 1'b0;
  logic [127:0] bin_in_data = '0;
  logic [19:0] bin_in_tag = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire bin_out_valid;
  wire [127:0] bin_out_data;
  wire [19:0] bin_out_tag;
  wire [1:0] bin_out_status;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire stat_irq;
  wire [15:0] scan_out;

  irc_top dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .bin_in_valid(bin_in_valid),
    .bin_in_data(bin_in_data),
    .bin_in_tag(bin_in_tag),
    .bin_out_valid(bin_out_valid),
    .bin_out_data(bin_out_data),
    .bin_out_tag(bin_out_tag),
    .bin_out_status(bin_out_status),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .stat_irq(stat_irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  wire [7:0] slice_out_valid = {dut.u_slice_7.out_valid, dut.u_slice_6.out_valid, dut.u_slice_5.out_valid,
                                dut.u_slice_4.out_valid, dut.u_slice_3.out_valid, dut.u_slice_2.out_valid,
                                dut.u_slice_1.out_valid, dut.u_slice_0.out_valid};

  // Run the two clocks apart, since they are asynchronous
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int core_edge = 0;
  int hclk_edge = 0;
  int unknown = 0;
  int checks = 0;
  int bins_out = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) core_edge++;
  always @(posedge hclk) hclk_edge++;

  // Count an unknown output and report the first few
  task automatic check_known(string name, logic unknown_now, string value, string clock, int edge_count);
    if (unknown_now) begin
      if (unknown < 10) begin
        $display("irc_x_tb: %s is %s at %s edge %0d", name, value, clock, edge_count);
      end
      unknown++;
    end
  endtask

  // Check the core-side control outputs between core edges
  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      bins_out += bin_out_valid === 1'b1;
      check_known("bin_out_valid", $isunknown(bin_out_valid), $sformatf("%b", bin_out_valid), "core_clk",
                  core_edge);
      check_known("bin_out_status", $isunknown(bin_out_status), $sformatf("%b", bin_out_status), "core_clk",
                  core_edge);
      for (int slice = 0; slice < 8; slice++) begin
        check_known($sformatf("u_slice_%0d.out_valid", slice), $isunknown(slice_out_valid[slice]),
                    $sformatf("%b", slice_out_valid[slice]), "core_clk", core_edge);
      end
    end
  end

  // Check the fabric-side control outputs between hclk edges
  always @(negedge hclk) begin
    if (checking) begin
      checks++;
      check_known("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout), "hclk", hclk_edge);
      check_known("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp), "hclk", hclk_edge);
      check_known("stat_irq", $isunknown(stat_irq), $sformatf("%b", stat_irq), "hclk", hclk_edge);
    end
  end

  // Drive a few bins once the core is out of reset, one every four cycles
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (8) @(negedge core_clk);
    for (int bin = 0; bin < BINS; bin++) begin
      bin_in_valid = 1'b1;
      bin_in_tag = {4'(bin % 12), 11'(bin * 7), 4'(bin % 14), bin % 14 == 0};
      bin_in_data = {$urandom, $urandom, $urandom, $urandom};
      @(negedge core_clk);
      bin_in_valid = 1'b0;
      bin_in_tag = '0;
      bin_in_data = '0;
      repeat (3) @(negedge core_clk);
    end
  end

  initial begin
    int waited;
    bit read_ok;

    // Hold both resets from the start, release the core reset after 16 core_clk edges and the
    // fabric reset just after the next hclk edge
    // The core registers are cleared by edge 3 and the slices by edge 4, so checks start then.
    $display("irc_x_tb: both resets low from an unknown start");
    while (core_edge < CHECK_FROM_EDGE) @(negedge core_clk);
    checking = 1'b1;
    $display("irc_x_tb: checking the control outputs from core_clk edge %0d on", core_edge);
    while (core_edge < RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("irc_x_tb: core reset released after core_clk edge %0d", core_edge);
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    $display("irc_x_tb: fabric reset released after hclk edge %0d", hclk_edge);

    // Read the ID register once the core side is ready
    while (core_edge < RESET_CYCLES + READ_AT) @(negedge core_clk);
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      $error("irc_x_tb: ahb_hreadyout is %b before the ID read", ahb_hreadyout);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    read_ok = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata === ID_VALUE;
    if (!read_ok) begin
      $error("irc_x_tb: the ID read ended with hreadyout %b, hresp %b, hrdata %h after %0d hclk cycles",
             ahb_hreadyout, ahb_hresp, ahb_hrdata, waited);
    end else begin
      $display("irc_x_tb: the ID read returned %h after %0d hclk cycles", ahb_hrdata, waited);
    end

    // Run on and report
    while (core_edge < RESET_CYCLES + RUN_CYCLES) @(negedge core_clk);
    $display("irc_x_tb: %0d checks to core_clk edge %0d, %0d unknown control outputs, %0d of %0d bins out",
             checks, core_edge, unknown, bins_out, BINS);
    if (bins_out != BINS) begin
      $error("irc_x_tb: %0d bins came out, not %0d", bins_out, BINS);
    end
    if (unknown != 0 || checks == 0) begin
      $error("irc_x_tb: FAILED, %0d unknown control outputs after reset", unknown);
    end else if (bins_out == BINS && read_ok) begin
      $display("irc_x_tb: passed, no control output unknown after reset");
    end
    $finish;
  end

endmodule
