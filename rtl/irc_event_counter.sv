// Wrapping event counter
module irc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  output logic [31:0] count
);

  logic [31:0] incremented;

  // Count, an event in the cycle of a clearing write counts
  // The event only selects the incremented count, because it arrives late from the spine.
  assign incremented = count + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {31'd0, step};
    end else if (step) begin
      count <= incremented;
    end
  end

endmodule
