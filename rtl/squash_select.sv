// Squash select

module squash_select
  import checker_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic                    clk_core,
  input  logic                    core_rst_n,

  input  logic [WINDOW_DEPTH-1:0] match_vector,
  input  logic [23:0]             retire_ptr,
  input  logic                    retire_valid_q,
  input  logic [2:0]              retire_count_q,
  input  logic                    flush_valid_q,
  input  logic [7:0]              flush_slot_q,
  input  logic [WINDOW_DEPTH-1:0] flush_mask,

  output logic                    squash_valid_q,
  output logic [7:0]              squash_slot_q,
  output logic [WINDOW_DEPTH-1:0] squash_mask,
  output logic                    event_squash
);

  localparam int GROUPS = MAX_DEPTH / 16;

  slot_t pointer;
  assign pointer = seq_slot(retire_ptr);

  // Stage 3: match vector and pointer copy
  logic [MAX_DEPTH-1:0] match_q;
  slot_t match_pointer;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= {{(MAX_DEPTH - WINDOW_DEPTH){1'b0}}, match_vector};
    end
  end

  always_ff @(posedge clk_core) begin
    match_pointer <= pointer;
  end

  // Take the flush range from the retire unit
  // The range is decoded from the live pointer. The copy taken with the
  // match vector lags it by the retires since, and a slot retired in that
  // time may already be flushed again as the youngest slot.
  logic [MAX_DEPTH-1:0] flush_all;

  assign flush_all = {{(MAX_DEPTH - WINDOW_DEPTH){1'b0}}, flush_mask};

  // Stage 4: oldest candidate of each group
  // A group reports its oldest candidate at or after the pointer if it has
  // one, else its lowest, and marks which of the two it found.
  logic [MAX_DEPTH-1:0] candidates;
  logic [MAX_DEPTH-1:0] upper_candidates;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_upper;
  logic [GROUPS-1:0][3:0] group_index;

  always_comb begin
    candidates = match_q & ~flush_all;
    upper_candidates = candidates & slot_thermometer(match_pointer);
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] upper_index;
      logic [3:0] lower_index;
      upper_index = '0;
      lower_index = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (upper_candidates[16*group + bit_index]) begin
          upper_index = 4'(bit_index);
        end
        if (candidates[16*group + bit_index]) begin
          lower_index = 4'(bit_index);
        end
      end
      group_any[group] = |candidates[16*group +: 16];
      group_upper[group] = |upper_candidates[16*group +: 16];
      group_index[group] = group_upper[group] ? upper_index : lower_index;
    end
  end

  logic [GROUPS-1:0] group_any_q;
  logic [GROUPS-1:0] group_upper_q;
  logic [GROUPS-1:0][3:0] group_index_q;
  slot_t group_pointer;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      group_any_q <= '0;
    end else begin
      group_any_q <= group_any;
    end
  end

  always_ff @(posedge clk_core) begin
    group_upper_q <= group_upper;
    group_index_q <= group_index;
    group_pointer <= match_pointer;
  end

  // Stage 5: choice of group
  // A group whose oldest candidate lies in the flush range holds only such
  // candidates, so the whole group is dropped. The groups are ordered from
  // the pointer copy and the range from the live pointer. Both give every
  // candidate the same order, because the ROB's retire rule keeps each
  // candidate live until its squash has taken effect.
  logic [GROUPS-1:0] group_live;
  logic [GROUPS-1:0] live_upper;
  logic [3:0] upper_group;
  logic [3:0] lower_group;
  logic chosen_valid;
  slot_t chosen_slot;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [15:0] group_flush;
      group_flush = flush_all[16*group +: 16];
      group_live[group] = group_any_q[group] & ~group_flush[group_index_q[group]];
    end
    live_upper = group_live & group_upper_q;
    upper_group = '0;
    lower_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (live_upper[group]) begin
        upper_group = 4'(group);
      end
      if (group_live[group]) begin
        lower_group = 4'(group);
      end
    end
    chosen_valid = |group_live;
    if (|live_upper) begin
      chosen_slot = {upper_group, group_index_q[upper_group]};
    end else begin
      chosen_slot = {lower_group, group_index_q[lower_group]};
    end
  end

  logic slot_valid_q;
  slot_t slot_q;
  slot_t slot_pointer;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slot_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= chosen_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_q <= chosen_slot;
    slot_pointer <= group_pointer;
  end

  // Stage 6: squash command
  // A slot that the retire pointer has passed, or passes at this edge, can
  // come from an element counted early only through the lag of the oldest
  // unperformed slot. Younger candidates may still be owed a squash, so the
  // squash moves to the new retire pointer instead of being dropped.
  slot_t retire_end;
  logic slot_retired;
  logic slot_flushed;

  assign retire_end = retire_valid_q ? slot_add(pointer, {5'b0, retire_count_q}, WINDOW_DEPTH) : pointer;
  assign slot_retired = slot_before(slot_q, retire_end, slot_pointer);
  assign slot_flushed = flush_valid_q & slot_at_or_after(slot_q, flush_slot_q, pointer);

  logic squash_valid_next;
  slot_t squash_slot_next;
  logic [MAX_DEPTH-1:0] squash_range;

  assign squash_valid_next = slot_valid_q & ~slot_flushed;
  assign squash_slot_next = slot_retired ? retire_end : slot_q;

  // Decode the squashed range for the window
  // The range runs from the squash slot to the retire pointer of the effect
  // cycle, which is retire_end, and is registered with the command so that
  // every entry reads its own bit.
  always_comb begin
    squash_range = squash_valid_next ? slot_range_mask(squash_slot_next, retire_end, WINDOW_DEPTH) : '0;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      squash_valid_q <= 1'b0;
      squash_mask <= '0;
    end else begin
      squash_valid_q <= squash_valid_next;
      squash_mask <= squash_range[WINDOW_DEPTH-1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    squash_slot_q <= squash_slot_next;
  end

  assign event_squash = squash_valid_q;

endmodule
