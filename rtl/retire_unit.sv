// Retire unit

module retire_unit
  import checker_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        rob_retire_valid,
  input  logic [2:0]  rob_retire_count,
  input  logic        rob_flush_valid,
  input  logic [7:0]  rob_flush_slot,

  output logic [23:0] retire_ptr,
  output logic [23:0] retire_ptr_next,
  output logic        retire_valid_q,
  output logic [2:0]  retire_count_q,
  output logic        flush_valid_q,
  output logic [7:0]  flush_slot_q,

  // Decoded ranges for the window
  output logic [WINDOW_DEPTH-1:0] pointer_above,
  output logic [WINDOW_DEPTH-1:0] flush_mask,

  output logic [2:0]  event_retire,
  output logic        event_flush
);

  slot_t pointer_slot;
  epoch_t pointer_epoch;

  // Sample the ROB pins
  // Retire and flush are held off while the core is in reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      retire_valid_q <= 1'b0;
      flush_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= rob_retire_valid;
      flush_valid_q <= rob_flush_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    retire_count_q <= rob_retire_count;
    flush_slot_q <= rob_flush_slot;
  end

  // Advance the retire pointer
  slot_t pointer_next;
  epoch_t epoch_next;
  logic [SLOT_BITS:0] slot_sum;
  logic wraps;

  assign slot_sum = {1'b0, pointer_slot} + {6'b0, retire_count_q};
  assign wraps = slot_sum >= 9'(WINDOW_DEPTH);

  always_comb begin
    pointer_next = pointer_slot;
    epoch_next = pointer_epoch;
    if (retire_valid_q) begin
      if (wraps) begin
        pointer_next = slot_t'(slot_sum - 9'(WINDOW_DEPTH));
        epoch_next = pointer_epoch + 1'b1;
      end else begin
        pointer_next = slot_sum[SLOT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pointer_slot <= '0;
      pointer_epoch <= '0;
    end else begin
      pointer_slot <= pointer_next;
      pointer_epoch <= epoch_next;
    end
  end

  assign retire_ptr = {pointer_epoch, pointer_slot};

  // Offer the next cycle's pointer to the filter banks
  assign retire_ptr_next = {epoch_next, pointer_next};

  // Keep a copy of the slot one cycle ahead
  // This copy takes the retire straight from the pins, so it always holds
  // the slot that the retire pointer takes at the next edge, and the flush
  // range below starts from flops and the flush pins alone.
  slot_t ahead_slot;
  slot_t ahead_slot_next;
  logic [SLOT_BITS:0] ahead_sum;

  assign ahead_sum = {1'b0, ahead_slot} + {6'b0, rob_retire_count};

  always_comb begin
    ahead_slot_next = ahead_slot;
    if (rob_retire_valid) begin
      if (ahead_sum >= 9'(WINDOW_DEPTH)) begin
        ahead_slot_next = slot_t'(ahead_sum - 9'(WINDOW_DEPTH));
      end else begin
        ahead_slot_next = ahead_sum[SLOT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ahead_slot <= '0;
    end else begin
      ahead_slot <= ahead_slot_next;
    end
  end

  // Decode the ranges one cycle ahead
  // Each entry of the window reads its own bit of these registers, so the
  // pointer and the flush slot never fan out to every entry. The ranges are
  // formed here from the slot of the next cycle and the ROB pins, and are
  // registered together with the fields that they stand for.
  logic [MAX_DEPTH-1:0] above_next;
  logic [MAX_DEPTH-1:0] flush_next;

  // Tables of the next pointer for the flush range
  // The flush pins arrive late, so the test whether the flush slot is at or
  // after the next pointer looks the pin's two digits up in these tables
  // instead of running a comparator, and only the last gate of each bit
  // waits for it.
  logic [15:0] high_above;
  logic [15:0] high_equal;
  logic [15:0] low_at_or_above;
  logic flush_wraps;
  logic [MAX_DEPTH-1:0] flush_from;

  always_comb begin
    for (int digit = 0; digit < 16; digit++) begin
      high_above[digit] = 4'(digit) > ahead_slot[7:4];
      high_equal[digit] = 4'(digit) == ahead_slot[7:4];
      low_at_or_above[digit] = 4'(digit) >= ahead_slot[3:0];
    end
  end

  always_comb begin
    above_next = slot_thermometer(ahead_slot);
    flush_wraps = high_above[rob_flush_slot[7:4]] | (high_equal[rob_flush_slot[7:4]] & low_at_or_above[rob_flush_slot[3:0]]);
    flush_from = slot_thermometer(rob_flush_slot);
    for (int index = 0; index < MAX_DEPTH; index++) begin
      flush_next[index] = rob_flush_valid & ((flush_from[index] & ~above_next[index]) | (flush_wraps & (flush_from[index] == above_next[index])));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pointer_above <= '1;
      flush_mask <= '0;
    end else begin
      pointer_above <= above_next[WINDOW_DEPTH-1:0];
      flush_mask <= flush_next[WINDOW_DEPTH-1:0];
    end
  end

  // Events
  assign event_retire = retire_valid_q ? retire_count_q : 3'd0;
  assign event_flush = flush_valid_q;

endmodule
