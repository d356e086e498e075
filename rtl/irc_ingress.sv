// Ingress sequencer
module irc_ingress
  import irc_pkg::*;
  import irc_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bin_valid,
  input  logic [BIN_DATA_BITS-1:0]      bin_data,
  input  logic [BIN_TAG_BITS-1:0]       bin_tag,
  input  logic [WINDOWS-1:0]            window_enable,
  input  logic [WINDOWS-1:0][3:0]       window_carrier,
  input  logic [WINDOWS-1:0][10:0]      window_first,
  input  logic [WINDOWS-1:0][11:0]      window_last,
  input  logic                          clear_valid,
  input  logic                          clear_all,
  input  logic [5:0]                    clear_window,
  output logic [SLICES-1:0]             deal_valid,
  output logic                          deal_candidate,
  output logic [SLOT_BITS-1:0]          deal_slot,
  output logic [BIN_DATA_BITS-1:0]      deal_data,
  output logic [BIN_TAG_BITS-1:0]       deal_tag,
  output logic                          deal_clear_valid,
  output logic                          deal_clear_all,
  output logic [5:0]                    deal_clear_window,
  output logic                          event_overrun,
  output logic                          event_order,
  output logic                          event_redirect,
  output logic                          event_candidate
);

  localparam int BIN_SPACING = 4;
  localparam int LEVELS = $clog2(WINDOWS);
  localparam int NODES = 2 * WINDOWS - 1;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam logic [2:0] QUEUE_FULL = 3'(QUEUE_DEPTH);
  localparam logic [4:0] SPACING_START = 5'(CANDIDATE_SPACING - 1);

  logic                       input_valid;
  logic [BIN_DATA_BITS-1:0]   input_data;
  logic [BIN_TAG_BITS-1:0]    input_tag;
  logic [1:0]                 holdoff;
  logic                       accept;

  logic [3:0]                 carrier;
  logic [10:0]                bin;
  logic [WINDOWS-1:0]         hit;
  logic [WINDOWS-1:0][1:0]    quarter;
  logic [NODES-1:0]           node_hit;
  logic [NODES-1:0][7:0]      node_slot;

  logic                       match_valid;
  logic                       match_candidate;
  logic [SLOT_BITS-1:0]       match_slot;
  logic [BIN_DATA_BITS-1:0]   match_data;
  logic [BIN_TAG_BITS-1:0]    match_tag;
  logic                       match_clear_valid;
  logic                       match_clear_all;
  logic [5:0]                 match_clear_window;

  logic [SLICE_BITS-1:0]      target;
  logic [SLICE_BITS-1:0]      spare;
  logic [SLICE_BITS-1:0]      destination;
  logic [SLICES-1:0]          full;
  logic [SLICES-1:0]          spaced;
  logic                       redirect;
  logic                       keep_candidate;
  logic [SLICES-1:0]          arrive;
  logic [SLICES-1:0]          depart;
  logic [SLICES-1:0][2:0]     queue_count;
  logic [SLICES-1:0][4:0]     spacing_count;
  logic [SLICE_LATENCY-1:0]   flight_valid;
  logic [SLICE_LATENCY-1:0][SLICE_BITS-1:0] flight_slice;

  // Register the input (T0)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= bin_data;
    input_tag <= bin_tag;
  end

  // Drop a bin closer than four cycles to the last accepted one
  assign accept = input_valid && (holdoff == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (accept) begin
      holdoff <= 2'(BIN_SPACING - 1);
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // Compare with every window
  // The table holds the last bin of each window, so both bounds are plain comparisons and
  // only the two offset bits that form the slot need a subtraction (bits 4:3 of bin - first).
  assign carrier = input_tag[19:16];
  assign bin = input_tag[15:5];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      quarter[w] = bin[4:3] - window_first[w][4:3] - {1'b0, bin[2:0] < window_first[w][2:0]};
      hit[w] = window_enable[w]
            && (carrier == window_carrier[w])
            && (bin >= window_first[w])
            && ({1'b0, bin} <= window_last[w]);
    end
  end

  // Pick the lowest matching window in a binary tree
  // Node n has children 2n+1 and 2n+2, and window w is leaf WINDOWS-1+w. Taking the right
  // child at depth d sets bit 5-d of the window index, which is slot bit 7-d.
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      node_hit[WINDOWS - 1 + w] = hit[w];
      node_slot[WINDOWS - 1 + w] = {6'd0, quarter[w]};
    end
    for (int depth = LEVELS - 1; depth >= 0; depth--) begin
      for (int j = 0; j < (1 << depth); j++) begin
        int node;
        node = (1 << depth) - 1 + j;
        node_hit[node] = node_hit[2 * node + 1] || node_hit[2 * node + 2];
        node_slot[node] = node_hit[2 * node + 1] ? node_slot[2 * node + 1]
                        : (node_slot[2 * node + 2] | (8'd1 << (7 - depth)));
      end
    end
  end

  // Register the match (T1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_candidate <= 1'b0;
      match_clear_valid <= 1'b0;
      match_clear_all <= 1'b0;
      match_clear_window <= '0;
      event_overrun <= 1'b0;
    end else begin
      match_valid <= accept;
      match_candidate <= accept && node_hit[0];
      match_clear_valid <= clear_valid;
      match_clear_all <= clear_all;
      match_clear_window <= clear_window;
      event_overrun <= input_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    match_slot <= node_slot[0];
    match_data <= input_data;
    match_tag <= input_tag;
  end

  // Check the target slice
  assign target = match_tag[5 +: SLICE_BITS];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      full[s] = (queue_count[s] == QUEUE_FULL);
      spaced[s] = (spacing_count[s] == 5'd0);
    end
  end

  // Find the lowest slice with room
  always_comb begin
    spare = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (!full[s]) begin
        spare = SLICE_BITS'(s);
      end
    end
  end

  // Deal to the target, or redirect when its queue is full
  assign redirect = full[target];
  assign destination = redirect ? spare : target;
  assign keep_candidate = match_candidate && !redirect && spaced[target];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      arrive[s] = match_valid && (destination == SLICE_BITS'(s));
      depart[s] = flight_valid[SLICE_LATENCY - 1] && (flight_slice[SLICE_LATENCY - 1] == SLICE_BITS'(s));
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

  // Check that some queue has room, as eight queues of six exceed the bins in flight
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && match_valid && redirect) begin
      assert (!(&full))
        else $error("every slice queue full");
    end
  end
`endif

  // Register the deal (T2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid <= '0;
      deal_candidate <= 1'b0;
      deal_clear_valid <= 1'b0;
      deal_clear_all <= 1'b0;
      deal_clear_window <= '0;
      event_order <= 1'b0;
      event_redirect <= 1'b0;
      event_candidate <= 1'b0;
    end else begin
      deal_valid <= arrive;
      deal_candidate <= keep_candidate;
      deal_clear_valid <= match_clear_valid;
      deal_clear_all <= match_clear_all;
      deal_clear_window <= match_clear_window;
      event_order <= match_candidate && !redirect && !spaced[target];
      event_redirect <= match_valid && redirect;
      event_candidate <= keep_candidate;
    end
  end

  always_ff @(posedge clk) begin
    deal_slot <= match_slot;
    deal_data <= match_data;
    deal_tag <= match_tag;
  end

  // Time each bin in its slice queue
  // A bin dealt at T2 edge c counts against its slice for the decisions at edges c+1 to
  // c+SLICE_LATENCY. The next bin to take its entry then reaches the slice input register
  // at least one edge after this bin's output register capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[SLICE_LATENCY - 2:0], match_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_slice <= {flight_slice[SLICE_LATENCY - 2:0], destination};
  end

  // Count bins in flight and cycles since the last candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      spacing_count <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        queue_count[s] <= queue_count[s] + {2'd0, arrive[s]} - {2'd0, depart[s]};
        if (keep_candidate && arrive[s]) begin
          spacing_count[s] <= SPACING_START;
        end else if (!spaced[s]) begin
          spacing_count[s] <= spacing_count[s] - 5'd1;
        end
      end
    end
  end

endmodule
