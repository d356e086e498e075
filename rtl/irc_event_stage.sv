// Event register on the spine
module irc_event_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] in_event,
  output logic [1:0] out_event
);

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_event <= '0;
    end else begin
      out_event <= in_event;
    end
  end

endmodule
