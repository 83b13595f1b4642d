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
  output logic        retire_valid_q,
  output logic [2:0]  retire_count_q,
  output logic        flush_valid_q,
  output logic [7:0]  flush_slot_q,

  output logic [2:0]  event_retire,
  output logic        event_flush
);

  slot_t pointer_slot;
  epoch_t pointer_epoch;
  logic [SLOT_BITS:0] slot_sum;
  logic wraps;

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
  assign slot_sum = {1'b0, pointer_slot} + {6'b0, retire_count_q};
  assign wraps = slot_sum >= 9'(WINDOW_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pointer_slot <= '0;
      pointer_epoch <= '0;
    end else if (retire_valid_q) begin
      if (wraps) begin
        pointer_slot <= slot_t'(slot_sum - 9'(WINDOW_DEPTH));
        pointer_epoch <= pointer_epoch + 1'b1;
      end else begin
        pointer_slot <= slot_sum[SLOT_BITS-1:0];
      end
    end
  end

  assign retire_ptr = {pointer_epoch, pointer_slot};

  // Events
  assign event_retire = retire_valid_q ? retire_count_q : 3'd0;
  assign event_flush = flush_valid_q;

endmodule
