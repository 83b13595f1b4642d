// Element window

module element_window
  import checker_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Retire unit
  input  logic [23:0]             retire_ptr,
  input  logic                    retire_valid_q,
  input  logic [2:0]              retire_count_q,
  input  logic                    flush_valid_q,
  input  logic [7:0]              flush_slot_q,
  input  logic                    rob_flush_valid,
  input  logic [7:0]              rob_flush_slot,

  // Squash select
  input  logic                    squash_valid_q,
  input  logic [7:0]              squash_slot_q,
  output logic [WINDOW_DEPTH-1:0] match_vector,

  // Intake lanes
  input  logic [3:0]              accept_valid,
  input  logic [31:0]             accept_slot,
  input  logic [31:0]             accept_bankset,
  input  logic [3:0]              accept_error,
  output logic [3:0]              intake_keep,
  output logic [3:0]              intake_drop,

  // Filter banks
  input  logic [3:0]              alloc_done,
  input  logic [95:0]             alloc_seq,
  input  logic [3:0]              alloc_tracked,
  input  logic [7:0]              alloc_way,
  input  logic [3:0]              alloc_full_squash,

  // Snoop hit broadcast
  input  logic [1:0]              hit_valid,
  input  logic [15:0]             hit_bankset,
  input  logic [7:0]              hit_ways,
  input  logic [1:0]              hit_pending,
  input  logic [15:0]             hit_start,
  input  logic [1:0]              hit_start_all,

  // Replay engine
  input  logic [3:0]              replay_issue_valid,
  input  logic [5:0]              replay_issue_word,
  output logic [WINDOW_DEPTH-1:0] entry_squashed,
  output logic [WINDOW_DEPTH-1:0] entry_hold,

  // Oldest unperformed slot
  output logic [7:0]              oldest_unperformed,
  output logic                    all_performed,

  // Errors
  output logic                    error_intake,
  output logic                    error_retire
);

  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = WINDOW_DEPTH / GROUP_ENTRIES;
  localparam int SEARCH_GROUPS = MAX_DEPTH / 16;
  localparam logic [MAX_DEPTH-1:0] DEPTH_MASK = {{(MAX_DEPTH - WINDOW_DEPTH){1'b0}}, {WINDOW_DEPTH{1'b1}}};

  slot_t pointer;
  assign pointer = seq_slot(retire_ptr);

  // Entry state as seen this cycle
  logic [1:0] state [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] hold;
  logic [WINDOW_DEPTH-1:0] tracked;
  logic [WINDOW_DEPTH-1:0] pending;
  logic [7:0] bankset [WINDOW_DEPTH];
  logic [1:0] way [WINDOW_DEPTH];

  // Retire range
  // The decoded pointer is rotated by up to six slots instead of adding the
  // count to the pointer, which keeps an adder off every entry path.
  logic [WINDOW_DEPTH-1:0] pointer_hit;
  logic [MAX_DEPTH-1:0] retire_mask;

  always_comb begin
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      pointer_hit[index] = pointer == slot_t'(index);
    end
    retire_mask = '0;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      for (int offset = 0; offset < 7; offset++) begin
        if (retire_valid_q && (retire_count_q > 3'(offset)) && pointer_hit[(index - offset + WINDOW_DEPTH) % WINDOW_DEPTH]) begin
          retire_mask[index] = 1'b1;
        end
      end
    end
  end

  // Flush and squash ranges
  logic [MAX_DEPTH-1:0] flush_mask;
  logic [MAX_DEPTH-1:0] squash_mask;
  assign flush_mask = flush_valid_q ? slot_range_mask(flush_slot_q, pointer, WINDOW_DEPTH) : '0;
  assign squash_mask = squash_valid_q ? slot_range_mask(squash_slot_q, pointer, WINDOW_DEPTH) : '0;

  // Keep the squash for one more cycle
  // Elements accepted at the squash's effect edge reach their entries one
  // edge later, so the squash and its flush limit are held for them.
  logic copy_valid;
  slot_t copy_slot;
  logic copy_limit;
  slot_t copy_limit_slot;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= squash_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    copy_slot <= squash_slot_q;
    copy_limit <= flush_valid_q;
    copy_limit_slot <= flush_slot_q;
  end

  // Classify the intake lanes
  // Of two lanes with one slot only the lower one may write, so each lane
  // is checked against the lower ones before the slots are decoded.
  slot_t lane_slot [LANES];
  logic [LANES-1:0] lane_unique;
  logic [LANES-1:0] lane_copy_squash;
  logic [LANES-1:0] lane_flushed;
  logic [15:0] lane_high [LANES];
  logic [15:0] lane_low [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = accept_slot[8*lane +: 8];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_unique[lane] = accept_valid[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (accept_valid[lower] && (lane_slot[lower] == lane_slot[lane])) begin
          lane_unique[lane] = 1'b0;
        end
      end
      lane_copy_squash[lane] = copy_valid
                             & slot_at_or_after(lane_slot[lane], copy_slot, pointer)
                             & ~(copy_limit & slot_at_or_after(lane_slot[lane], copy_limit_slot, pointer));
      lane_flushed[lane] = flush_valid_q
                         & slot_in_range(lane_slot[lane], WINDOW_DEPTH)
                         & slot_at_or_after(lane_slot[lane], flush_slot_q, pointer);
      for (int digit = 0; digit < 16; digit++) begin
        lane_high[lane][digit] = lane_unique[lane] & (lane_slot[lane][7:4] == 4'(digit));
        lane_low[lane][digit] = lane_slot[lane][3:0] == 4'(digit);
      end
    end
  end

  // Next epoch of the retire pointer
  // The window keeps its own copy of the epoch plus one, stepped exactly
  // like the retire unit's pointer, so that the liveness check of the
  // allocation results needs no incrementer.
  epoch_t next_epoch;
  logic pointer_wraps;

  assign pointer_wraps = retire_valid_q & ({1'b0, pointer} + {6'b0, retire_count_q} >= 9'(WINDOW_DEPTH));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      next_epoch <= epoch_t'(1);
    end else if (pointer_wraps) begin
      next_epoch <= next_epoch + 1'b1;
    end
  end

  // Qualify the allocation results
  // A result is dropped when its element has retired or is flushed at this
  // edge. Two results for one slot at one edge keep the lower bank's.
  slot_t alloc_slot [BANKS];
  logic [BANKS-1:0] alloc_live;
  logic [BANKS-1:0] alloc_apply;
  logic [15:0] alloc_high [BANKS];
  logic [15:0] alloc_low [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_slot[bank] = seq_slot(alloc_seq[SEQ_BITS*bank +: SEQ_BITS]);
      alloc_live[bank] = ((seq_epoch(alloc_seq[SEQ_BITS*bank +: SEQ_BITS]) == seq_epoch(retire_ptr)) & (alloc_slot[bank] >= pointer))
                       | ((seq_epoch(alloc_seq[SEQ_BITS*bank +: SEQ_BITS]) == next_epoch) & (alloc_slot[bank] < pointer));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_apply[bank] = alloc_done[bank]
                        & alloc_live[bank]
                        & ~(flush_valid_q & slot_at_or_after(alloc_slot[bank], flush_slot_q, pointer));
      for (int lower = 0; lower < bank; lower++) begin
        if (alloc_apply[lower] && (alloc_slot[lower] == alloc_slot[bank])) begin
          alloc_apply[bank] = 1'b0;
        end
      end
      for (int digit = 0; digit < 16; digit++) begin
        alloc_high[bank][digit] = alloc_apply[bank] & (alloc_slot[bank][7:4] == 4'(digit));
        alloc_low[bank][digit] = alloc_slot[bank][3:0] == 4'(digit);
      end
    end
  end

  // Decode the replay word
  logic [MAX_DEPTH/LANES-1:0] replay_word_hit;

  always_comb begin
    for (int word = 0; word < MAX_DEPTH / LANES; word++) begin
      replay_word_hit[word] = replay_issue_word == 6'(word);
    end
  end

  // Snoop start ranges
  // An entry matches a channel only when it lies strictly after the
  // channel's snapshot of the oldest unperformed slot.
  logic [MAX_DEPTH-1:0] after_start [SNOOP_CHANNELS];

  always_comb begin
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      after_start[channel] = slot_range_mask(hit_start[8*channel +: 8], pointer, WINDOW_DEPTH);
      after_start[channel][hit_start[8*channel +: 8]] = 1'b0;
      if (!hit_valid[channel] || hit_start_all[channel]) begin
        after_start[channel] = '0;
      end
    end
  end

  // Entry updates
  logic [LANES-1:0] lane_grant [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] entry_change;
  logic [WINDOW_DEPTH-1:0] entry_unperformed;
  logic [WINDOW_DEPTH-1:0] entry_retire_error;
  logic [1:0] state_next [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] hold_next;
  logic [WINDOW_DEPTH-1:0] tracked_next;
  logic [WINDOW_DEPTH-1:0] pending_next;
  logic [7:0] bankset_next [WINDOW_DEPTH];
  logic [1:0] way_next [WINDOW_DEPTH];

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : gen_entry
    logic [LANES-1:0] lane_hit;
    logic [LANES-1:0] lane_write;
    logic [BANKS-1:0] alloc_hit;
    logic is_idle;
    logic is_performed;
    logic is_squashed;
    logic is_replay_issued;
    logic free;
    logic intake;
    logic intake_squashed;
    logic squash_hit;
    logic replay_hit;
    logic alloc_any;
    logic [7:0] bankset_in;
    logic [2:0] location_in;
    logic [SNOOP_CHANNELS-1:0] snoop_match;

    assign is_idle = state[entry] == ENTRY_IDLE;
    assign is_performed = state[entry] == ENTRY_PERFORMED;
    assign is_squashed = state[entry] == ENTRY_SQUASHED;
    assign is_replay_issued = state[entry] == ENTRY_REPLAY_ISSUED;

    // Decode the lanes and banks that name this entry
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hit[lane] = lane_high[lane][entry / 16] & lane_low[lane][entry % 16];
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        alloc_hit[bank] = alloc_high[bank][entry / 16] & alloc_low[bank][entry % 16];
      end
    end

    // Decide the events of this edge
    // An intake accepted at the previous squash's effect edge may find the
    // entry already squashed by it, and is still taken.
    assign free = retire_mask[entry] | flush_mask[entry];
    assign lane_write = lane_hit & ~{LANES{free}}
                      & ({LANES{is_idle | is_replay_issued}} | ({LANES{is_squashed}} & lane_copy_squash));
    assign intake = |lane_write;
    assign intake_squashed = squash_mask[entry] | |(lane_write & lane_copy_squash);
    assign squash_hit = squash_mask[entry] & ~is_idle;
    assign replay_hit = replay_issue_valid[entry % LANES] & replay_word_hit[entry / LANES] & is_squashed;
    assign alloc_any = |alloc_hit;
    assign lane_grant[entry] = lane_write;

    // Select the written fields
    always_comb begin
      bankset_in = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bankset_in = bankset_in | ({8{lane_write[lane]}} & accept_bankset[8*lane +: 8]);
      end
      location_in = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        location_in = location_in | ({3{alloc_hit[bank]}} & {alloc_tracked[bank], alloc_way[2*bank +: 2]});
      end
    end

    // Apply the events in priority order
    always_comb begin
      state_next[entry] = state[entry];
      if (intake) begin
        state_next[entry] = intake_squashed ? ENTRY_SQUASHED : ENTRY_PERFORMED;
      end else if (squash_hit) begin
        state_next[entry] = ENTRY_SQUASHED;
      end else if (replay_hit) begin
        state_next[entry] = ENTRY_REPLAY_ISSUED;
      end
      if (free) begin
        state_next[entry] = ENTRY_IDLE;
      end
    end

    assign tracked_next[entry] = ~free & (alloc_any ? location_in[2] : tracked[entry]);
    assign way_next[entry] = alloc_any ? location_in[1:0] : way[entry];
    assign pending_next[entry] = ~free & (intake | (~alloc_any & pending[entry]));
    assign hold_next[entry] = ~free & ~intake & (|(alloc_hit & alloc_full_squash) | hold[entry]);
    assign bankset_next[entry] = intake ? bankset_in : bankset[entry];
    assign entry_change[entry] = free | intake | squash_hit | replay_hit | alloc_any;

    // Compare with the snoop hits
    always_comb begin
      for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
        logic way_hit;
        case (way[entry])
          2'd0: way_hit = hit_ways[4*channel];
          2'd1: way_hit = hit_ways[4*channel + 1];
          2'd2: way_hit = hit_ways[4*channel + 2];
          default: way_hit = hit_ways[4*channel + 3];
        endcase
        snoop_match[channel] = after_start[channel][entry]
                             & (bankset[entry] == hit_bankset[8*channel +: 8])
                             & ((tracked[entry] & way_hit) | (pending[entry] & hit_pending[channel]));
      end
    end

    assign match_vector[entry] = is_performed
                               & (|snoop_match | |(alloc_hit & alloc_full_squash))
                               & ~flush_mask[entry];

    assign entry_unperformed[entry] = ~is_performed;
    assign entry_retire_error[entry] = retire_mask[entry] & ~is_performed;
    assign entry_squashed[entry] = is_squashed;
    assign entry_hold[entry] = hold[entry];
  end

  // Entry flops in gated groups of four
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic group_clock;
    logic [1:0] state_q [GROUP_ENTRIES];
    logic [GROUP_ENTRIES-1:0] hold_q;
    logic [GROUP_ENTRIES-1:0] tracked_q;
    logic [GROUP_ENTRIES-1:0] pending_q;
    logic [7:0] bankset_q [GROUP_ENTRIES];
    logic [1:0] way_q [GROUP_ENTRIES];

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (|entry_change[GROUP_ENTRIES*group +: GROUP_ENTRIES] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int index = 0; index < GROUP_ENTRIES; index++) begin
        if (!core_rst_n) begin
          state_q[index] <= ENTRY_IDLE;
          hold_q[index] <= 1'b0;
          tracked_q[index] <= 1'b0;
          pending_q[index] <= 1'b0;
        end else begin
          state_q[index] <= state_next[GROUP_ENTRIES*group + index];
          hold_q[index] <= hold_next[GROUP_ENTRIES*group + index];
          tracked_q[index] <= tracked_next[GROUP_ENTRIES*group + index];
          pending_q[index] <= pending_next[GROUP_ENTRIES*group + index];
        end
      end
    end

    always_ff @(posedge group_clock) begin
      for (int index = 0; index < GROUP_ENTRIES; index++) begin
        bankset_q[index] <= bankset_next[GROUP_ENTRIES*group + index];
        way_q[index] <= way_next[GROUP_ENTRIES*group + index];
      end
    end

    for (genvar index = 0; index < GROUP_ENTRIES; index++) begin : gen_view
      assign state[GROUP_ENTRIES*group + index] = state_q[index];
      assign hold[GROUP_ENTRIES*group + index] = hold_q[index];
      assign tracked[GROUP_ENTRIES*group + index] = tracked_q[index];
      assign pending[GROUP_ENTRIES*group + index] = pending_q[index];
      assign bankset[GROUP_ENTRIES*group + index] = bankset_q[index];
      assign way[GROUP_ENTRIES*group + index] = way_q[index];
    end
  end

  // Intake results
  logic [LANES-1:0] keep_next;
  logic [LANES-1:0] lane_error;

  always_comb begin
    keep_next = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      keep_next = keep_next | lane_grant[entry];
    end
    lane_error = accept_valid & (accept_error | (~keep_next & ~lane_flushed));
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      intake_keep <= '0;
      intake_drop <= '0;
      error_intake <= 1'b0;
      error_retire <= 1'b0;
    end else begin
      intake_keep <= keep_next;
      intake_drop <= accept_valid & ~keep_next;
      error_intake <= |lane_error;
      error_retire <= |entry_retire_error;
    end
  end

  // Unperformed slots for the search
  // Every slot at or after this edge's squash or flush is unperformed after
  // it, so both ranges are added before the entries show them. Slots retired
  // at this edge become the youngest and are left out, which also gives the
  // new pointer when a squash names a slot that retires at its effect edge.
  logic [MAX_DEPTH-1:0] search_vector;

  always_comb begin
    search_vector = '0;
    search_vector[WINDOW_DEPTH-1:0] = entry_unperformed;
    search_vector = (search_vector | squash_mask | flush_mask) & ~retire_mask & DEPTH_MASK;
  end

  // Search each group of 16
  // Candidates at or after the pointer come first, then those below it.
  logic [MAX_DEPTH-1:0] upper_vector;
  logic [SEARCH_GROUPS-1:0] upper_any;
  logic [SEARCH_GROUPS-1:0] lower_any;
  logic [3:0] upper_index [SEARCH_GROUPS];
  logic [3:0] lower_index [SEARCH_GROUPS];

  assign upper_vector = search_vector & slot_thermometer(pointer);

  always_comb begin
    for (int group = 0; group < SEARCH_GROUPS; group++) begin
      upper_any[group] = |upper_vector[16*group +: 16];
      lower_any[group] = |search_vector[16*group +: 16];
      upper_index[group] = '0;
      lower_index[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (upper_vector[16*group + bit_index]) begin
          upper_index[group] = 4'(bit_index);
        end
        if (search_vector[16*group + bit_index]) begin
          lower_index[group] = 4'(bit_index);
        end
      end
    end
  end

  // Choose the group
  logic [3:0] upper_group;
  logic [3:0] lower_group;
  logic found;
  slot_t found_slot;

  always_comb begin
    upper_group = '0;
    lower_group = '0;
    for (int group = SEARCH_GROUPS - 1; group >= 0; group--) begin
      if (upper_any[group]) begin
        upper_group = 4'(group);
      end
      if (lower_any[group]) begin
        lower_group = 4'(group);
      end
    end
    found = |lower_any;
    if (|upper_any) begin
      found_slot = {upper_group, upper_index[upper_group]};
    end else begin
      found_slot = {lower_group, lower_index[lower_group]};
    end
  end

  // Take the flush at the pin
  // A flush sampled at this edge must already bound the slot seen in the
  // next cycle, so the flush slot is driven when nothing from the pointer up
  // to it is unperformed.
  logic [MAX_DEPTH-1:0] up_to_flush;
  logic flush_first;

  always_comb begin
    up_to_flush = ~slot_range_mask(rob_flush_slot, pointer, WINDOW_DEPTH);
    up_to_flush[rob_flush_slot] = 1'b1;
    flush_first = rob_flush_valid & ~|(up_to_flush & search_vector);
  end

  // Register the oldest unperformed slot
  // When every slot is performed the pointer's slot is driven. A retire at
  // this edge frees the old pointer's slot, which is then the oldest.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      oldest_unperformed <= '0;
      all_performed <= 1'b0;
    end else begin
      if (flush_first) begin
        oldest_unperformed <= rob_flush_slot;
      end else if (found) begin
        oldest_unperformed <= found_slot;
      end else begin
        oldest_unperformed <= pointer;
      end
      all_performed <= ~found & ~retire_valid_q & ~rob_flush_valid;
    end
  end

  // Epoch copy in step with the retire pointer
  next_epoch_in_step: assert property (@(posedge clk_core) disable iff (!core_rst_n) next_epoch == epoch_t'(seq_epoch(retire_ptr) + 1'b1));

  // One outcome per accepted lane
  keep_or_drop: assert property (@(posedge clk_core) disable iff (!core_rst_n) (intake_keep & intake_drop) == '0);

endmodule
