// Block testbench
module irc_top_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // Start every bench variable from its declaration, because gate-level runs fill uninitialised variables at
  // random, and take the core clock period from +period_ns
  // verilator lint_off PROCASSINIT
  // verilator lint_off ZERODLY

  // Size vector tables
  localparam int MAX_BINS = 65536;
  localparam int MAX_EXPECTED = 65536;
  localparam int MAX_OPS = 4096;
  localparam int MAX_IRQ_CHECKS = 4096;

  // Fix block timing
  localparam int LATENCY = 128;
  localparam int RESET_RELEASE_CYCLE = 16;
  localparam int OUTPUT_CHECK_START = 16;
  localparam int READY_LOW_CYCLES = 16;
  localparam int DRAIN_CYCLES = 16;
  localparam int AHB_WAIT_LIMIT = 500;
  localparam int FIRST_ACCESS_WAITS = 24;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_START_NS = 0.3005;
  localparam real SETTLE_NS = 0.001;

  // Name operation kinds
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_ERROR = 4'd3;
  localparam logic [3:0] OP_READ_ERROR = 4'd4;
  localparam logic [3:0] OP_CORE_RESET = 4'd5;
  localparam logic [3:0] OP_FABRIC_RESET = 4'd6;
  localparam logic [3:0] OP_FIRST_WRITE = 4'd7;
  localparam logic [3:0] OP_FIRST_READ = 4'd8;
  localparam logic [3:0] OP_WAIT = 4'd9;
  localparam logic [3:0] OP_READ_ANY = 4'd10;
  localparam logic [3:0] OP_IDLE = 4'd11;
  localparam logic [3:0] OP_ARG_BUSY = 4'd4;

  // Declare the block ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic bin_in_valid = 1'b0;
  logic [127:0] bin_in_data = '0;
  logic [19:0] bin_in_tag = '0;
  logic bin_out_valid;
  logic [127:0] bin_out_data;
  logic [19:0] bin_out_tag;
  logic [1:0] bin_out_status;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic stat_irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  // Leave scan_out unchecked, because the chains are stitched only in the layout
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_out;
  // verilator lint_on UNUSEDSIGNAL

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
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .stat_irq(stat_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Close the single-slave bus
  assign ahb_hready = ahb_hreadyout;

  // Hold the vectors
  logic [179:0] bin_words [MAX_BINS];
  logic [191:0] expected_words [MAX_EXPECTED];
  logic [79:0] op_words [MAX_OPS];
  logic [71:0] irq_words [MAX_IRQ_CHECKS];
  int bin_count = 0;
  int expected_count = 0;
  int op_count = 0;
  int irq_count = 0;
  string tests[$];
  int test_index = 0;
  string test_name = "";
  int watchdog_generation = 0;
  // The patched copy stands in the build folder, and the bench runs from the project root
  string case_folder = "tests/cases";
  real core_period_ns = 1.143;

  // Track the core side
  int core_edge = -1;
  int bin_index = 0;
  int expected_index = 0;
  int irq_index = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int max_latency = 0;
  int end_cycle = 0;
  int nulled_seen = 0;
  int erased_seen = 0;
  int core_resets_taken = 0;
  int core_resets_released = 0;
  bit core_reset_active = 1'b1;
  int core_reset_remaining = RESET_RELEASE_CYCLE;
  realtime core_reset_fall_ns = 0.0;
  realtime core_reset_rise_ns = -1.0e9;
  bit ops_finished = 1'b0;
  int ops_finished_cycle = 0;

  // Track the fabric side
  int hclk_edge = -1;
  bit fabric_started = 1'b0;
  int op_next = 0;
  bit op_started [MAX_OPS];
  bit op_done [MAX_OPS];
  int address_op = -1;
  int data_op = -1;
  int address_issue_edge = 0;
  int address_waits = 0;
  logic sampled_ready = 1'b1;
  logic sampled_response = 1'b0;
  logic [31:0] sampled_read_data = '0;
  bit error_first = 1'b0;
  int wait_states = 0;
  int fabric_reset_op = -1;
  int fabric_reset_remaining = 0;
  int fabric_release_edge = -1;
  int hold_op = -1;
  int hold_remaining = 0;
  int core_reset_op = -1;
  int core_resets_posted = 0;
  int core_reset_at = 0;
  int core_reset_length = 0;
  int ops_passed = 0;

  // Stop on the first mismatch
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Decode table words
  // verilator lint_off UNUSEDSIGNAL
  function automatic int bin_cycle(input int index);
    return int'(bin_words[index][179:148]);
  endfunction

  function automatic logic [3:0] op_kind(input int index);
    return op_words[index][55:52];
  endfunction

  function automatic logic [3:0] op_arg(input int index);
    return op_words[index][51:48];
  endfunction

  function automatic int op_at(input int index);
    return int'(op_words[index][79:56]);
  endfunction

  function automatic logic [2:0] op_size(input int index);
    return op_words[index][47:45];
  endfunction

  function automatic logic [11:0] op_address(input int index);
    return op_words[index][43:32];
  endfunction

  function automatic logic [31:0] op_data(input int index);
    return op_words[index][31:0];
  endfunction

  function automatic bit op_is_bus(input logic [3:0] kind);
    return kind inside {OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR, OP_FIRST_WRITE, OP_FIRST_READ,
                        OP_READ_ANY, OP_IDLE};
  endfunction

  function automatic bit op_is_write(input logic [3:0] kind);
    return kind inside {OP_WRITE, OP_WRITE_ERROR, OP_FIRST_WRITE};
  endfunction

  function automatic string op_text(input int index);
    return $sformatf("op %0d (kind %0d, address 0x%03h, data 0x%08h)", index, op_kind(index), op_address(index),
                     op_data(index));
  endfunction

  // verilator lint_on UNUSEDSIGNAL

  // Open a vector file or stop
  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Split the +test list at its commas
  function automatic void split_tests(input string list);
    int first;

    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first)
          tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Load and check the scenario
  task automatic load_vectors();
    string folder;
    int last_cycle;
    int last_at;
    int hold_cycles;
    int input_index;
    int generation;

    test_name = tests[test_index];
    folder = {case_folder, "/", test_name};

    require_file({folder, "/bins.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/ops.hex"});
    for (int i = 0; i < MAX_BINS; i++)
      bin_words[i] = '1;
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected_words[i] = '1;
    for (int i = 0; i < MAX_OPS; i++) begin
      op_words[i] = '0;
      op_started[i] = 1'b0;
      op_done[i] = 1'b0;
    end
    for (int i = 0; i < MAX_IRQ_CHECKS; i++)
      irq_words[i] = '1;
    $readmemh({folder, "/bins.hex"}, bin_words);
    $readmemh({folder, "/expected.hex"}, expected_words);
    $readmemh({folder, "/ops.hex"}, op_words);
    if (file_exists({folder, "/irq.hex"}))
      $readmemh({folder, "/irq.hex"}, irq_words);

    // Count entries up to each terminator
    while (bin_count < MAX_BINS && bin_words[bin_count] !== '1) begin
      if ($isunknown(bin_words[bin_count]))
        fail($sformatf("bins.hex word %0d is not hex", bin_count));
      bin_count++;
    end
    if (bin_count == MAX_BINS)
      fail("bins.hex has no terminator");
    while (expected_count < MAX_EXPECTED && expected_words[expected_count] !== '1) begin
      if ($isunknown(expected_words[expected_count]))
        fail($sformatf("expected.hex word %0d is not hex", expected_count));
      expected_count++;
    end
    if (expected_count == MAX_EXPECTED)
      fail("expected.hex has no terminator");
    while (op_count < MAX_OPS && op_kind(op_count) != OP_END) begin
      if ($isunknown(op_words[op_count]))
        fail($sformatf("ops.hex word %0d is not hex", op_count));
      op_count++;
    end
    if (op_count == MAX_OPS)
      fail("ops.hex has no end operation");
    while (irq_count < MAX_IRQ_CHECKS && irq_words[irq_count] !== '1) begin
      if ($isunknown(irq_words[irq_count]))
        fail($sformatf("irq.hex word %0d is not hex", irq_count));
      irq_count++;
    end

    // Check time order and operation kinds
    last_cycle = -1;
    for (int i = 0; i < bin_count; i++) begin
      if (bin_cycle(i) <= last_cycle)
        fail($sformatf("bins.hex word %0d is not after the one before", i));
      last_cycle = bin_cycle(i);
    end
    end_cycle = last_cycle + LATENCY;
    for (int i = 1; i < expected_count; i++)
      if (expected_words[i][191:160] < expected_words[i - 1][191:160])
        fail($sformatf("expected.hex word %0d is not after the one before", i));
    if (expected_count > 0 && int'(expected_words[expected_count - 1][191:160]) + LATENCY > end_cycle)
      end_cycle = int'(expected_words[expected_count - 1][191:160]) + LATENCY;

    // Match every expected bin with the input bin it comes from
    input_index = 0;
    for (int i = 0; i < expected_count; i++) begin
      while (input_index < bin_count && bin_cycle(input_index) < int'(expected_words[i][191:160]))
        input_index++;
      if (input_index == bin_count || bin_cycle(input_index) != int'(expected_words[i][191:160])
          || bin_words[input_index][147:128] != expected_words[i][147:128])
        fail($sformatf("expected.hex word %0d has no input bin with its cycle and tag", i));
      if (expected_words[i][149:148] == 2'd0 && bin_words[input_index][127:0] != expected_words[i][127:0])
        fail($sformatf("expected.hex word %0d is passed with data other than its input", i));
      if (expected_words[i][159:148] > 12'd2)
        fail($sformatf("expected.hex word %0d has status %0d", i, expected_words[i][159:148]));
    end
    last_at = 0;
    hold_cycles = 0;
    for (int i = 0; i < op_count; i++) begin
      if (op_kind(i) > OP_IDLE)
        fail($sformatf("ops.hex word %0d has unknown kind %0d", i, op_kind(i)));
      if ((op_kind(i) == OP_FIRST_WRITE || op_kind(i) == OP_FIRST_READ)
          && (i == 0 || op_kind(i - 1) != OP_FABRIC_RESET))
        fail($sformatf("ops.hex word %0d must follow a fabric reset", i));
      if (op_at(i) < last_at)
        fail($sformatf("ops.hex word %0d starts before the one before", i));
      last_at = op_at(i);
      if (op_kind(i) inside {OP_CORE_RESET, OP_FABRIC_RESET, OP_WAIT})
        hold_cycles += int'(op_data(i)) * 3;
    end
    if (last_at > end_cycle)
      end_cycle = last_at;
    if (irq_count > 0 && int'(irq_words[irq_count - 1][39:8]) > end_cycle)
      end_cycle = int'(irq_words[irq_count - 1][39:8]);
    $display("irc_top_tb: test %s, %0d bins in, %0d expected out, %0d operations, %0d interrupt intervals",
             test_name, bin_count, expected_count, op_count, irq_count);

    // Arm the watchdog for this test alone
    watchdog_generation++;
    generation = watchdog_generation;
    fork
      begin
        #((end_cycle + hold_cycles + 20000) * core_period_ns);
        if (generation == watchdog_generation)
          fail($sformatf("watchdog at core cycle %0d: %0d of %0d bins out, %0d of %0d operations done", core_edge,
                         expected_index, expected_count, ops_passed, op_count));
      end
    join_none
  endtask

  // Drive a bin due at the first edge
  task automatic drive_first_bin();
    if (bin_count > 0 && bin_cycle(0) == 0) begin
      bin_in_valid = 1'b1;
      bin_in_tag = bin_words[0][147:128];
      bin_in_data = bin_words[0][127:0];
      bin_index = 1;
    end
  endtask

  // Start the next test of the list from both resets, as at power-up
  // The cycle count restarts at the current falling edge, and the fabric side is released after the core side
  // again, so each test sees the block as a lone run would.
  task automatic start_next_test();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fabric_started = 1'b0;
    core_reset_active = 1'b1;
    core_reset_remaining = RESET_RELEASE_CYCLE;
    core_reset_fall_ns = $realtime;
    core_reset_rise_ns = -1.0e9;
    core_resets_taken = 0;
    core_resets_released = 0;
    core_resets_posted = 0;
    core_reset_op = -1;
    core_reset_at = 0;
    core_reset_length = 0;

    // Clear the tables and the tracking
    bin_count = 0;
    expected_count = 0;
    op_count = 0;
    irq_count = 0;
    core_edge = -1;
    bin_index = 0;
    expected_index = 0;
    irq_index = 0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    max_latency = 0;
    end_cycle = 0;
    nulled_seen = 0;
    erased_seen = 0;
    ops_finished = 1'b0;
    ops_finished_cycle = 0;
    op_next = 0;
    address_op = -1;
    data_op = -1;
    address_waits = 0;
    error_first = 1'b0;
    wait_states = 0;
    fabric_reset_op = -1;
    fabric_reset_remaining = 0;
    hold_op = -1;
    hold_remaining = 0;
    ops_passed = 0;
    sampled_ready = 1'b1;
    sampled_response = 1'b0;
    bin_in_valid = 1'b0;
    bin_in_tag = '0;
    bin_in_data = '0;

    load_vectors();
    drive_first_bin();
  endtask

  // Generate clocks
  task automatic run_core_clock();
    int period_ps;
    int high_ps;

    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_fabric_clock();
    #(HCLK_START_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  // Check one output cycle
  task automatic check_output(input int out_cycle);
    logic [191:0] word;
    int in_cycle;

    if ($isunknown(bin_out_valid))
      fail($sformatf("bin_out_valid unknown at cycle %0d", out_cycle));
    if (!bin_out_valid) begin
      if (bin_out_data !== '0 || bin_out_tag !== '0 || bin_out_status !== '0)
        fail($sformatf("bin_out data, tag or status not 0 with bin_out_valid low at cycle %0d", out_cycle));
      if (expected_index < expected_count
          && out_cycle > int'(expected_words[expected_index][191:160]) + LATENCY)
        fail($sformatf("expected bin %0d (tag 0x%05h, in at cycle %0d) did not leave at cycle %0d",
                       expected_index, expected_words[expected_index][147:128],
                       expected_words[expected_index][191:160], expected_words[expected_index][191:160] + LATENCY));
      return;
    end
    if (expected_index >= expected_count)
      fail($sformatf("unexpected bin (tag 0x%05h) at cycle %0d after the last expected bin", bin_out_tag,
                     out_cycle));
    word = expected_words[expected_index];
    in_cycle = int'(word[191:160]);
    if (out_cycle != in_cycle + LATENCY)
      fail($sformatf("bin (tag 0x%05h) left at cycle %0d, where bin %0d (tag 0x%05h) is due at cycle %0d",
                     bin_out_tag, out_cycle, expected_index, word[147:128], in_cycle + LATENCY));
    if (bin_out_tag !== word[147:128])
      fail($sformatf("bin %0d at cycle %0d: tag 0x%05h, expected 0x%05h", expected_index, out_cycle, bin_out_tag,
                     word[147:128]));
    if ({10'd0, bin_out_status} !== word[159:148])
      fail($sformatf("bin %0d (tag 0x%05h) at cycle %0d: status %0d, expected %0d", expected_index, bin_out_tag,
                     out_cycle, bin_out_status, word[149:148]));
    if (bin_out_data !== word[127:0])
      fail($sformatf("bin %0d (tag 0x%05h, status %0d) at cycle %0d: data 0x%032h, expected 0x%032h",
                     expected_index, bin_out_tag, bin_out_status, out_cycle, bin_out_data, word[127:0]));
    if (first_out_cycle < 0)
      first_out_cycle = out_cycle;
    last_out_cycle = out_cycle;
    if (out_cycle - in_cycle > max_latency)
      max_latency = out_cycle - in_cycle;
    if (word[149:148] == 2'd1)
      nulled_seen++;
    if (word[149:148] == 2'd2)
      erased_seen++;
    expected_index++;
  endtask

  // Drive the bin for the next edge
  task automatic drive_bin(input int next_cycle);
    if (bin_index < bin_count && bin_cycle(bin_index) == next_cycle) begin
      bin_in_valid = 1'b1;
      bin_in_tag = bin_words[bin_index][147:128];
      bin_in_data = bin_words[bin_index][127:0];
      bin_index++;
    end else begin
      bin_in_valid = 1'b0;
      bin_in_tag = '0;
      bin_in_data = '0;
    end
  endtask

  // Drive core resets
  task automatic step_core_reset();
    if (core_reset_active) begin
      core_reset_remaining--;
      if (core_reset_remaining <= 0) begin
        core_rst_n = 1'b1;
        core_reset_active = 1'b0;
        core_reset_rise_ns = $realtime;
        core_resets_released++;
        $display("irc_top_tb: cycle %0d: core reset released", core_edge + 1);
      end
    end else if (core_resets_posted > core_resets_taken && core_edge + 1 >= core_reset_at) begin
      core_rst_n = 1'b0;
      core_resets_taken++;
      core_reset_active = 1'b1;
      core_reset_remaining = core_reset_length;
      core_reset_fall_ns = $realtime;
      if (core_edge + 1 > core_reset_at)
        $display("irc_top_tb: cycle %0d: core reset asserted for %0d cycles, %0d cycles late", core_edge + 1,
                 core_reset_length, core_edge + 1 - core_reset_at);
      else
        $display("irc_top_tb: cycle %0d: core reset asserted for %0d cycles", core_edge + 1, core_reset_length);
    end
  endtask

  // Finish once every bin and operation is through
  task automatic check_end();
    real cycles_per_bin;

    if (!ops_finished || core_edge < end_cycle + DRAIN_CYCLES || core_edge < ops_finished_cycle + DRAIN_CYCLES)
      return;
    if (expected_index != expected_count)
      fail($sformatf("only %0d of %0d expected bins left the block", expected_index, expected_count));
    if (irq_index != irq_count)
      fail($sformatf("only %0d of %0d interrupt intervals were reached", irq_index, irq_count));
    $display("irc_top_tb: %0d bins out (%0d nulled, %0d erased), %0d operations, %0d core cycles", expected_index,
             nulled_seen, erased_seen, ops_passed, core_edge);
    if (test_name == "workload") begin
      if (expected_index < 2)
        fail("workload has fewer than two bins out");
      cycles_per_bin = real'(last_out_cycle - first_out_cycle) / real'(expected_index - 1);
      $display("FIGURE cycles_per_bin %0.3f", cycles_per_bin);
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (test_index + 1 < tests.size()) begin
      $display("irc_top_tb: test %s passed", test_name);
      test_index++;
      start_next_test();
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Run the core clock side
  // Both sides drive and sample on falling edges, which never meet a rising edge of either clock, so the results
  // do not depend on a simulator's order of events at an edge.
  task automatic run_core_side();
    forever begin
      @(negedge core_clk);
      core_edge++;
      if (core_edge >= OUTPUT_CHECK_START)
        check_output(core_edge);
      drive_bin(core_edge + 1);
      step_core_reset();
      if (core_edge > 0 && core_edge % 5000 == 0)
        $display("irc_top_tb: cycle %0d: %0d bins in, %0d out, %0d operations done", core_edge, bin_index,
                 expected_index, ops_passed);
      check_end();
    end
  endtask

  // Check the interrupt and reset responses
  task automatic check_fabric_outputs();
    bit core_in_reset;

    if (hresetn === 1'b0) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b while hresetn is low (cycle %0d)", ahb_hreadyout, core_edge));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b while hresetn is low (cycle %0d)", ahb_hresp, core_edge));
    end
    if ($isunknown(stat_irq))
      fail($sformatf("stat_irq unknown at cycle %0d", core_edge));

    // Give the core reset two synchronizers and the ready flop before stat_irq must be low, and hold it low for
    // the ready level's 16 core cycles after release
    core_in_reset = (core_rst_n === 1'b0 && $realtime - core_reset_fall_ns > 4 * core_period_ns
                     + 3 * HCLK_PERIOD_NS)
                    || (core_rst_n === 1'b1 && $realtime - core_reset_rise_ns < READY_LOW_CYCLES * core_period_ns);
    if (stat_irq !== 1'b0 && (hresetn === 1'b0 || core_in_reset))
      fail($sformatf("stat_irq high during a reset at cycle %0d", core_edge));

    // Compare with the expected levels
    while (irq_index < irq_count && core_edge > int'(irq_words[irq_index][39:8]))
      irq_index++;
    if (irq_index < irq_count && core_edge >= int'(irq_words[irq_index][71:40])
        && stat_irq !== irq_words[irq_index][0])
      fail($sformatf("stat_irq is %b at cycle %0d, expected %b from cycle %0d to %0d", stat_irq, core_edge,
                     irq_words[irq_index][0], irq_words[irq_index][71:40], irq_words[irq_index][39:8]));
  endtask

  // Close a finished transfer
  task automatic finish_transfer(input int index, input logic response, input logic [31:0] read_data);
    logic [3:0] kind;
    bit want_error;
    string result;

    kind = op_kind(index);
    want_error = kind inside {OP_WRITE_ERROR, OP_READ_ERROR};
    result = response ? string'("ERROR") : string'("OKAY");
    if (response != want_error)
      fail($sformatf("%s ended %s at cycle %0d, expected %s", op_text(index), result, core_edge,
                     want_error ? string'("ERROR") : string'("OKAY")));
    if ((kind == OP_READ || kind == OP_FIRST_READ) && read_data !== op_data(index))
      fail($sformatf("%s read 0x%08h at cycle %0d", op_text(index), read_data, core_edge));
    if (kind == OP_IDLE)
      $display("irc_top_tb: cycle %0d: %s transfer to 0x%03h %s", core_edge,
               (op_arg(index) & OP_ARG_BUSY) != 0 ? string'("BUSY") : string'("IDLE"), op_address(index), result);
    else if (op_is_write(kind))
      $display("irc_top_tb: cycle %0d: write 0x%03h = 0x%08h %s", core_edge, op_address(index),
               op_data(index), result);
    else
      $display("irc_top_tb: cycle %0d: read 0x%03h = 0x%08h %s", core_edge, op_address(index), read_data,
               result);
    op_done[index] = 1'b1;
    ops_passed++;
  endtask

  // Drop transfers that a fabric reset cut off
  task automatic abandon_transfers();
    if (address_op >= 0) begin
      $display("irc_top_tb: cycle %0d: %s dropped by the fabric reset before its address phase", core_edge,
               op_text(address_op));
      if (op_kind(address_op) == OP_FIRST_WRITE || op_kind(address_op) == OP_FIRST_READ)
        fail($sformatf("%s was cut off by a reset", op_text(address_op)));
      op_done[address_op] = 1'b1;
      ops_passed++;
      address_op = -1;
      address_waits = 0;
    end
    if (data_op >= 0) begin
      $display("irc_top_tb: cycle %0d: %s abandoned by the fabric reset", core_edge, op_text(data_op));
      op_done[data_op] = 1'b1;
      ops_passed++;
      data_op = -1;
    end
    error_first = 1'b0;
    wait_states = 0;
  endtask

  // Follow the data phase
  task automatic step_data_phase();
    logic ready;
    logic response;

    ready = sampled_ready;
    response = sampled_response;
    if ($isunknown(ready) || $isunknown(response))
      fail($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown at cycle %0d", ready, response, core_edge));
    if (data_op < 0) begin
      if (response)
        fail($sformatf("ahb_hresp ERROR outside a transfer at cycle %0d", core_edge));
    end else if (!ready) begin
      if (op_kind(data_op) == OP_IDLE)
        fail($sformatf("%s: IDLE or BUSY transfer given a wait state at cycle %0d", op_text(data_op), core_edge));
      if (error_first)
        fail($sformatf("%s: ERROR response longer than two cycles at cycle %0d", op_text(data_op),
                       core_edge));
      error_first = response;
      wait_states++;
      if (wait_states > AHB_WAIT_LIMIT)
        fail($sformatf("%s: no response after %0d wait states", op_text(data_op), AHB_WAIT_LIMIT));
    end else begin
      if (response && !error_first)
        fail($sformatf("%s: ERROR response without its first cycle at cycle %0d", op_text(data_op),
                       core_edge));
      if (!response && error_first)
        fail($sformatf("%s: ERROR response of one cycle at cycle %0d", op_text(data_op), core_edge));
      if ((op_kind(data_op) == OP_FIRST_WRITE || op_kind(data_op) == OP_FIRST_READ)
          && wait_states != FIRST_ACCESS_WAITS)
        fail($sformatf("%s: %0d wait states after the fabric reset, expected %0d", op_text(data_op),
                       wait_states, FIRST_ACCESS_WAITS));
      finish_transfer(data_op, response, sampled_read_data);
      data_op = -1;
      error_first = 1'b0;
      wait_states = 0;
    end
    if (address_op >= 0 && !ready) begin
      address_waits++;
      if (address_waits > AHB_WAIT_LIMIT)
        fail($sformatf("%s: address phase not taken after %0d cycles", op_text(address_op), AHB_WAIT_LIMIT));
    end
    if (address_op >= 0 && ready) begin
      address_waits = 0;
      if ((op_kind(address_op) == OP_FIRST_WRITE || op_kind(address_op) == OP_FIRST_READ)
          && hclk_edge != address_issue_edge + 1)
        fail($sformatf("%s: address phase not taken in the first cycle after hresetn rose", op_text(address_op)));
      data_op = address_op;
      op_started[address_op] = 1'b1;
      address_op = -1;
    end
  endtask

  // Tell whether every operation before this one is done
  function automatic bit done_before(input int index);
    for (int i = 0; i < index; i++)
      if (!op_done[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Decide whether the next operation may start
  function automatic bit can_start(input int index);
    logic [3:0] kind;

    kind = op_kind(index);
    if (!done_before(index - 1))
      return 1'b0;
    if (index > 0 && !op_done[index - 1]) begin
      if (op_arg(index - 1)[1:0] == 2'b00 || kind == OP_FIRST_WRITE || kind == OP_FIRST_READ)
        return 1'b0;
      if (!op_started[index - 1] && kind != OP_CORE_RESET)
        return 1'b0;
    end
    if (op_is_bus(kind)) begin
      if (address_op >= 0 || fabric_reset_op >= 0)
        return 1'b0;
      if (data_op >= 0 && !(data_op == index - 1 && op_arg(index - 1)[0]))
        return 1'b0;
    end
    if (kind == OP_FABRIC_RESET && (fabric_reset_op >= 0 || hclk_edge == fabric_release_edge))
      return 1'b0;
    if (kind == OP_FIRST_WRITE || kind == OP_FIRST_READ || kind == OP_CORE_RESET)
      return 1'b1;
    return core_edge >= op_at(index);
  endfunction

  // Start one operation
  task automatic start_op(input int index);
    logic [3:0] kind;

    kind = op_kind(index);
    if (op_is_bus(kind)) begin
      address_op = index;
      address_issue_edge = hclk_edge;
    end else if (kind == OP_CORE_RESET) begin
      core_reset_at = op_at(index);
      core_reset_length = (op_data(index) == 0) ? 1 : int'(op_data(index));
      core_resets_posted++;
      core_reset_op = index;
      op_started[index] = 1'b1;
    end else if (kind == OP_FABRIC_RESET) begin
      hresetn = 1'b0;
      fabric_reset_op = index;
      fabric_reset_remaining = (op_data(index) == 0) ? 1 : int'(op_data(index));
      op_started[index] = 1'b1;
      $display("irc_top_tb: cycle %0d: fabric reset asserted for %0d hclk cycles", core_edge,
               fabric_reset_remaining);
    end else begin
      hold_op = index;
      hold_remaining = int'(op_data(index));
      op_started[index] = 1'b1;
      if (hold_remaining == 0) begin
        op_done[index] = 1'b1;
        ops_passed++;
        hold_op = -1;
      end
    end
  endtask

  // Advance resets and waits
  task automatic step_held_ops();
    if (fabric_reset_op >= 0) begin
      fabric_reset_remaining--;
      if (fabric_reset_remaining == 0) begin
        hresetn = 1'b1;
        fabric_release_edge = hclk_edge;
        op_done[fabric_reset_op] = 1'b1;
        ops_passed++;
        fabric_reset_op = -1;
        $display("irc_top_tb: cycle %0d: fabric reset released", core_edge);
      end
    end
    if (hold_op >= 0) begin
      hold_remaining--;
      if (hold_remaining == 0) begin
        op_done[hold_op] = 1'b1;
        ops_passed++;
        hold_op = -1;
      end
    end
    if (core_reset_op >= 0 && core_resets_released > core_resets_posted) begin
      op_done[core_reset_op] = 1'b1;
      ops_passed++;
      core_reset_op = -1;
    end
  endtask

  // Drive the address and data buses
  task automatic drive_bus();
    if (address_op >= 0 && fabric_reset_op < 0) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      if (op_kind(address_op) == OP_IDLE)
        ahb_htrans = (op_arg(address_op) & OP_ARG_BUSY) != 0 ? 2'b01 : 2'b00;
      ahb_haddr = op_address(address_op);
      ahb_hwrite = op_is_write(op_kind(address_op)) || op_kind(address_op) == OP_IDLE;
      ahb_hsize = op_size(address_op);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = '0;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end
    if (data_op >= 0 && (op_is_write(op_kind(data_op)) || op_kind(data_op) == OP_IDLE))
      ahb_hwdata = op_data(data_op);
    else
      ahb_hwdata = '0;
  endtask

  // Run the fabric clock side
  task automatic run_fabric_side();
    forever begin
      @(negedge hclk);
      hclk_edge++;
      if (!fabric_started) begin
        if (core_rst_n === 1'b1) begin
          hresetn = 1'b1;
          fabric_started = 1'b1;
          fabric_release_edge = hclk_edge;
          $display("irc_top_tb: cycle %0d: fabric reset released", core_edge);
        end
      end else begin
        if (hresetn === 1'b0)
          abandon_transfers();
        else
          step_data_phase();
        step_held_ops();
        while (op_next < op_count && (op_started[op_next] || can_start(op_next))) begin
          if (!op_started[op_next])
            start_op(op_next);
          op_next++;
        end

        // Post a core reset that follows a background access before that access starts, because the access
        // starts on a later hclk edge and would push the reset past its own cycle
        if (op_next + 1 < op_count && op_kind(op_next + 1) == OP_CORE_RESET && op_arg(op_next)[1]
            && !op_started[op_next + 1] && core_reset_op < 0 && done_before(op_next))
          start_op(op_next + 1);

        // Mark the end of the operation list
        if (!ops_finished && op_next == op_count && address_op < 0 && data_op < 0 && fabric_reset_op < 0
            && hold_op < 0 && core_reset_op < 0) begin
          ops_finished = 1'b1;
          ops_finished_cycle = core_edge;
        end
      end
      drive_bus();

      // Sample what the next edge will see once the new inputs have settled
      #(SETTLE_NS);
      check_fabric_outputs();
      sampled_ready = ahb_hreadyout;
      sampled_response = ahb_hresp;
      sampled_read_data = ahb_hrdata;
    end
  endtask

  // Load the first scenario and start both sides
  initial begin
    string list;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", list))
      fail("no +test=NAME given");
    split_tests(list);
    if (tests.size() == 0)
      fail("+test names no scenario");
    load_vectors();
    drive_first_bin();
    fork
      run_core_clock();
      run_fabric_clock();
      run_core_side();
      run_fabric_side();
    join_none
  end

endmodule
