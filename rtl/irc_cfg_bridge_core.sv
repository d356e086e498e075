// Configuration handshake, core side
module irc_cfg_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic [31:0] held_data,
  input  logic        access_done,
  output logic        acknowledge,
  output logic        ready,
  output logic        command_valid,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_data
);

  localparam int READY_DELAY = 16;

  logic request_seen;
  logic armed;
  logic busy;
  logic accept;
  logic [4:0] ready_count;

  // Synchronize the request
  irc_sync2 #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // Arm on a low request, so that a request left high across a reset is never served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // Raise ready after the reset delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else if (ready_count != 5'(READY_DELAY)) begin
      ready_count <= ready_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (ready_count == 5'(READY_DELAY));
    end
  end

  // Take a new request
  assign accept = armed && ready && request_seen && !acknowledge && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      busy <= accept || (busy && !access_done);
      command_valid <= accept;
    end
  end

  // Capture the held access, stable while the request is high
  always_ff @(posedge clk) begin
    if (accept) begin
      command_write <= held_write;
      command_address <= held_address;
      command_data <= held_data;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
