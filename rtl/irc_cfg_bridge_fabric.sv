// Configuration handshake, fabric side
module irc_cfg_bridge_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pending,
  input  logic        issued,
  input  logic [9:0]  pending_address,
  input  logic        pending_write,
  input  logic        pending_error,
  input  logic [31:0] write_data,
  output logic        start,
  output logic        reject,
  output logic        done,
  output logic        abort,
  output logic        busy,
  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic        ready,
  output logic        ready_seen
);

  localparam int GUARD_CYCLES = 16;

  typedef enum logic [1:0] {
    GUARD,
    SETTLE,
    IDLE
  } phase_t;

  phase_t phase;
  logic [3:0] guard_count;
  logic acknowledge_seen;
  logic offer;

  // Synchronize the core side levels
  irc_sync2 #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  irc_sync2 #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(clk),
    .d(ready),
    .q(ready_seen)
  );

  // Serve the recorded access, silent during reset
  assign offer = rst_n && (phase == IDLE) && pending && !issued;
  assign reject = offer && (pending_error || !ready_seen);
  assign start = offer && !pending_error && ready_seen;
  assign done = rst_n && request && acknowledge_seen;
  assign abort = rst_n && request && !acknowledge_seen && !ready_seen;
  assign busy = request;

  // Sequence the request
  // After reset the request stays low for the guard, longer than any round trip, so that an
  // acknowledge to a request cut short by the reset is seen and then awaited low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= GUARD;
      guard_count <= '0;
      request <= 1'b0;
    end else begin
      case (phase)
        GUARD: begin
          guard_count <= guard_count + 1'b1;
          if (guard_count == 4'(GUARD_CYCLES - 1)) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (!request && !acknowledge_seen) begin
            phase <= IDLE;
          end
        end
        default: begin
          if (start) begin
            phase <= SETTLE;
          end
        end
      endcase
      if (start) begin
        request <= 1'b1;
      end else if (done || abort) begin
        request <= 1'b0;
      end
    end
  end

  // Hold the access for the core side
  always_ff @(posedge clk) begin
    if (start) begin
      held_address <= pending_address;
      held_write <= pending_write;
      held_data <= write_data;
    end
  end

endmodule
