// Floor memory model
module fakeram7_256x32 (
  output reg  [31:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0]  mem [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx)) begin
      // Lose the contents on an unknown enable, write or address
      rd_out <= {32{1'bx}};
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= {32{1'bx}};
      end
    end else if (ce_in && we_in) begin
      // Write and keep the read data
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
