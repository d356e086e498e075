// Fixed-delay bin queue
module irc_delay_queue #(
  parameter int DEPTH = 6,
  parameter int DELAY = 120
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [19:0]  in_tag,
  input  logic         in_candidate,
  input  logic         mark_valid,
  input  logic         mark_started,
  input  logic         mark_flagged,
  input  logic         mark_erase,
  output logic         head_due,
  output logic [127:0] head_data,
  output logic [19:0]  head_tag,
  output logic         head_started,
  output logic         head_flagged,
  output logic         head_erase
);

  localparam int TIME_BITS = $clog2(DELAY + 1);

  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0]     candidate_select;
  logic [DEPTH-1:0]     occupied;
  logic [DEPTH-1:0]     due;
  logic [DEPTH-1:0]     pop;
  logic [TIME_BITS-1:0] now;
  logic [127:0]         entry_data [DEPTH];
  logic [19:0]          entry_tag [DEPTH];
  logic [DEPTH-1:0]     entry_started;
  logic [DEPTH-1:0]     entry_flagged;
  logic [DEPTH-1:0]     entry_erase;

  // Store each bin with its exit time
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [127:0]         data;
    logic [19:0]          tag;
    logic [TIME_BITS-1:0] exit_time;

    irc_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && write_select[entry]),
      .rst       (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      tag <= in_tag;
      exit_time <= now + TIME_BITS'(DELAY);
    end

    assign entry_data[entry] = data;
    assign entry_tag[entry] = tag;
    assign due[entry] = occupied[entry] && exit_time == now;
  end

  // Mark the last candidate with its decision
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!rst_n || (in_valid && write_select[entry])) begin
        entry_started[entry] <= 1'b0;
        entry_flagged[entry] <= 1'b0;
        entry_erase[entry] <= 1'b0;
      end else if (mark_valid && candidate_select[entry]) begin
        entry_started[entry] <= mark_started;
        entry_flagged[entry] <= mark_flagged;
        entry_erase[entry] <= mark_erase;
      end
    end
  end

  // Present the head in its exit cycle
  assign pop = read_select & due;
  assign head_due = |pop;

  always_comb begin
    head_data = '0;
    head_tag = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_select[entry]) begin
        head_data = head_data | entry_data[entry];
        head_tag = head_tag | entry_tag[entry];
      end
    end
  end

  assign head_started = |(read_select & entry_started);
  assign head_flagged = |(read_select & entry_flagged);
  assign head_erase = |(read_select & entry_erase);

  // Rotate the pointers and count the time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      candidate_select <= DEPTH'(1);
      occupied <= '0;
      now <= '0;
    end else begin
      now <= now + 1'b1;
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (in_valid && in_candidate) begin
        candidate_select <= write_select;
      end
      if (head_due) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupied <= (occupied & ~pop) | (in_valid ? write_select : '0);
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // Gate-level runs start from an arbitrary state, which the checks must not judge.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the depth that the dealing guarantees
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && in_valid) begin
      assert (!(|(write_select & occupied & ~pop)))
        else $error("bin queue overflow");
    end
  end

  // Check that the time counter restarts at zero
  // Exit times are relative to the counter, so an offset left by a reset delays no bin.
  logic was_reset;

  always_ff @(posedge clk) begin
    was_reset <= !rst_n;
    if (checks_armed && rst_n && was_reset) begin
      assert (now == '0)
        else $error("bin queue time %0d in the first cycle after reset", now);
    end
  end
`endif

endmodule
