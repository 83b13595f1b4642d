// Intake crossbar

module intake_crossbar
  import checker_pkg::*;
(
  input  logic                                      clk_core,
  input  logic                                      core_rst_n,
  input  seq_t                                      retire_ptr_next,

  input  logic [LANES-1:0]                          lane_head_valid,
  input  logic [LANES-1:0]                          lane_head_kill,
  input  logic [LANES-1:0][ADDR_BITS-1:0]           lane_head_addr,
  input  seq_t [LANES-1:0]                          lane_head_seq,
  output logic [LANES-1:0]                          lane_pop,

  input  logic [BANKS-1:0]                          bank_room,
  output logic [BANKS-1:0]                          bank_push,
  output logic [BANKS-1:0][LINE_BITS-3:0]           bank_push_line,
  output seq_t [BANKS-1:0]                          bank_push_seq,

  output logic [BANKS-1:0]                          replay_write,
  output logic [BANKS-1:0][REPLAY_WORD_BITS-1:0]    replay_write_word,
  output logic [BANKS-1:0][ADDR_BITS-1:0]           replay_write_addr,

  input  logic                                      parity_inject,
  input  logic [BANKS-1:0]                          bank_inject_request,
  output logic [BANKS-1:0]                          bank_inject_enable,
  output logic                                      parity_inject_done,

  input  logic [LANES-1:0]                          accept_valid,
  input  logic [BANKS-1:0]                          bank_sweep_done,
  input  logic [BANKS-1:0]                          bank_error_parity,
  input  logic [BANKS-1:0]                          alloc_done,
  input  logic [BANKS-1:0]                          alloc_keep,
  input  logic [BANKS-1:0]                          alloc_tracked,
  input  logic [BANKS-1:0]                          alloc_full_squash,
  output logic                                      sweep_done,
  output logic                                      error_parity,
  output logic [2:0]                                event_intake,
  output logic [2:0]                                event_full_set,
  output logic [2:0]                                event_untracked
);

  // Route each head by line bits [1:0] and slot bits [1:0]
  logic [LANES-1:0][1:0] filter_bank;
  logic [LANES-1:0][1:0] replay_bank;
  logic [LANES-1:0]      request;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ADDR_BITS-1:0] head_addr;
      seq_t head_seq;
      head_addr = lane_head_addr[lane];
      head_seq = lane_head_seq[lane];
      filter_bank[lane] = head_addr[LINE_OFFSET+1:LINE_OFFSET];
      replay_bank[lane] = head_seq[1:0];
      request[lane] = lane_head_valid[lane] & bank_room[filter_bank[lane]];
    end
  end

  // Grant lanes in turn from the priority pointer
  // A lane waits when a lane ahead of it in this cycle's order requests the
  // same filter bank or the same replay bank, whether or not that lane is
  // granted. Order and conflicts come from flops, so the grant is two gates
  // behind the late head valid from the window's verdict.
  logic [1:0]                  priority_q;
  logic [LANES-1:0] blocks [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        logic [1:0] lane_rank;
        logic [1:0] other_rank;
        lane_rank = 2'(lane) - priority_q;
        other_rank = 2'(other) - priority_q;
        blocks[lane][other] = (other_rank < lane_rank)
                            & ((filter_bank[other] == filter_bank[lane]) | (replay_bank[other] == replay_bank[lane]));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pop[lane] = request[lane] & ~(|(blocks[lane] & request));
    end
  end

  // Keep the first lane first until it has moved
  // The pointer passes a lane only once it has no element or has been
  // granted, so a lane that waits for bank room is never starved.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      priority_q <= 2'd0;
    end else if (!lane_head_valid[priority_q] || lane_pop[priority_q]) begin
      priority_q <= priority_q + 2'd1;
    end
  end

  // Keep a copy of the retire pointer beside the lanes
  // The copy loads the retire unit's next pointer at every edge, so it equals
  // the shared pointer once a reset has lasted two edges. It is left without a
  // reset so that synthesis cannot merge it into the shared flops. Their wide
  // fanout already makes the lanes' flush kill the latest input of the replay
  // write enable, and the compare below must not come later still.
  slot_t  pointer_slot_q;
  epoch_t pointer_epoch_q;
  epoch_t pointer_epoch_after_q;

  always_ff @(posedge clk_core) begin
    pointer_slot_q <= seq_slot(retire_ptr_next);
    pointer_epoch_q <= seq_epoch(retire_ptr_next);
    pointer_epoch_after_q <= seq_epoch(retire_ptr_next) + 1'b1;
  end

  // Check that each head's slot is live
  // A head can wait in its lane past the retire of its slot, and the slot's
  // next element may have written the replay word by then. Such a head writes
  // no replay word. It still goes to its filter bank, and the window drops
  // the result.
  logic [LANES-1:0] head_live;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_t  head_slot;
      epoch_t head_epoch;
      logic   head_upper;
      head_slot = seq_slot(lane_head_seq[lane]);
      head_epoch = seq_epoch(lane_head_seq[lane]);
      head_upper = head_slot >= pointer_slot_q;
      head_live[lane] = (head_upper & (head_epoch == pointer_epoch_q)) | (~head_upper & (head_epoch == pointer_epoch_after_q));
    end
  end

  // Steer granted lanes to the bank queues and replay banks
  // A lane killed by a flush in this cycle may still be granted, and then
  // neither pushes nor writes.
  always_comb begin
    bank_push = '0;
    bank_push_line = '0;
    bank_push_seq = '0;
    replay_write = '0;
    replay_write_word = '0;
    replay_write_addr = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [ADDR_BITS-1:0] head_addr;
        seq_t head_seq;
        head_addr = lane_head_addr[lane];
        head_seq = lane_head_seq[lane];
        if (lane_pop[lane] && filter_bank[lane] == 2'(bank)) begin
          bank_push[bank] = bank_push[bank] | ~lane_head_kill[lane];
          bank_push_line[bank] = bank_push_line[bank] | head_addr[ADDR_BITS-1:LINE_OFFSET+2];
          bank_push_seq[bank] = bank_push_seq[bank] | head_seq;
        end
        if (lane_pop[lane] && replay_bank[lane] == 2'(bank)) begin
          replay_write[bank] = replay_write[bank] | (~lane_head_kill[lane] & head_live[lane]);
          replay_write_word[bank] = replay_write_word[bank] | head_seq[SLOT_BITS-1:2];
          replay_write_addr[bank] = replay_write_addr[bank] | head_addr;
        end
      end
    end
  end

  // Give the parity inject to one allocation
  // The lowest bank with an allocation in its compare cycle takes it. The
  // done pulse blocks every bank for one more cycle, until the register
  // file has cleared the request.
  logic inject_done_q;

  always_comb begin
    logic taken;
    taken = inject_done_q | ~parity_inject;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_inject_enable[bank] = bank_inject_request[bank] & ~taken;
      taken = taken | bank_inject_request[bank];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      inject_done_q <= 1'b0;
    end else begin
      inject_done_q <= |bank_inject_enable;
    end
  end

  assign parity_inject_done = inject_done_q;

  // Combine the banks' status
  assign sweep_done = &bank_sweep_done;
  assign error_parity = |bank_error_parity;

  // Count events
  // An allocation result counts only when the window keeps it.
  always_comb begin
    event_intake = '0;
    event_full_set = '0;
    event_untracked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      event_intake = event_intake + 3'(accept_valid[lane]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      event_full_set = event_full_set + 3'(alloc_full_squash[bank]);
      event_untracked = event_untracked + 3'(alloc_done[bank] && alloc_keep[bank] && !alloc_tracked[bank] && !alloc_full_squash[bank]);
    end
  end

  // Check the routing
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      assert ((bank_push & ~bank_room) == '0);
      assert ((lane_pop & ~lane_head_valid) == '0);
    end
  end

endmodule
