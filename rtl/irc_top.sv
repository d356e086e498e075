// Jizera-IRC top level
module irc_top
  import irc_pkg::*;
  import irc_slice_pkg::*;
(
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,
  input  logic         bin_in_valid,
  input  logic [127:0] bin_in_data,
  input  logic [19:0]  bin_in_tag,
  output logic         bin_out_valid,
  output logic [127:0] bin_out_data,
  output logic [19:0]  bin_out_tag,
  output logic [1:0]   bin_out_status,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         stat_irq,
  input  logic         scan_en,
  // Chains are stitched in layout, so scan_in stays open in the RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic                                 core_reset_n;
  logic                                 fabric_reset_n;

  logic                                 pending;
  logic                                 issued;
  logic [9:0]                           pending_address;
  logic                                 pending_write;
  logic                                 pending_error;
  logic [31:0]                          write_data;
  logic                                 start;
  logic                                 reject;
  logic                                 done;
  logic                                 abort;
  logic                                 busy;
  logic                                 request;
  logic [9:0]                           held_address;
  logic                                 held_write;
  logic [31:0]                          held_data;
  logic                                 acknowledge;
  logic                                 core_ready;
  logic                                 ready_seen;
  logic                                 core_irq;
  logic                                 irq_seen;

  logic                                 command_valid;
  logic                                 command_write;
  logic [9:0]                           command_address;
  logic [31:0]                          command_data;
  logic                                 access_done;
  logic [31:0]                          read_data;

  logic [WINDOWS-1:0]                   window_enable;
  logic [WINDOWS-1:0][3:0]              window_carrier;
  logic [WINDOWS-1:0][10:0]             window_first;
  logic [WINDOWS-1:0][11:0]             window_last;
  logic                                 clear_valid;
  logic                                 clear_all;
  logic [5:0]                           clear_window;
  logic                                 event_overrun;
  logic                                 event_order;
  logic                                 event_redirect;
  logic                                 event_candidate;
  logic [1:0]                           egress_event;
  logic [1:0]                           tap_b_event;
  logic [1:0]                           tap_a_event;
  logic [11:0]                          cfg_flag_ratio;
  logic [11:0]                          cfg_erase_ratio;
  logic [15:0]                          cfg_sigma2;
  logic [15:0]                          cfg_pivot_min;
  logic [3:0]                           cfg_forget_shift;
  logic [3:0]                           cfg_floor_shift;
  logic [3:0]                           cfg_warmup;

  logic [SLICES-1:0]                    deal_valid;
  logic                                 deal_candidate;
  logic [SLOT_BITS-1:0]                 deal_slot;
  logic [BIN_DATA_BITS-1:0]             deal_data;
  logic [BIN_TAG_BITS-1:0]              deal_tag;
  logic                                 deal_clear_valid;
  logic                                 deal_clear_all;
  logic [5:0]                           deal_clear_window;

  logic [SLICES-1:0]                    tap_a_valid;
  logic                                 tap_a_candidate;
  logic [SLOT_BITS-1:0]                 tap_a_slot;
  logic [BIN_DATA_BITS-1:0]             tap_a_data;
  logic [BIN_TAG_BITS-1:0]              tap_a_tag;
  logic                                 tap_a_clear_valid;
  logic                                 tap_a_clear_all;
  logic [5:0]                           tap_a_clear_window;
  logic [67:0]                          config_fields;
  logic [67:0]                          tap_a_config;
  logic [67:0]                          tap_b_config;
  logic [3:0]                           tap_b_valid;
  logic                                 tap_b_candidate;
  logic [SLOT_BITS-1:0]                 tap_b_slot;
  logic [BIN_DATA_BITS-1:0]             tap_b_data;
  logic [BIN_TAG_BITS-1:0]              tap_b_tag;
  logic                                 tap_b_clear_valid;
  logic                                 tap_b_clear_all;
  logic [5:0]                           tap_b_clear_window;

  logic [SLICES-1:0]                    slice_in_valid;
  logic [SLICES-1:0]                    slice_in_candidate;
  logic [SLICES-1:0]                    slice_valid;
  logic [SLICES-1:0][BIN_DATA_BITS-1:0] slice_data;
  logic [SLICES-1:0][BIN_TAG_BITS-1:0]  slice_tag;
  logic [SLICES-1:0][1:0]               slice_status;
  // Leave the slice chains open for stitching
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0][7:0]               slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // Synchronize the resets
  irc_sync2 #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_reset_n)
  );

  irc_sync2 #(
    .WIDTH(1)
  ) u_fabric_reset_sync (
    .clk(hclk),
    .d(hresetn),
    .q(fabric_reset_n)
  );

  // Serve the AHB port
  irc_ahb_slave u_ahb_slave (
    .clk(hclk),
    .hresetn(hresetn),
    .rst_n(fabric_reset_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .pending(pending),
    .issued(issued),
    .pending_address(pending_address),
    .pending_write(pending_write),
    .pending_error(pending_error),
    .write_data(write_data),
    .start(start),
    .reject(reject),
    .done(done),
    .abort(abort),
    .busy(busy),
    .read_data(read_data)
  );

  irc_cfg_bridge_fabric u_bridge_fabric (
    .clk(hclk),
    .rst_n(fabric_reset_n),
    .pending(pending),
    .issued(issued),
    .pending_address(pending_address),
    .pending_write(pending_write),
    .pending_error(pending_error),
    .write_data(write_data),
    .start(start),
    .reject(reject),
    .done(done),
    .abort(abort),
    .busy(busy),
    .request(request),
    .held_address(held_address),
    .held_write(held_write),
    .held_data(held_data),
    .acknowledge(acknowledge),
    .ready(core_ready),
    .ready_seen(ready_seen)
  );

  // Carry the access into the core domain
  irc_cfg_bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request(request),
    .held_address(held_address),
    .held_write(held_write),
    .held_data(held_data),
    .access_done(access_done),
    .acknowledge(acknowledge),
    .ready(core_ready),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data)
  );

  irc_cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .access_done(access_done),
    .read_data(read_data),
    .event_overrun(event_overrun),
    .event_order(event_order),
    .event_redirect(event_redirect),
    .event_candidate(event_candidate),
    .event_nulled(tap_a_event[0]),
    .event_erased(tap_a_event[1]),
    .window_enable(window_enable),
    .window_carrier(window_carrier),
    .window_first(window_first),
    .window_last(window_last),
    .clear_valid(clear_valid),
    .clear_all(clear_all),
    .clear_window(clear_window),
    .cfg_flag_ratio(cfg_flag_ratio),
    .cfg_erase_ratio(cfg_erase_ratio),
    .cfg_sigma2(cfg_sigma2),
    .cfg_pivot_min(cfg_pivot_min),
    .cfg_forget_shift(cfg_forget_shift),
    .cfg_floor_shift(cfg_floor_shift),
    .cfg_warmup(cfg_warmup),
    .irq(core_irq)
  );

  // Raise the interrupt only while both domains are out of reset
  irc_sync2 #(
    .WIDTH(1)
  ) u_irq_sync (
    .clk(hclk),
    .d(core_irq),
    .q(irq_seen)
  );

  assign stat_irq = irq_seen && ready_seen && hresetn;

  // Match and deal the bins
  irc_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .bin_valid(bin_in_valid),
    .bin_data(bin_in_data),
    .bin_tag(bin_in_tag),
    .window_enable(window_enable),
    .window_carrier(window_carrier),
    .window_first(window_first),
    .window_last(window_last),
    .clear_valid(clear_valid),
    .clear_all(clear_all),
    .clear_window(clear_window),
    .deal_valid(deal_valid),
    .deal_candidate(deal_candidate),
    .deal_slot(deal_slot),
    .deal_data(deal_data),
    .deal_tag(deal_tag),
    .deal_clear_valid(deal_clear_valid),
    .deal_clear_all(deal_clear_all),
    .deal_clear_window(deal_clear_window),
    .event_overrun(event_overrun),
    .event_order(event_order),
    .event_redirect(event_redirect),
    .event_candidate(event_candidate)
  );

  // Pack the configuration fields for the spine
  assign config_fields = {
    cfg_flag_ratio,
    cfg_erase_ratio,
    cfg_sigma2,
    cfg_pivot_min,
    cfg_forget_shift,
    cfg_floor_shift,
    cfg_warmup
  };

  // Run the spine through taps A and B
  irc_spine_tap #(
    .LANES(SLICES)
  ) u_tap_a (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(deal_valid),
    .in_candidate(deal_candidate),
    .in_slot(deal_slot),
    .in_data(deal_data),
    .in_tag(deal_tag),
    .in_clear_valid(deal_clear_valid),
    .in_clear_all(deal_clear_all),
    .in_clear_window(deal_clear_window),
    .in_config(config_fields),
    .out_valid(tap_a_valid),
    .out_candidate(tap_a_candidate),
    .out_slot(tap_a_slot),
    .out_data(tap_a_data),
    .out_tag(tap_a_tag),
    .out_clear_valid(tap_a_clear_valid),
    .out_clear_all(tap_a_clear_all),
    .out_clear_window(tap_a_clear_window),
    .out_config(tap_a_config)
  );

  irc_spine_tap #(
    .LANES(4)
  ) u_tap_b (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid({tap_a_valid[7:6], tap_a_valid[3:2]}),
    .in_candidate(tap_a_candidate),
    .in_slot(tap_a_slot),
    .in_data(tap_a_data),
    .in_tag(tap_a_tag),
    .in_clear_valid(tap_a_clear_valid),
    .in_clear_all(tap_a_clear_all),
    .in_clear_window(tap_a_clear_window),
    .in_config(tap_a_config),
    .out_valid(tap_b_valid),
    .out_candidate(tap_b_candidate),
    .out_slot(tap_b_slot),
    .out_data(tap_b_data),
    .out_tag(tap_b_tag),
    .out_clear_valid(tap_b_clear_valid),
    .out_clear_all(tap_b_clear_all),
    .out_clear_window(tap_b_clear_window),
    .out_config(tap_b_config)
  );

  // Qualify each slice's valid and candidate
  assign slice_in_valid = {tap_b_valid[3:2], tap_a_valid[5:4], tap_b_valid[1:0], tap_a_valid[1:0]};
  assign slice_in_candidate = slice_in_valid & {
    tap_b_candidate, tap_b_candidate, tap_a_candidate, tap_a_candidate,
    tap_b_candidate, tap_b_candidate, tap_a_candidate, tap_a_candidate
  };

  // Place the slices, columns 0 and 1 on tap A, columns 2 and 3 on tap B
  irc_slice u_slice_0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[0]),
    .in_data(tap_a_data),
    .in_tag(tap_a_tag),
    .in_candidate(slice_in_candidate[0]),
    .in_slot(tap_a_slot),
    .in_clear_valid(tap_a_clear_valid),
    .in_clear_all(tap_a_clear_all),
    .in_clear_window(tap_a_clear_window),
    .cfg_flag_ratio(tap_a_config[67:56]),
    .cfg_erase_ratio(tap_a_config[55:44]),
    .cfg_sigma2(tap_a_config[43:28]),
    .cfg_pivot_min(tap_a_config[27:12]),
    .cfg_forget_shift(tap_a_config[11:8]),
    .cfg_floor_shift(tap_a_config[7:4]),
    .cfg_warmup(tap_a_config[3:0]),
    .out_valid(slice_valid[0]),
    .out_data(slice_data[0]),
    .out_tag(slice_tag[0]),
    .out_status(slice_status[0]),
    .scan_out(slice_scan_out[0])
  );

  irc_slice u_slice_1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[1]),
    .in_data(tap_a_data),
    .in_tag(tap_a_tag),
    .in_candidate(slice_in_candidate[1]),
    .in_slot(tap_a_slot),
    .in_clear_valid(tap_a_clear_valid),
    .in_clear_all(tap_a_clear_all),
    .in_clear_window(tap_a_clear_window),
    .cfg_flag_ratio(tap_a_config[67:56]),
    .cfg_erase_ratio(tap_a_config[55:44]),
    .cfg_sigma2(tap_a_config[43:28]),
    .cfg_pivot_min(tap_a_config[27:12]),
    .cfg_forget_shift(tap_a_config[11:8]),
    .cfg_floor_shift(tap_a_config[7:4]),
    .cfg_warmup(tap_a_config[3:0]),
    .out_valid(slice_valid[1]),
    .out_data(slice_data[1]),
    .out_tag(slice_tag[1]),
    .out_status(slice_status[1]),
    .scan_out(slice_scan_out[1])
  );

  irc_slice u_slice_2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[2]),
    .in_data(tap_b_data),
    .in_tag(tap_b_tag),
    .in_candidate(slice_in_candidate[2]),
    .in_slot(tap_b_slot),
    .in_clear_valid(tap_b_clear_valid),
    .in_clear_all(tap_b_clear_all),
    .in_clear_window(tap_b_clear_window),
    .cfg_flag_ratio(tap_b_config[67:56]),
    .cfg_erase_ratio(tap_b_config[55:44]),
    .cfg_sigma2(tap_b_config[43:28]),
    .cfg_pivot_min(tap_b_config[27:12]),
    .cfg_forget_shift(tap_b_config[11:8]),
    .cfg_floor_shift(tap_b_config[7:4]),
    .cfg_warmup(tap_b_config[3:0]),
    .out_valid(slice_valid[2]),
    .out_data(slice_data[2]),
    .out_tag(slice_tag[2]),
    .out_status(slice_status[2]),
    .scan_out(slice_scan_out[2])
  );

  irc_slice u_slice_3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[3]),
    .in_data(tap_b_data),
    .in_tag(tap_b_tag),
    .in_candidate(slice_in_candidate[3]),
    .in_slot(tap_b_slot),
    .in_clear_valid(tap_b_clear_valid),
    .in_clear_all(tap_b_clear_all),
    .in_clear_window(tap_b_clear_window),
    .cfg_flag_ratio(tap_b_config[67:56]),
    .cfg_erase_ratio(tap_b_config[55:44]),
    .cfg_sigma2(tap_b_config[43:28]),
    .cfg_pivot_min(tap_b_config[27:12]),
    .cfg_forget_shift(tap_b_config[11:8]),
    .cfg_floor_shift(tap_b_config[7:4]),
    .cfg_warmup(tap_b_config[3:0]),
    .out_valid(slice_valid[3]),
    .out_data(slice_data[3]),
    .out_tag(slice_tag[3]),
    .out_status(slice_status[3]),
    .scan_out(slice_scan_out[3])
  );

  irc_slice u_slice_4 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[4]),
    .in_data(tap_a_data),
    .in_tag(tap_a_tag),
    .in_candidate(slice_in_candidate[4]),
    .in_slot(tap_a_slot),
    .in_clear_valid(tap_a_clear_valid),
    .in_clear_all(tap_a_clear_all),
    .in_clear_window(tap_a_clear_window),
    .cfg_flag_ratio(tap_a_config[67:56]),
    .cfg_erase_ratio(tap_a_config[55:44]),
    .cfg_sigma2(tap_a_config[43:28]),
    .cfg_pivot_min(tap_a_config[27:12]),
    .cfg_forget_shift(tap_a_config[11:8]),
    .cfg_floor_shift(tap_a_config[7:4]),
    .cfg_warmup(tap_a_config[3:0]),
    .out_valid(slice_valid[4]),
    .out_data(slice_data[4]),
    .out_tag(slice_tag[4]),
    .out_status(slice_status[4]),
    .scan_out(slice_scan_out[4])
  );

  irc_slice u_slice_5 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[5]),
    .in_data(tap_a_data),
    .in_tag(tap_a_tag),
    .in_candidate(slice_in_candidate[5]),
    .in_slot(tap_a_slot),
    .in_clear_valid(tap_a_clear_valid),
    .in_clear_all(tap_a_clear_all),
    .in_clear_window(tap_a_clear_window),
    .cfg_flag_ratio(tap_a_config[67:56]),
    .cfg_erase_ratio(tap_a_config[55:44]),
    .cfg_sigma2(tap_a_config[43:28]),
    .cfg_pivot_min(tap_a_config[27:12]),
    .cfg_forget_shift(tap_a_config[11:8]),
    .cfg_floor_shift(tap_a_config[7:4]),
    .cfg_warmup(tap_a_config[3:0]),
    .out_valid(slice_valid[5]),
    .out_data(slice_data[5]),
    .out_tag(slice_tag[5]),
    .out_status(slice_status[5]),
    .scan_out(slice_scan_out[5])
  );

  irc_slice u_slice_6 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[6]),
    .in_data(tap_b_data),
    .in_tag(tap_b_tag),
    .in_candidate(slice_in_candidate[6]),
    .in_slot(tap_b_slot),
    .in_clear_valid(tap_b_clear_valid),
    .in_clear_all(tap_b_clear_all),
    .in_clear_window(tap_b_clear_window),
    .cfg_flag_ratio(tap_b_config[67:56]),
    .cfg_erase_ratio(tap_b_config[55:44]),
    .cfg_sigma2(tap_b_config[43:28]),
    .cfg_pivot_min(tap_b_config[27:12]),
    .cfg_forget_shift(tap_b_config[11:8]),
    .cfg_floor_shift(tap_b_config[7:4]),
    .cfg_warmup(tap_b_config[3:0]),
    .out_valid(slice_valid[6]),
    .out_data(slice_data[6]),
    .out_tag(slice_tag[6]),
    .out_status(slice_status[6]),
    .scan_out(slice_scan_out[6])
  );

  irc_slice u_slice_7 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .in_valid(slice_in_valid[7]),
    .in_data(tap_b_data),
    .in_tag(tap_b_tag),
    .in_candidate(slice_in_candidate[7]),
    .in_slot(tap_b_slot),
    .in_clear_valid(tap_b_clear_valid),
    .in_clear_all(tap_b_clear_all),
    .in_clear_window(tap_b_clear_window),
    .cfg_flag_ratio(tap_b_config[67:56]),
    .cfg_erase_ratio(tap_b_config[55:44]),
    .cfg_sigma2(tap_b_config[43:28]),
    .cfg_pivot_min(tap_b_config[27:12]),
    .cfg_forget_shift(tap_b_config[11:8]),
    .cfg_floor_shift(tap_b_config[7:4]),
    .cfg_warmup(tap_b_config[3:0]),
    .out_valid(slice_valid[7]),
    .out_data(slice_data[7]),
    .out_tag(slice_tag[7]),
    .out_status(slice_status[7]),
    .scan_out(slice_scan_out[7])
  );

  // Merge the slice outputs
  irc_egress u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .slice_valid(slice_valid),
    .slice_data(slice_data),
    .slice_tag(slice_tag),
    .slice_status(slice_status),
    .out_valid(bin_out_valid),
    .out_data(bin_out_data),
    .out_tag(bin_out_tag),
    .out_status(bin_out_status)
  );

  // Carry the nulled and erased events west to the counters, registered at taps B and A
  // The decode is kept as a module of its own, so that its gates stand by name beside the
  // output registers rather than on the output ports' long wires.
  irc_event_decode u_egress_event (
    .valid(bin_out_valid),
    .status(bin_out_status),
    .out_event(egress_event)
  );

  irc_event_stage u_tap_b_event (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_event(egress_event),
    .out_event(tap_b_event)
  );

  irc_event_stage u_tap_a_event (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_event(tap_b_event),
    .out_event(tap_a_event)
  );

  assign scan_out = '0;

endmodule
