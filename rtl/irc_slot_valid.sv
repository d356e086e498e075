// Slot valid bits
module irc_slot_valid
  import irc_slice_pkg::SLOTS;
  import irc_slice_pkg::SLOT_BITS;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear_valid,
  input  logic                 clear_all,
  input  logic [5:0]           clear_window,
  input  logic                 read_enable,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic                 set_enable,
  output logic                 slot_valid
);

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] cleared;
  logic             cleared_since_read;

  // Decode the clear of this cycle
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      cleared[slot] = clear_valid && (clear_all || clear_window == 6'(slot >> 2));
    end
  end

  // Clear and set the bits
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n || cleared[slot]) begin
        valid[slot] <= 1'b0;
      end else if (set_enable && !cleared_since_read && write_slot == SLOT_BITS'(slot)) begin
        valid[slot] <= 1'b1;
      end
    end
  end

  // Read the bit behind the clear of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (read_enable) begin
      slot_valid <= valid[read_slot] && !cleared[read_slot];
    end
  end

  // Track clears between read and write back
  always_ff @(posedge clk) begin
    if (!rst_n || read_enable) begin
      cleared_since_read <= 1'b0;
    end else if (cleared[write_slot]) begin
      cleared_since_read <= 1'b1;
    end
  end

endmodule
