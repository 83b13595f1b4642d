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
  input  logic [WINDOW_DEPTH-1:0] pointer_above,
  input  logic [WINDOW_DEPTH-1:0] flush_mask,

  // Squash select
  input  logic                    squash_valid_q,
  input  logic [7:0]              squash_slot_q,
  input  logic [WINDOW_DEPTH-1:0] squash_mask,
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
  input  logic [3:0]              alloc_keep,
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
  output logic                    squashed_any,

  // Oldest unperformed slot
  output logic [7:0]              oldest_unperformed,
  output logic [7:0]              oldest_found,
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
  logic [WINDOW_DEPTH-1:0] was_open;
  logic [7:0] bankset [WINDOW_DEPTH];
  logic [1:0] way [WINDOW_DEPTH];

  // Retire range
  // The pointer's slot is where the registered thermometer steps up, which
  // each entry finds from its own bit and its neighbour's. The range is the
  // pointer's slot moved by up to six slots, so only the count fans out.
  logic [WINDOW_DEPTH-1:0] pointer_first;
  logic [6:0] retire_reach;
  logic [WINDOW_DEPTH-1:0] retire_mask;

  always_comb begin
    pointer_first[0] = pointer_above[0];
    for (int index = 1; index < WINDOW_DEPTH; index++) begin
      pointer_first[index] = pointer_above[index] & ~pointer_above[index - 1];
    end
    for (int offset = 0; offset < 7; offset++) begin
      retire_reach[offset] = retire_valid_q & (retire_count_q > 3'(offset));
    end
    retire_mask = '0;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      for (int offset = 0; offset < 7; offset++) begin
        if (retire_reach[offset] && pointer_first[(index - offset + WINDOW_DEPTH) % WINDOW_DEPTH]) begin
          retire_mask[index] = 1'b1;
        end
      end
    end
  end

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

  // Keep the replay issue for one more cycle
  // An entry that became replay issued at the edge that accepted an element
  // was still squashed when the element came, so that intake is an error.
  logic [LANES-1:0] issued_valid;
  logic [5:0] issued_word;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= replay_issue_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    issued_word <= replay_issue_word;
  end

  // Classify the intake lanes
  // Of two lanes with one slot only the lower one may write, so each lane
  // is checked against the lower ones before the slots are decoded.
  slot_t lane_slot [LANES];
  logic [LANES-1:0] lane_unique;
  logic [LANES-1:0] lane_copy_squash;
  logic [LANES-1:0] lane_issued;
  logic [LANES-1:0] lane_flushed;
  logic [15:0] lane_high [LANES];
  logic [15:0] lane_low [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = accept_slot[8*lane +: 8];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_unique[lane] = accept_valid[lane];
      for (int lower = 0; lower < LANES; lower++) begin
        if ((lower < lane) && accept_valid[lower] && (lane_slot[lower] == lane_slot[lane])) begin
          lane_unique[lane] = 1'b0;
        end
      end
      lane_copy_squash[lane] = copy_valid
                             & slot_at_or_after(lane_slot[lane], copy_slot, pointer)
                             & ~(copy_limit & slot_at_or_after(lane_slot[lane], copy_limit_slot, pointer));
      lane_issued[lane] = issued_valid[lane_slot[lane][1:0]] & (issued_word == lane_slot[lane][7:2]);
      lane_flushed[lane] = flush_valid_q
                         & slot_in_range(lane_slot[lane], WINDOW_DEPTH)
                         & slot_at_or_after(lane_slot[lane], flush_slot_q, pointer);
      for (int digit = 0; digit < 16; digit++) begin
        lane_high[lane][digit] = lane_unique[lane] & (lane_slot[lane][7:4] == 4'(digit));
        lane_low[lane][digit] = lane_slot[lane][3:0] == 4'(digit);
      end
    end
  end

  // Qualify the allocation results
  // A result is dropped when its element has retired or is flushed at this
  // edge, which the bank has judged already. Two results for one slot at one
  // edge keep the lower bank's.
  slot_t alloc_slot [BANKS];
  logic [BANKS-1:0] alloc_apply;
  logic [15:0] alloc_high [BANKS];
  logic [15:0] alloc_low [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_slot[bank] = seq_slot(alloc_seq[SEQ_BITS*bank +: SEQ_BITS]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_apply[bank] = alloc_done[bank] & alloc_keep[bank];
      for (int lower = 0; lower < BANKS; lower++) begin
        if ((lower < bank) && alloc_apply[lower] && (alloc_slot[lower] == alloc_slot[bank])) begin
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
  // channel's snapshot of the oldest unperformed slot, and before the
  // pointer, which the registered thermometer gives.
  logic [MAX_DEPTH-1:0] above_all;

  assign above_all = {{(MAX_DEPTH - WINDOW_DEPTH){1'b0}}, pointer_above};

  function automatic logic [MAX_DEPTH-1:0] after_slot(slot_t start, logic enable);
    logic [MAX_DEPTH-1:0] from_start;
    logic [MAX_DEPTH-1:0] range;
    from_start = slot_thermometer(start) & ~(MAX_DEPTH'(1) << start);
    if (start >= pointer) begin
      range = from_start | ~above_all;
    end else begin
      range = from_start & ~above_all;
    end
    return enable ? range & DEPTH_MASK : '0;
  endfunction

  logic [MAX_DEPTH-1:0] after_start [SNOOP_CHANNELS];

  assign after_start[0] = after_slot(hit_start[7:0], hit_valid[0] & ~hit_start_all[0]);
  assign after_start[1] = after_slot(hit_start[15:8], hit_valid[1] & ~hit_start_all[1]);

  // Entry updates
  logic [WINDOW_DEPTH-1:0] entry_change;
  logic [WINDOW_DEPTH-1:0] entry_unperformed;
  logic [WINDOW_DEPTH-1:0] entry_open;
  logic [WINDOW_DEPTH-1:0] entry_was_open;
  logic [WINDOW_DEPTH-1:0] entry_left;
  logic [WINDOW_DEPTH-1:0] entry_retire_error;
  logic [1:0] state_next [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] hold_next;
  logic [WINDOW_DEPTH-1:0] tracked_next;
  logic [WINDOW_DEPTH-1:0] pending_next;
  logic [WINDOW_DEPTH-1:0] was_open_next;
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
    // An element is judged one edge after it was accepted, and a squash or
    // replay issue at that edge can have changed its entry since. The entry
    // is then judged by was_open, which records whether it could take an
    // element at the last edge that clocked it. Every squash and replay
    // issue enables the entry's clock, so that edge is the accepting one.
    assign free = retire_mask[entry] | flush_mask[entry];
    assign entry_open[entry] = ~retire_mask[entry] & (is_idle | is_replay_issued);
    assign entry_was_open[entry] = ~retire_mask[entry] & ~is_performed & was_open[entry];
    assign lane_write = lane_hit & ~{LANES{flush_mask[entry]}}
                      & (({LANES{entry_open[entry]}} & ~lane_issued)
                       | ({LANES{entry_was_open[entry]}} & (lane_issued | lane_copy_squash)));
    assign intake = |lane_write;
    assign intake_squashed = squash_mask[entry] | |(lane_write & lane_copy_squash);
    assign squash_hit = squash_mask[entry] & ~is_idle;
    assign replay_hit = replay_issue_valid[entry % LANES] & replay_word_hit[entry / LANES] & is_squashed;
    assign alloc_any = |alloc_hit;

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
    assign was_open_next[entry] = free | (~intake & (is_idle | is_replay_issued));
    assign bankset_next[entry] = intake ? bankset_in : bankset[entry];
    // Enable the clock on any event that may touch the entry
    // The enable leaves out the entry's state, which the next-state logic
    // checks anyway, to keep the clock gate's enable short.
    assign entry_change[entry] = free | |lane_hit | squash_mask[entry] | alloc_any
                               | (replay_issue_valid[entry % LANES] & replay_word_hit[entry / LANES]);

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
    assign entry_left[entry] = is_squashed & ~replay_hit;
    assign entry_hold[entry] = hold[entry];
  end

  // Entry flops in gated groups of four
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic group_clock;
    logic [1:0] state_q [GROUP_ENTRIES];
    logic [GROUP_ENTRIES-1:0] hold_q;
    logic [GROUP_ENTRIES-1:0] tracked_q;
    logic [GROUP_ENTRIES-1:0] pending_q;
    logic [GROUP_ENTRIES-1:0] was_open_q;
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
          was_open_q[index] <= 1'b1;
        end else begin
          state_q[index] <= state_next[GROUP_ENTRIES*group + index];
          hold_q[index] <= hold_next[GROUP_ENTRIES*group + index];
          tracked_q[index] <= tracked_next[GROUP_ENTRIES*group + index];
          pending_q[index] <= pending_next[GROUP_ENTRIES*group + index];
          was_open_q[index] <= was_open_next[GROUP_ENTRIES*group + index];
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
      assign was_open[GROUP_ENTRIES*group + index] = was_open_q[index];
      assign bankset[GROUP_ENTRIES*group + index] = bankset_q[index];
      assign way[GROUP_ENTRIES*group + index] = way_q[index];
    end
  end

  // Intake results
  // Each lane reads the open and was_open bits of its own slot, so the
  // verdict starts at the entry flops and does not wait for the entry
  // decode. It takes the same terms as the entry write, with lane_flushed
  // standing for the flush range.
  logic [MAX_DEPTH-1:0] open_all;
  logic [MAX_DEPTH-1:0] was_open_all;
  logic [LANES-1:0] keep_next;

  assign open_all = {{(MAX_DEPTH - WINDOW_DEPTH){1'b0}}, entry_open};
  assign was_open_all = {{(MAX_DEPTH - WINDOW_DEPTH){1'b0}}, entry_was_open};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep_next[lane] = lane_unique[lane]
                      & ~lane_flushed[lane]
                      & ((open_all[lane_slot[lane]] & ~lane_issued[lane])
                       | (was_open_all[lane_slot[lane]] & (lane_issued[lane] | lane_copy_squash[lane])));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      intake_keep <= '0;
      intake_drop <= '0;
      error_retire <= 1'b0;
    end else begin
      intake_keep <= keep_next;
      intake_drop <= accept_valid & ~keep_next;
      error_retire <= |entry_retire_error;
    end
  end

  // Flag intake errors one cycle later
  // The error only sets a sticky register bit, so it is formed from the
  // registered verdicts, away from the keep path.
  logic [LANES-1:0] lane_error_q;
  logic [LANES-1:0] lane_flushed_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_error_q <= '0;
      error_intake <= 1'b0;
    end else begin
      lane_error_q <= accept_valid & accept_error;
      error_intake <= |(lane_error_q | (intake_drop & ~lane_flushed_q));
    end
  end

  always_ff @(posedge clk_core) begin
    lane_flushed_q <= lane_flushed;
  end

  // Unperformed slots for the search
  // Every slot at or after this edge's squash or flush is unperformed after
  // it, so both ranges are added before the entries show them. Slots retired
  // at this edge become the youngest and are left out, which also gives the
  // new pointer when a squash names a slot that retires at its effect edge.
  logic [MAX_DEPTH-1:0] search_vector;

  always_comb begin
    search_vector = '0;
    search_vector[WINDOW_DEPTH-1:0] = (entry_unperformed | squash_mask | flush_mask) & ~retire_mask;
  end

  // Search each group of 16
  // Candidates at or after the pointer come first, then those below it.
  logic [MAX_DEPTH-1:0] upper_vector;
  logic [SEARCH_GROUPS-1:0] upper_any;
  logic [SEARCH_GROUPS-1:0] lower_any;
  logic [3:0] upper_index [SEARCH_GROUPS];
  logic [3:0] lower_index [SEARCH_GROUPS];

  assign upper_vector = search_vector & above_all;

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

  // Register the oldest unperformed slot
  // When every slot is performed the pointer's slot is taken. A retire at
  // this edge frees the old pointer's slot, which is then the oldest.
  logic [7:0] found_q;
  logic found_valid_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      found_q <= '0;
      found_valid_q <= 1'b0;
      all_performed <= 1'b0;
    end else begin
      found_q <= found ? found_slot : pointer;
      found_valid_q <= found;
      all_performed <= ~found & ~retire_valid_q & ~rob_flush_valid;
    end
  end

  // Bound it by the flush and squash that take effect at the next edge
  // Snoops accepted at that edge must already see both, so the oldest of
  // the found slot, the flush slot and the squash slot is taken. A squash at
  // or after the flush slot is void. The bounds are applied after the
  // register because the flush pins arrive late, the squash slot is
  // registered at the same edge as the found slot, and the search spans the
  // window.
  logic take_flush;
  logic take_squash;

  assign take_flush = flush_valid_q & (~found_valid_q | slot_at_or_after(found_q, flush_slot_q, pointer));
  assign take_squash = squash_valid_q
                     & (~found_valid_q | slot_at_or_after(found_q, squash_slot_q, pointer))
                     & ~(flush_valid_q & slot_at_or_after(squash_slot_q, flush_slot_q, pointer));
  assign oldest_unperformed = take_squash ? squash_slot_q : (take_flush ? flush_slot_q : found_q);

  // Feed the replay engine the found slot
  // A held entry at or after the flush is removed by the flush anyway, so the
  // replay engine needs no bound.
  assign oldest_found = found_q;

  // Report whether squashed entries are left after this cycle's replay
  assign squashed_any = |entry_left;

  // Check the lane verdicts
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      keep_or_drop: assert ((intake_keep & intake_drop) == '0);
    end
  end

endmodule
