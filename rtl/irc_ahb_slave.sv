// AHB-Lite slave
module irc_ahb_slave
  import irc_cfg_pkg::*;
(
  input  logic        clk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        pending,
  output logic        issued,
  output logic [9:0]  pending_address,
  output logic        pending_write,
  output logic        pending_error,
  output logic [31:0] write_data,
  input  logic        start,
  input  logic        reject,
  input  logic        done,
  input  logic        abort,
  input  logic        busy,
  input  logic [31:0] read_data
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  logic ready_phase;
  logic error_phase;
  logic take;
  logic transfer;
  logic invalid;
  logic fail;
  logic finish;
  logic rst_n_last;
  logic data_new;
  logic abandon;
  logic [31:0] pending_data;

  // Decode the address phase
  assign take = hready && ready_phase;
  assign transfer = hsel && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign invalid = (hsize != HSIZE_WORD) || (haddr[1:0] != 2'b00) || !address_mapped(haddr[11:2]);

  // Accept a completion only for the access that the bridge took
  // The bridge resets from the synchronized reset, two edges after the slave, and can still finish an abandoned access.
  assign pending = !ready_phase && !error_phase;
  assign fail = (reject && !issued) || (abort && issued);
  assign finish = done && issued;

  // Follow the bridge's reset
  // The pin and the synchronizer's first stage can take one fall at different edges. At the
  // first edge of the bridge's reset the data phase is abandoned, unless its address phase
  // ended at the edge before, after the fall. An access that the bridge had taken, whose
  // request then falls without done or abort, or one recorded before the reset is thus never
  // offered again.
  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    data_new <= take && transfer;
  end

  assign abandon = !rst_n && rst_n_last && !data_new;

  // Step the data phase
  // The slave resets from the hresetn pin, not from the synchronized reset, so that an
  // address phase in the first cycle after hresetn rises is recorded and later served.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      ready_phase <= 1'b1;
      error_phase <= 1'b0;
    end else if (take) begin
      ready_phase <= !transfer;
      error_phase <= 1'b0;
    end else if (abandon) begin
      ready_phase <= 1'b1;
      error_phase <= 1'b0;
    end else if (pending) begin
      ready_phase <= finish;
      error_phase <= fail;
    end else if (!ready_phase) begin
      ready_phase <= 1'b1;
    end
  end

  // Record the address phase
  always_ff @(posedge clk) begin
    if (take) begin
      pending_address <= haddr[11:2];
      pending_write <= hwrite;
      pending_error <= invalid;
    end
  end

  // Hold the write data from the first cycle of the data phase
  // The bridge can take the access later, when a master that took a reset no longer drives it.
  always_ff @(posedge clk) begin
    if (data_new && pending_write) begin
      pending_data <= hwdata;
    end
  end

  assign write_data = data_new && pending_write ? hwdata : pending_data;

  // Track the bridge
  always_ff @(posedge clk) begin
    if (!rst_n || !pending) begin
      issued <= 1'b0;
    end else begin
      issued <= start || (issued && busy);
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (pending && finish && !pending_write) begin
      hrdata <= read_data;
    end
  end

  // Drive the response, idle while hresetn is low
  assign hreadyout = ready_phase || !hresetn;
  assign hresp = error_phase && hresetn;

endmodule
