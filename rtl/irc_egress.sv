// Egress merge
module irc_egress
  import irc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [SLICES-1:0]                    slice_valid,
  input  logic [SLICES-1:0][BIN_DATA_BITS-1:0] slice_data,
  input  logic [SLICES-1:0][BIN_TAG_BITS-1:0]  slice_tag,
  input  logic [SLICES-1:0][1:0]               slice_status,
  output logic                                 out_valid,
  output logic [BIN_DATA_BITS-1:0]             out_data,
  output logic [BIN_TAG_BITS-1:0]              out_tag,
  output logic [1:0]                           out_status
);

  localparam int COLUMNS = 4;

  logic                     reset_hold_n;
  logic                     merge_reset_n;

  logic                     merge_a_valid;
  logic [BIN_DATA_BITS-1:0] merge_a_data;
  logic [BIN_TAG_BITS-1:0]  merge_a_tag;
  logic [1:0]               merge_a_status;
  logic                     merge_b_valid;
  logic [BIN_DATA_BITS-1:0] merge_b_data;
  logic [BIN_TAG_BITS-1:0]  merge_b_tag;
  logic [1:0]               merge_b_status;
  logic                     a_valid;
  logic [BIN_DATA_BITS-1:0] a_data;
  logic [BIN_TAG_BITS-1:0]  a_tag;
  logic [1:0]               a_status;
  logic                     b_valid;
  logic [BIN_DATA_BITS-1:0] b_data;
  logic [BIN_TAG_BITS-1:0]  b_tag;
  logic [1:0]               b_status;

  // Merge by OR, since an idle slice drives zeros
  // Columns 0 and 1 join at A, columns 2 and 3 join the A result at B.
  always_comb begin
    merge_a_valid = 1'b0;
    merge_a_data = '0;
    merge_a_tag = '0;
    merge_a_status = '0;
    merge_b_valid = a_valid;
    merge_b_data = a_data;
    merge_b_tag = a_tag;
    merge_b_status = a_status;
    for (int s = 0; s < SLICES; s++) begin
      if ((s % COLUMNS) < COLUMNS / 2) begin
        merge_a_valid = merge_a_valid | slice_valid[s];
        merge_a_data = merge_a_data | slice_data[s];
        merge_a_tag = merge_a_tag | slice_tag[s];
        merge_a_status = merge_a_status | slice_status[s];
      end else begin
        merge_b_valid = merge_b_valid | slice_valid[s];
        merge_b_data = merge_b_data | slice_data[s];
        merge_b_tag = merge_b_tag | slice_tag[s];
        merge_b_status = merge_b_status | slice_status[s];
      end
    end
  end

  // Hold the merge in reset one edge longer
  // Each slice registers its reset once more, so in the first reset edge a slice can still
  // present a bin. Clearing the merge for that edge too drops every bin in flight.
  always_ff @(posedge clk) begin
    reset_hold_n <= rst_n;
  end

  assign merge_reset_n = rst_n && reset_hold_n;

  // Register A out, B out and the output (E3)
  always_ff @(posedge clk) begin
    if (!merge_reset_n) begin
      a_valid <= 1'b0;
      a_data <= '0;
      a_tag <= '0;
      a_status <= '0;
      b_valid <= 1'b0;
      b_data <= '0;
      b_tag <= '0;
      b_status <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_tag <= '0;
      out_status <= '0;
    end else begin
      a_valid <= merge_a_valid;
      a_data <= merge_a_data;
      a_tag <= merge_a_tag;
      a_status <= merge_a_status;
      b_valid <= merge_b_valid;
      b_data <= merge_b_data;
      b_tag <= merge_b_tag;
      b_status <= merge_b_status;
      out_valid <= b_valid;
      out_data <= b_data;
      out_tag <= b_tag;
      out_status <= b_status;
    end
  end

endmodule
