// Intake lane

module intake_lane
  import checker_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic                                   clk_core,
  input  logic                                   core_rst_n,
  input  logic                                   sweep_done,

  input  logic                                   lsu_ld_valid,
  output logic                                   lsu_ld_ready,
  input  logic [ADDR_BITS-1:0]                   lsu_ld_addr,
  input  slot_t                                  lsu_ld_slot,

  input  seq_t                                   retire_ptr,
  input  logic                                   flush_valid_q,
  input  slot_t                                  flush_slot_q,

  output logic                                   accept_valid,
  output slot_t                                  accept_slot,
  output logic [BANKSET_BITS-1:0]                accept_bankset,
  output logic                                   accept_error,
  input  logic                                   intake_keep,
  input  logic                                   intake_drop,

  output logic                                   head_valid,
  output logic                                   head_kill,
  output logic [ADDR_BITS-1:0]                   head_addr,
  output seq_t                                   head_seq,
  input  logic                                   pop,

  output logic [1:0]                             waiting_valid,
  output slot_t [1:0]                            waiting_slot,

  input  logic [SNOOP_CHANNELS-1:0][LINE_BITS-1:0] snoop_line,
  output logic [SNOOP_CHANNELS-1:0]              snoop_match
);

  // Skid buffer
  // The newest element always sits in the new entry, which loads straight
  // from the pins, and moves to the old entry when the next one arrives.
  // The old entry is always empty when the new entry must move, because the
  // lane takes an element only while it holds at most one.
  logic                 ready_q;
  logic                 new_valid_q;
  logic                 new_fresh_q;
  logic                 new_due_q;
  logic [ADDR_BITS-1:0] new_addr_q;
  slot_t                new_slot_q;
  epoch_t               new_epoch_q;
  logic                 new_error_q;
  logic                 old_valid_q;
  logic                 old_due_q;
  logic [ADDR_BITS-1:0] old_addr_q;
  slot_t                old_slot_q;
  epoch_t               old_epoch_q;

  // Kill on flush
  logic new_kill;
  logic old_kill;

  assign new_kill = flush_valid_q & slot_at_or_after(new_slot_q, flush_slot_q, seq_slot(retire_ptr));
  assign old_kill = flush_valid_q & slot_at_or_after(old_slot_q, flush_slot_q, seq_slot(retire_ptr));

  // Offer the oldest element
  // A head that a flush kills still counts as valid, so that the flush
  // compare stays off the crossbar's grant. The crossbar drops its push and
  // replay write instead.
  logic head_is_old;
  logic head_due;

  assign head_is_old = old_valid_q;
  assign head_due = head_is_old ? old_due_q : new_due_q;
  assign head_kill = head_is_old ? old_kill : new_kill;
  assign head_valid = (head_is_old | (new_valid_q & ~new_fresh_q)) & (~head_due | intake_keep);
  assign head_addr = head_is_old ? old_addr_q : new_addr_q;
  assign head_seq = head_is_old ? {old_epoch_q, old_slot_q} : {new_epoch_q, new_slot_q};

  // Decide which elements stay
  logic new_stays;
  logic old_stays;

  assign new_stays = new_valid_q & ~new_kill & ~(new_due_q & ~intake_keep) & ~(pop & ~head_is_old);
  assign old_stays = old_valid_q & ~old_kill & ~(old_due_q & ~intake_keep) & ~pop;

  // Move the new entry on every cycle with room
  // Room equals ready once the sweep has ended. The data flops load on room
  // rather than on ready, so that the ready flop drives little besides its pin.
  logic   room;
  logic   shift;
  logic   old_valid_next;
  logic   new_valid_next;
  epoch_t new_epoch_now;

  assign room = ~(old_valid_q & new_valid_q);
  assign shift = room & new_valid_q;
  assign old_valid_next = shift ? new_stays : old_stays;
  assign new_valid_next = ready_q ? lsu_ld_valid : new_stays;
  assign new_epoch_now = new_fresh_q ? seq_epoch(seq_of_slot(new_slot_q, retire_ptr)) : new_epoch_q;

  // Update state
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      new_valid_q <= 1'b0;
      new_fresh_q <= 1'b0;
      new_due_q <= 1'b0;
      old_valid_q <= 1'b0;
      old_due_q <= 1'b0;
    end else begin
      ready_q <= sweep_done & ~(old_valid_next & new_valid_next);
      new_valid_q <= new_valid_next;
      new_fresh_q <= ready_q & lsu_ld_valid;
      new_due_q <= ~room & new_fresh_q;
      old_valid_q <= old_valid_next;
      old_due_q <= shift ? new_fresh_q : 1'b0;
    end
  end

  // Load the new entry from the pins
  always_ff @(posedge clk_core) begin
    if (room) begin
      new_addr_q <= lsu_ld_addr;
      new_slot_q <= lsu_ld_slot;
      new_error_q <= ~slot_in_range(lsu_ld_slot, WINDOW_DEPTH);
    end
  end

  // Fix the epoch in the cycle after acceptance
  // The slot cannot retire within 8 cycles of its intake, so the retire
  // pointer of this cycle gives the same epoch as that of the accepting edge.
  always_ff @(posedge clk_core) begin
    new_epoch_q <= new_epoch_now;
  end

  // Move the new entry to the old one
  always_ff @(posedge clk_core) begin
    if (shift) begin
      old_addr_q <= new_addr_q;
      old_slot_q <= new_slot_q;
      old_epoch_q <= new_epoch_now;
    end
  end

  // Report the accepted element
  assign lsu_ld_ready = ready_q;
  assign accept_valid = new_fresh_q;
  assign accept_slot = new_slot_q;
  assign accept_bankset = new_addr_q[LINE_OFFSET+BANKSET_BITS-1:LINE_OFFSET];
  assign accept_error = new_error_q;

  // List elements whose replay address is not written
  assign waiting_valid = {new_valid_q, old_valid_q};
  assign waiting_slot = {new_slot_q, old_slot_q};

  // Compare buffered lines with each snoop in its compare cycle
  always_comb begin
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      snoop_match[channel] = (old_valid_q & (old_addr_q[ADDR_BITS-1:LINE_OFFSET] == snoop_line[channel]))
                           | (new_valid_q & (new_addr_q[ADDR_BITS-1:LINE_OFFSET] == snoop_line[channel]));
    end
  end

  // Check the window's verdict
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!(intake_keep && intake_drop));
      assert (!(head_due && (head_is_old || new_valid_q)) || intake_keep || intake_drop);
      assert (!pop || head_valid);
    end
  end

endmodule
