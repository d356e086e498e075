// Deliberate test fault: an event counter that saturates at 0xFFFFFFFF instead of wrapping
module irc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  output logic [31:0] count
);

  logic [31:0] base;

  assign base = clear ? 32'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + {31'd0, step && base != 32'hFFFFFFFF};
    end
  end

endmodule
