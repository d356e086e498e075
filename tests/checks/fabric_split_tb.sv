// Fabric reset split testbench
`timescale 1ns/1ps

module fabric_split_tb;

  localparam real CORE_PERIOD = 1.143;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_START = 0.37;
  localparam real DRIVE_DELAY = 0.1;
  localparam int OFFSETS = 8;
  localparam int READY_LIMIT = 4;
  localparam int QUIET_CYCLES = 48;
  localparam int AHB_TIMEOUT = 200;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_FLAG_RATIO = 12'h008;
  localparam logic [9:0] WORD_FLAG_RATIO = 10'd2;

  typedef enum int {
    SPLIT_SYNCHRONIZER,
    SPLIT_PIN,
    PULSE_BOTH
  } split_t;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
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
    .bin_in_valid(1'b0),
    .bin_in_data(128'd0),
    .bin_in_tag(20'd0),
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

  // Run the two clocks apart
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int hclk_edge = 0;
  int failures = 0;
  int trials = 0;
  int writes_seen = 0;
  logic [31:0] written_data [$];

  always @(posedge hclk) hclk_edge++;

  // Record every FLAG_RATIO write that the core side performs
  always @(posedge core_clk) begin
    if (dut.u_cfg_regs.command_valid && dut.u_cfg_regs.command_write
        && dut.u_cfg_regs.command_address == WORD_FLAG_RATIO) begin
      writes_seen++;
      written_data.push_back(dut.u_cfg_regs.command_data);
    end
  end

  task automatic fail(string message);
    $display("fabric_split_tb: FAIL: %s", message);
    failures++;
  endtask

  // Drive one address phase after the next hclk edge
  task automatic address_phase(logic [11:0] address, logic write);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  // Leave the bus idle
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Return after the next hclk edge at which ahb_hreadyout is high, with the response at that edge
  task automatic ready_edge(output logic error, output logic [31:0] data, output int waits);
    logic ready;
    waits = -1;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      data = ahb_hrdata;
      @(posedge hclk);
      waits++;
    end while (ready !== 1'b1 && waits < AHB_TIMEOUT);
    #(DRIVE_DELAY);
  endtask

  // Read a register with a complete transfer
  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    logic ignored_error;
    logic [31:0] ignored_data;
    address_phase(address, 1'b0);
    ready_edge(ignored_error, ignored_data, waits);
    bus_idle();
    ready_edge(error, data, waits);
    if (error === 1'b1) begin
      ready_edge(ignored_error, ignored_data, waits);
    end
    if (waits >= AHB_TIMEOUT) begin
      fail($sformatf("read of 0x%03h timed out", address));
    end
  endtask

  // Wait until the fabric side serves accesses again
  task automatic wait_ready();
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(ADDRESS_ID, data, error);
      if (error === 1'b0) begin
        return;
      end
      repeat (8) @(posedge hclk);
    end
    fail("the fabric side never served a read of ID");
  endtask

  // Cut a write of FLAG_RATIO offset hclk edges into its data phase and check the outcome
  task automatic split_write(split_t split, int offset, bit behind_read, bit fresh = 1'b0);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] ignored_data;
    logic error;
    int waits;
    int ready_after;
    int cut_edge;
    int writes_before;
    string label;

    trials++;
    label = $sformatf("%s, offset %0d%s", split.name(), offset,
                      fresh ? ", first access after a reset" : behind_read ? ", behind a read" : "");
    data = 32'h100 + 32'(trials);
    read_register(ADDRESS_FLAG_RATIO, old_value, error);
    writes_before = writes_seen;
    written_data.delete();

    // Issue the write, behind a read of ID when asked, so that it waits for the handshake, or in the first
    // cycle after a one-edge reset, and then wait until the bridge has taken it
    if (fresh) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b0;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ADDRESS_FLAG_RATIO;
      ahb_hwrite = 1'b1;
    end else if (behind_read) begin
      address_phase(ADDRESS_ID, 1'b0);
      ready_edge(error, ignored_data, waits);
      ahb_haddr = ADDRESS_FLAG_RATIO;
      ahb_hwrite = 1'b1;
    end else begin
      address_phase(ADDRESS_FLAG_RATIO, 1'b1);
    end
    ready_edge(error, ignored_data, waits);
    bus_idle();
    ahb_hwdata = data;
    if (fresh) begin
      waits = 0;
      while (dut.u_ahb_slave.issued !== 1'b1 && waits < AHB_TIMEOUT) begin
        @(posedge hclk);
        waits++;
      end
      if (waits >= AHB_TIMEOUT) begin
        fail($sformatf("%s: the bridge never took the write", label));
      end
    end
    repeat (offset) @(posedge hclk);
    #(DRIVE_DELAY);

    // Take the reset at one edge: at the synchronizer's first stage alone, at the pin's flops alone, or at both
    // The first stage is forced between edges, so the next edge takes its value as the reset's.
    if (split != SPLIT_SYNCHRONIZER) begin
      hresetn = 1'b0;
    end
    @(posedge hclk);
    cut_edge = hclk_edge;
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    if (split == SPLIT_SYNCHRONIZER) begin
      force dut.u_fabric_reset_sync.meta = 1'b0;
    end else if (split == SPLIT_PIN) begin
      force dut.u_fabric_reset_sync.meta = 1'b1;
    end

    // Leave the bus as a master that took the reset leaves it
    ahb_hwdata = '0;
    #(HCLK_PERIOD / 2.0 - 2 * DRIVE_DELAY);
    release dut.u_fabric_reset_sync.meta;

    // Check that no data phase from before the reset is held
    ready_edge(error, ignored_data, ready_after);
    if (ready_after > READY_LIMIT) begin
      fail($sformatf("%s: ahb_hreadyout low for %0d hclk cycles after the cut at edge %0d", label, ready_after,
                     cut_edge));
    end
    for (int cycle = 0; cycle < QUIET_CYCLES; cycle++) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1) begin
        fail($sformatf("%s: ahb_hreadyout low at hclk edge %0d with no transfer started", label, hclk_edge));
        break;
      end
    end
    wait_ready();

    // Check that the write was performed once with its own data or not at all
    read_register(ADDRESS_FLAG_RATIO, new_value, error);
    if (writes_seen - writes_before > 1) begin
      fail($sformatf("%s: the write was performed %0d times", label, writes_seen - writes_before));
    end
    foreach (written_data[index]) begin
      if (written_data[index][11:0] != data[11:0]) begin
        fail($sformatf("%s: FLAG_RATIO written with 0x%03h, not 0x%03h", label, written_data[index][11:0],
                       data[11:0]));
      end
    end
    if (new_value[11:0] != old_value[11:0] && new_value[11:0] != data[11:0]) begin
      fail($sformatf("%s: FLAG_RATIO reads 0x%03h, neither 0x%03h nor 0x%03h", label, new_value[11:0],
                     old_value[11:0], data[11:0]));
    end
    $display("fabric_split_tb: %s: %0d writes performed, ready after %0d cycles, FLAG_RATIO 0x%03h", label,
             writes_seen - writes_before, ready_after, new_value[11:0]);
  endtask

  // Write FLAG_RATIO in the first cycle after a reset that the synchronizer, the pin's flops or both take
  // A reset that the synchronizer alone takes can last one more edge there, when the pin's flops miss its start.
  task automatic first_access(split_t split, int edges = 1);
    logic [31:0] data;
    logic [31:0] new_value;
    logic [31:0] ignored_data;
    logic error;
    int waits;
    int writes_before;
    string label;

    trials++;
    label = $sformatf("%s, first access after the reset of %0d edges", split.name(), edges);
    data = 32'h100 + 32'(trials);
    writes_before = writes_seen;
    written_data.delete();

    // Take the reset at one edge and start the write right after it
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (split != SPLIT_SYNCHRONIZER) begin
      hresetn = 1'b0;
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    if (split == SPLIT_SYNCHRONIZER) begin
      force dut.u_fabric_reset_sync.meta = 1'b0;
    end else if (split == SPLIT_PIN) begin
      force dut.u_fabric_reset_sync.meta = 1'b1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDRESS_FLAG_RATIO;
    ahb_hwrite = 1'b1;
    fork
      begin
        #(HCLK_PERIOD * (edges - 1) + HCLK_PERIOD / 2.0 - 2 * DRIVE_DELAY);
        release dut.u_fabric_reset_sync.meta;
      end
    join_none
    ready_edge(error, ignored_data, waits);
    bus_idle();
    ahb_hwdata = data;

    // Check that the write is served once with its data
    ready_edge(error, ignored_data, waits);
    if (error !== 1'b0 || waits >= AHB_TIMEOUT) begin
      fail($sformatf("%s: the write ended with hresp %b after %0d wait states", label, error, waits));
    end
    wait_ready();
    read_register(ADDRESS_FLAG_RATIO, new_value, error);
    if (writes_seen - writes_before != 1 || new_value[11:0] != data[11:0]) begin
      fail($sformatf("%s: %0d writes performed, FLAG_RATIO reads 0x%03h, not 0x%03h", label,
                     writes_seen - writes_before, new_value[11:0], data[11:0]));
    end
    $display("fabric_split_tb: %s: %0d writes performed, %0d wait states, FLAG_RATIO 0x%03h", label,
             writes_seen - writes_before, waits, new_value[11:0]);
  endtask

  initial begin
    // Release both resets and wait for the fabric side
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (40) @(posedge hclk);
    #(DRIVE_DELAY);
    wait_ready();
    $display("fabric_split_tb: both resets released, the fabric side serves accesses");

    // Cut a write at each offset, alone and behind a read, for each way the edge can split
    for (int split = SPLIT_SYNCHRONIZER; split <= PULSE_BOTH; split++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        split_write(split_t'(split), offset, 1'b0);
        split_write(split_t'(split), offset, 1'b1);
      end
    end
    for (int offset = 0; offset < OFFSETS / 2; offset++) begin
      split_write(SPLIT_SYNCHRONIZER, offset, 1'b0, 1'b1);
    end
    for (int split = SPLIT_SYNCHRONIZER; split <= PULSE_BOTH; split++) begin
      first_access(split_t'(split));
    end
    first_access(SPLIT_SYNCHRONIZER, 2);

    if (failures == 0) begin
      $display("fabric_split_tb: passed, %0d trials", trials);
    end else begin
      $display("fabric_split_tb: FAILED, %0d failures in %0d trials", failures, trials);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2ms);
    $display("fabric_split_tb: FAIL: watchdog");
    $finish;
  end

endmodule
