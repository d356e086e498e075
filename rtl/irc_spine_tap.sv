// Spine tap register
module irc_spine_tap
  import irc_pkg::*;
  import irc_slice_pkg::*;
#(
  parameter int LANES = SLICES,
  parameter int CONFIG_BITS = 68
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [LANES-1:0]         in_valid,
  input  logic                     in_candidate,
  input  logic [SLOT_BITS-1:0]     in_slot,
  input  logic [BIN_DATA_BITS-1:0] in_data,
  input  logic [BIN_TAG_BITS-1:0]  in_tag,
  input  logic                     in_clear_valid,
  input  logic                     in_clear_all,
  input  logic [5:0]               in_clear_window,
  input  logic [CONFIG_BITS-1:0]   in_config,
  output logic [LANES-1:0]         out_valid,
  output logic                     out_candidate,
  output logic [SLOT_BITS-1:0]     out_slot,
  output logic [BIN_DATA_BITS-1:0] out_data,
  output logic [BIN_TAG_BITS-1:0]  out_tag,
  output logic                     out_clear_valid,
  output logic                     out_clear_all,
  output logic [5:0]               out_clear_window,
  output logic [CONFIG_BITS-1:0]   out_config
);

  // Register the controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_candidate <= 1'b0;
      out_clear_valid <= 1'b0;
      out_clear_all <= 1'b0;
      out_clear_window <= '0;
    end else begin
      out_valid <= in_valid;
      out_candidate <= in_candidate;
      out_clear_valid <= in_clear_valid;
      out_clear_all <= in_clear_all;
      out_clear_window <= in_clear_window;
    end
  end

  // Register the bin
  always_ff @(posedge clk) begin
    out_slot <= in_slot;
    out_data <= in_data;
    out_tag <= in_tag;
  end

  // Register the configuration fields, which cross the die to the far slice columns
  always_ff @(posedge clk) begin
    out_config <= in_config;
  end

endmodule
