// Snoop filter bank

module filter_bank
  import checker_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,

  input  seq_t                                       retire_ptr,
  input  seq_t                                       retire_ptr_next,
  input  logic                                       flush_valid_q,
  input  slot_t                                      flush_slot_q,
  input  logic                                       rob_flush_valid,
  input  slot_t                                      rob_flush_slot,
  input  slot_t                                      oldest_unperformed,
  input  logic                                       all_performed,

  output logic                                       queue_room,
  input  logic                                       push,
  input  logic [LINE_BITS-3:0]                       push_line,
  input  seq_t                                       push_seq,

  input  logic [SNOOP_CHANNELS-1:0]                  snoop_request,
  input  logic [SNOOP_CHANNELS-1:0][LINE_BITS-3:0]   snoop_line,
  output logic [SNOOP_CHANNELS-1:0]                  snoop_grant,
  output logic [WAYS-1:0]                            snoop_ways,
  output logic                                       snoop_pending,

  output logic                                       alloc_done,
  output logic                                       alloc_keep,
  output seq_t                                       alloc_seq,
  output logic                                       alloc_tracked,
  output logic [1:0]                                 alloc_way,
  output logic                                       alloc_full_squash,
  output logic                                       error_parity,

  output logic                                       inject_request,
  input  logic                                       inject_enable,
  output logic                                       sweep_done,
  output logic                                       alloc_starved
);

  // Line fields below the bank bits
  localparam int SET_BITS = 6;

  slot_t  retire_slot;
  epoch_t retire_epoch;
  epoch_t retire_epoch_next;

  assign retire_slot = seq_slot(retire_ptr);
  assign retire_epoch = seq_epoch(retire_ptr);
  assign retire_epoch_next = retire_epoch + 1'b1;

  // Clear sweep
  logic                sweeping_q;
  logic [SET_BITS-1:0] sweep_row_q;
  logic                sweep_done_q;

  // Raise sweep_done in the cycle that writes the last row, so that the
  // ready outputs, registered from it, rise at the edge that ends the sweep.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sweeping_q <= 1'b1;
      sweep_row_q <= '0;
      sweep_done_q <= 1'b0;
    end else if (sweeping_q) begin
      sweep_row_q <= sweep_row_q + 1'b1;
      if (sweep_row_q == SET_BITS'(SETS - 2)) begin
        sweep_done_q <= 1'b1;
      end
      if (sweep_row_q == SET_BITS'(SETS - 1)) begin
        sweeping_q <= 1'b0;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // Queue of two elements, oldest in the head entry
  logic                 head_valid_q;
  logic [LINE_BITS-3:0] head_line_q;
  seq_t                 head_seq_q;
  logic                 tail_valid_q;
  logic [LINE_BITS-3:0] tail_line_q;
  seq_t                 tail_seq_q;

  assign queue_room = ~(head_valid_q & tail_valid_q);

  // Kill queued elements on a flush
  logic head_kill;
  logic tail_kill;

  assign head_kill = flush_valid_q & slot_at_or_after(seq_slot(head_seq_q), flush_slot_q, retire_slot);
  assign tail_kill = flush_valid_q & slot_at_or_after(seq_slot(tail_seq_q), flush_slot_q, retire_slot);

  // Schedule one access
  // The write of an allocation in its compare cycle cannot move, snoops go
  // next with L2 ahead of L1, and a new allocation reads only when no snoop
  // wants the bank.
  logic                 stage_alloc_q;
  logic [LINE_BITS-3:0] stage_line_q;
  logic                 bank_write;
  logic                 snoop_read;
  logic                 alloc_read;
  logic                 access;
  logic [SET_BITS-1:0]  row;

  assign bank_write = sweeping_q | stage_alloc_q;
  assign snoop_grant[0] = snoop_request[0] & ~bank_write;
  assign snoop_grant[1] = snoop_request[1] & ~snoop_request[0] & ~bank_write;
  assign snoop_read = |snoop_grant;
  assign alloc_read = head_valid_q & ~(|snoop_request) & ~bank_write;
  assign access = bank_write | snoop_read | alloc_read;

  always_comb begin
    if (sweeping_q) begin
      row = sweep_row_q;
    end else if (stage_alloc_q) begin
      row = stage_line_q[SET_BITS-1:0];
    end else if (snoop_request[0]) begin
      row = snoop_line[0][SET_BITS-1:0];
    end else if (snoop_request[1]) begin
      row = snoop_line[1][SET_BITS-1:0];
    end else begin
      row = head_line_q[SET_BITS-1:0];
    end
  end

  // Move the queue
  logic head_stays;
  logic tail_stays;

  assign head_stays = head_valid_q & ~head_kill & ~alloc_read;

  // Count the cycles that the queue head waits
  // After four, the snoop port holds both snoop ready outputs low until the
  // head reads its row, so that snoops to this bank cannot starve intake.
  logic [2:0] head_wait_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      head_wait_q <= '0;
    end else if (~head_stays) begin
      head_wait_q <= '0;
    end else if (head_wait_q != 3'd4) begin
      head_wait_q <= head_wait_q + 1'b1;
    end
  end

  assign alloc_starved = (head_wait_q == 3'd4);
  assign tail_stays = tail_valid_q & ~tail_kill;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_stays | tail_stays | push;
      tail_valid_q <= (head_stays & tail_stays) | ((head_stays | tail_stays) & push);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!head_stays) begin
      if (tail_stays) begin
        head_line_q <= tail_line_q;
        head_seq_q <= tail_seq_q;
      end else begin
        head_line_q <= push_line;
        head_seq_q <= push_seq;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_stays ^ tail_stays) begin
      tail_line_q <= push_line;
      tail_seq_q <= push_seq;
    end
  end

  // Load the compare stage with the element or the snoop
  // The new way's parity is computed here from the element alone, so the
  // compare cycle only inverts it for a parity inject.
  logic stage_snoop_q;
  seq_t stage_seq_q;
  logic stage_parity_q;
  logic stage_killed_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stage_alloc_q <= 1'b0;
      stage_snoop_q <= 1'b0;
    end else begin
      stage_alloc_q <= alloc_read;
      stage_snoop_q <= snoop_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snoop_read) begin
      stage_line_q <= snoop_request[0] ? snoop_line[0] : snoop_line[1];
    end else if (alloc_read) begin
      stage_line_q <= head_line_q;
      stage_seq_q <= head_seq_q;
      stage_parity_q <= ^{head_line_q[LINE_BITS-3:SET_BITS], 1'b1, head_seq_q};
      stage_killed_q <= head_kill;
    end
  end

  // Macro
  logic [ROW_BITS-1:0] read_data;
  logic [ROW_BITS-1:0] write_data;

  filter_sram u_filter_sram (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .access     (access),
    .write      (bank_write),
    .row        (row),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Element terms for the compare cycle
  // These depend on flops alone and settle while the macro reads. A flush
  // in the compare cycle only suppresses the result: the row is written as
  // if the element lived, because the flush compare is as deep as the read
  // path and would otherwise set the depth of the row logic.
  logic [TAG_BITS-1:0] stage_tag;
  slot_t               stage_slot;
  logic                stage_kill;
  logic                active;
  logic                finished;
  logic                element_live;
  logic                element_upper;
  logic                element_early;
  logic [WAY_BITS-1:0] new_way;

  assign stage_tag = stage_line_q[LINE_BITS-3:SET_BITS];
  assign stage_slot = seq_slot(stage_seq_q);
  assign stage_kill = flush_valid_q & slot_at_or_after(stage_slot, flush_slot_q, retire_slot);
  assign active = stage_alloc_q & ~stage_killed_q;
  assign finished = active & ~stage_kill;
  assign element_live = seq_live(stage_seq_q, retire_ptr);
  assign element_upper = stage_slot >= retire_slot;
  assign element_early = ~all_performed & slot_before(oldest_unperformed, stage_slot, retire_slot);
  assign new_way = {stage_parity_q ^ inject_enable, stage_seq_q, 1'b1, stage_tag};
  assign inject_request = active;

  // Judge each way
  // Liveness and age are split by the retire slot, which keeps both to a
  // slot compare and an epoch compare side by side behind the read data.
  // The liveness select is written as AND-OR because synthesis shares a
  // ternary of two compares into one compare behind a mux, which puts the
  // epoch compare after the slot compare.
  logic [WAYS-1:0] way_bad;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_tag_equal;
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_older;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [WAY_BITS-1:0] bits;
      slot_t               young_slot;
      epoch_t              young_epoch;
      logic                young_upper;
      logic                same_turn;
      logic                next_turn;
      bits = read_data[way*WAY_BITS +: WAY_BITS];
      young_slot = bits[WAY_SLOT_LSB +: SLOT_BITS];
      young_epoch = bits[WAY_EPOCH_LSB +: EPOCH_BITS];
      young_upper = young_slot >= retire_slot;
      way_bad[way] = way_parity(bits);
      way_valid[way] = bits[WAY_VALID_BIT];
      way_tag_equal[way] = bits[WAY_TAG_LSB +: TAG_BITS] == stage_tag;
      same_turn = young_epoch == retire_epoch;
      next_turn = young_epoch == retire_epoch_next;
      way_live[way] = (young_upper & same_turn) | (~young_upper & next_turn);
      way_hit[way] = ~way_bad[way] & way_valid[way] & way_tag_equal[way];
      way_free[way] = ~way_bad[way] & ~(way_valid[way] & way_live[way]);
      if (young_upper == element_upper) begin
        way_older[way] = young_slot < stage_slot;
      end else begin
        way_older[way] = ~element_upper;
      end
    end
  end

  // Choose the way
  logic [WAYS-1:0] hit_first;
  logic [WAYS-1:0] free_first;
  logic            any_hit;
  logic            any_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0] chosen;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      hit_first[way] = way_hit[way];
      free_first[way] = way_free[way];
      for (int lower = 0; lower < WAYS; lower++) begin
        if (lower < way) begin
          hit_first[way] = hit_first[way] & ~way_hit[lower];
          free_first[way] = free_first[way] & ~way_free[lower];
        end
      end
    end
  end

  assign any_hit = |way_hit;
  assign any_free = |way_free;
  assign chosen = any_hit ? hit_first : free_first;

  // Build the new row
  // A hit way takes the element's number when its own is retired or older,
  // and a parity inject rewrites it in any case. Valid free ways that are not
  // claimed are cleared to zeros, and every other way goes back as read.
  // Outside a compare cycle the row is zeros, which the sweep writes. The two
  // selects of each way are disjoint, so each bit is one AND-OR behind two
  // buffer trees that run side by side.
  logic [WAYS-1:0] select_new;
  logic [WAYS-1:0] select_read;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic take_element;
      take_element = ~way_live[way] | (element_live & way_older[way]) | inject_enable;
      select_new[way] = active & ((hit_first[way] & take_element) | (~any_hit & free_first[way]));
      select_read[way] = stage_alloc_q & ~(way_free[way] & way_valid[way]) & ~select_new[way];
      write_data[way*WAY_BITS +: WAY_BITS] = ({WAY_BITS{select_new[way]}} & new_way)
                                           | ({WAY_BITS{select_read[way]}} & read_data[way*WAY_BITS +: WAY_BITS]);
    end
  end

  // Judge the result against the apply cycle
  // The window applies the result in the next cycle, against the retire
  // pointer and the flush of that cycle. Both are known now, from the retire
  // unit's next pointer and the ROB pins, so the verdict is registered with
  // the result and the window needs no compare of its own.
  logic keep_next;

  assign keep_next = seq_live(stage_seq_q, retire_ptr_next)
                   & ~(rob_flush_valid & slot_at_or_after(stage_slot, rob_flush_slot, seq_slot(retire_ptr_next)));

  // Register the allocation's result at its write edge
  logic       alloc_done_q;
  logic       alloc_keep_q;
  seq_t       alloc_seq_q;
  logic       alloc_tracked_q;
  logic [1:0] alloc_way_q;
  logic       alloc_full_squash_q;
  logic       error_parity_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      alloc_done_q <= 1'b0;
      alloc_full_squash_q <= 1'b0;
      error_parity_q <= 1'b0;
    end else begin
      alloc_done_q <= finished;
      alloc_full_squash_q <= finished & ~any_hit & ~any_free & element_early;
      error_parity_q <= (stage_alloc_q | stage_snoop_q) & (|way_bad);
    end
  end

  always_ff @(posedge clk_core) begin
    alloc_seq_q <= stage_seq_q;
    alloc_keep_q <= keep_next;
    alloc_tracked_q <= any_hit | any_free;
    alloc_way_q <= {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  end

  assign alloc_done = alloc_done_q;
  assign alloc_keep = alloc_keep_q;
  assign alloc_seq = alloc_seq_q;
  assign alloc_tracked = alloc_tracked_q;
  assign alloc_way = alloc_way_q;

  // Qualify the full-set squash
  // The early test means nothing once the element's slot has retired, and a
  // flush at the apply edge discards the element, so the squash also needs
  // the window's keep. The AND sits after both flops, off the read data path.
  assign alloc_full_squash = alloc_full_squash_q & alloc_keep_q;
  assign error_parity = error_parity_q;

  // Answer the snoop in its compare cycle
  // An allocation is never in its compare cycle at the same time, because
  // both follow a read of this bank in the cycle before, so the queue holds
  // every element of this bank whose row is not yet written.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      snoop_ways[way] = way_bad[way] | (way_valid[way] & way_tag_equal[way]);
    end
  end

  assign snoop_pending = (head_valid_q & (head_line_q == stage_line_q)) | (tail_valid_q & (tail_line_q == stage_line_q));

  // Check the schedule
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!push || queue_room);
      assert (!(stage_alloc_q && stage_snoop_q));
    end
  end

endmodule
