// Floor memory wrapper
module irc_sram_256x32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [31:0]  write_data_q;

  // Register every macro input at its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
