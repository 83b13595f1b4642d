// Replay engine

module replay_engine
  import checker_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic                    clk_core,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // Replay address writes from the crossbar
  input  logic [3:0]              replay_write,
  input  logic [23:0]             replay_write_word,
  input  logic [207:0]            replay_write_addr,
  input  logic [7:0]              lane_waiting_valid,
  input  logic [63:0]             lane_waiting_slot,

  // Element window
  input  logic [WINDOW_DEPTH-1:0] entry_squashed,
  input  logic [WINDOW_DEPTH-1:0] entry_hold,
  input  logic                    squashed_any,
  input  logic [7:0]              oldest_found,
  input  logic                    all_performed,
  output logic [3:0]              replay_issue_valid,
  output logic [5:0]              replay_issue_word,

  // Retire, flush and squash
  input  logic [23:0]             retire_ptr,
  input  logic                    retire_valid_q,
  input  logic [2:0]              retire_count_q,
  input  logic                    flush_valid_q,
  input  logic [7:0]              flush_slot_q,
  input  logic                    squash_valid_q,
  input  logic [7:0]              squash_slot_q,

  // Replay port
  output logic [3:0]              lsu_replay_valid,
  input  logic                    lsu_replay_ready,
  output logic [207:0]            lsu_replay_addr,
  output logic [31:0]             lsu_replay_slot,

  output logic [2:0]              event_replay
);

  localparam int WORDS = WINDOW_DEPTH / LANES;
  localparam int WAITING = 2 * LANES;

  typedef logic [REPLAY_WORD_BITS-1:0] word_t;

  slot_t pointer;
  assign pointer = seq_slot(retire_ptr);

  logic [MAX_DEPTH-1:0] squashed_all;
  logic [MAX_DEPTH-1:0] hold_all;
  logic active;

  always_comb begin
    squashed_all = '0;
    hold_all = '0;
    squashed_all[WINDOW_DEPTH-1:0] = entry_squashed;
    hold_all[WINDOW_DEPTH-1:0] = entry_hold;
  end

  // Squashed entries that this cycle's replay leaves
  // The read stage marks its lanes replay issued one edge after they are
  // presented, so the window leaves them out of this term.
  assign active = squashed_any;

  // Lanes removed by a squash or flush at this edge
  function automatic logic [LANES-1:0] lanes_removed(word_t word);
    logic [LANES-1:0] lanes;
    lanes = '0;
    if (squash_valid_q) begin
      lanes = lanes | word_lanes_at_or_after(word, squash_slot_q, pointer);
    end
    if (flush_valid_q) begin
      lanes = lanes | word_lanes_at_or_after(word, flush_slot_q, pointer);
    end
    return lanes;
  endfunction

  // Output stage and skid entry state
  logic [LANES-1:0] out_valid;
  word_t out_word;
  logic [LANES-1:0][ADDR_BITS-1:0] out_addr;
  logic [LANES-1:0] skid_valid;
  word_t skid_word;
  logic [LANES-1:0][ADDR_BITS-1:0] skid_addr;

  // Read stage state
  logic [LANES-1:0] read_valid;
  word_t read_word;
  logic [LANES-1:0][ADDR_BITS-1:0] read_data;

  // Room for one more beat
  // The read data lives for one cycle only, so a word is read only when the
  // beat already in the read stage and the new one both find room whatever
  // the LSU does.
  logic can_take;
  assign can_take = ~|skid_valid & ~(|out_valid & |read_valid);

  // Scan the word at the replay position
  // The scan stops before a lane whose slot still waits in an intake lane,
  // even when its entry is not squashed yet. An element accepted at a
  // squash's effect edge reaches its entry squashed one edge later, when the
  // scan would otherwise have passed it.
  slot_t position;
  word_t position_word;
  logic [1:0] position_lane;
  logic [LANES-1:0] lane_squashed;
  logic [LANES-1:0] lane_blocked;
  logic [LANES-1:0] lane_offered;
  logic stop;

  assign position_word = position[7:2];
  assign position_lane = position[1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_t lane_slot;
      logic waiting;
      logic held;
      lane_slot = {position_word, 2'(lane)};
      waiting = 1'b0;
      for (int index = 0; index < WAITING; index++) begin
        waiting = waiting | (lane_waiting_valid[index] & (lane_waiting_slot[8*index +: 8] == lane_slot));
      end
      held = hold_all[lane_slot] & ~(~all_performed & (oldest_found == lane_slot));
      lane_squashed[lane] = squashed_all[lane_slot] & (2'(lane) >= position_lane);
      lane_blocked[lane] = (2'(lane) >= position_lane) & (waiting | (squashed_all[lane_slot] & held));
    end
    stop = |lane_blocked;
    lane_offered = lane_squashed & ~lane_blocked & ~(lane_blocked << 1) & ~(lane_blocked << 2) & ~(lane_blocked << 3);
  end

  // Present the offered lanes
  logic present;
  assign present = |lane_offered & can_take;

  // Move the replay position
  // A squash older than the slot that the position would move to, or any
  // squash while the engine is idle, restarts it at the squash slot. The
  // position is compared after this cycle's advance, because lanes of the
  // word presented at the squash's effect edge are removed again. A squash
  // at or after a flush of the same edge is void. The position never stays
  // behind the retire pointer, and a retire too is compared after the
  // advance. The lanes read at this edge stay squashed in the window until
  // the next edge, and a position moved back onto them would read them again.
  // Every choice but the advance comes straight from flops, so the scan of
  // the word only drives the last mux.
  word_t next_word;
  slot_t word_start;
  slot_t retire_end;
  slot_t squash_target;
  logic squash_live;
  logic flush_moves;
  logic retire_moves;
  logic retire_passes_word;
  logic [LANES-1:0] retire_passes_lane;
  logic step;
  slot_t position_next;

  assign next_word = (position_word == word_t'(WORDS - 1)) ? '0 : position_word + 1'b1;
  assign word_start = {next_word, 2'b00};
  assign retire_end = retire_valid_q ? slot_add(pointer, {5'b0, retire_count_q}, WINDOW_DEPTH) : pointer;
  assign squash_target = slot_before(squash_slot_q, retire_end, pointer) ? retire_end : squash_slot_q;

  assign squash_live = squash_valid_q & ~(flush_valid_q & slot_at_or_after(squash_slot_q, flush_slot_q, pointer));
  assign flush_moves = flush_valid_q & slot_at_or_after(position, flush_slot_q, pointer);
  assign retire_moves = slot_before(position, retire_end, pointer);
  assign retire_passes_word = slot_before(word_start, retire_end, pointer);
  assign step = ~|lane_offered | can_take;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      retire_passes_lane[lane] = slot_before({position_word, 2'(lane)}, retire_end, pointer);
    end
  end

  // Settle every outcome but the scan's from flops
  // The scan of the word settles late, so the next position is worked out
  // for each slot that the scan can move to, and the scan only selects one.
  // The outcome while idle is worked out apart, because the window's report
  // of squashed entries is late too and must only drive the last mux.
  slot_t idle_next;
  slot_t hold_next;
  slot_t word_next;
  slot_t stop_next [LANES];

  function automatic slot_t settle(slot_t plain, logic squash_first, logic squash_ok, logic idle,
                                   slot_t squash_slot, logic to_flush, slot_t flush_slot,
                                   logic to_retire, slot_t retire_slot);
    if (squash_ok && (squash_first || idle)) begin
      return squash_slot;
    end else if (to_flush) begin
      return flush_slot;
    end else if (to_retire) begin
      return retire_slot;
    end
    return plain;
  endfunction

  always_comb begin
    idle_next = settle(position, slot_before(squash_slot_q, position, pointer), squash_live, 1'b1,
                       squash_target, flush_moves, flush_slot_q, retire_moves, retire_end);
    hold_next = settle(position, slot_before(squash_slot_q, position, pointer), squash_live, 1'b0,
                       squash_target, flush_moves, flush_slot_q, retire_moves, retire_end);
    word_next = settle(word_start, slot_before(squash_slot_q, word_start, pointer), squash_live, 1'b0,
                       squash_target, flush_moves, flush_slot_q, retire_passes_word, retire_end);
    for (int lane = 0; lane < LANES; lane++) begin
      stop_next[lane] = settle({position_word, 2'(lane)}, slot_before(squash_slot_q, {position_word, 2'(lane)}, pointer), squash_live, 1'b0,
                               squash_target, flush_moves, flush_slot_q, retire_passes_lane[lane], retire_end);
    end
  end

  // Pick the next position with one-hot selects
  // The first blocked lane picks its own candidate directly, so that the
  // late scan does not pass through an encoder and a second mux.
  logic [LANES-1:0] first_blocked;
  logic pick_hold;
  logic pick_word;
  slot_t busy_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_blocked[lane] = lane_blocked[lane] & ~|(lane_blocked & ((LANES'(1) << lane) - 1'b1));
    end
  end

  assign pick_hold = ~step;
  assign pick_word = step & ~stop;

  always_comb begin
    busy_next = ({8{pick_hold}} & hold_next) | ({8{pick_word}} & word_next);
    for (int lane = 0; lane < LANES; lane++) begin
      busy_next = busy_next | ({8{step & first_blocked[lane]}} & stop_next[lane]);
    end
  end

  assign position_next = active ? busy_next : idle_next;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      position <= '0;
    end else begin
      position <= position_next;
    end
  end

  // Read stage
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_valid <= '0;
    end else if (present) begin
      read_valid <= lane_offered & ~lanes_removed(position_word);
    end else begin
      read_valid <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (present) begin
      read_word <= position_word;
    end
  end

  // Mark the read lanes replay issued
  // The window applies them one edge after the read, from these flops, so
  // that the scan never drives the window's entries. A squash or flush at
  // the read edge has already removed its lanes here.
  assign replay_issue_valid = read_valid;
  assign replay_issue_word = read_word;

  // Open the read clocks a cycle ahead
  // A read needs a squashed entry. Every entry squashed in this cycle was
  // left squashed by the last cycle's replay, or was squashed by the squash
  // at the last edge or, carried from an intake lane, by the one before.
  logic squash_seen_q;
  logic read_clock_on_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      squash_seen_q <= 1'b0;
      read_clock_on_q <= 1'b0;
    end else begin
      squash_seen_q <= squash_valid_q;
      read_clock_on_q <= squashed_any | squash_valid_q | squash_seen_q;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      read_clock_open: assert (!present || read_clock_on_q);
    end
  end

  // Replay address banks
  for (genvar bank = 0; bank < LANES; bank++) begin : gen_replay_bank
    replay_sram u_replay_sram (
      .clk               (clk_core),
      .scan_en           (scan_en),
      .write             (replay_write[bank]),
      .write_word        (replay_write_word[6*bank +: 6]),
      .write_data        (replay_write_addr[ADDR_BITS*bank +: ADDR_BITS]),
      .read              (present & lane_offered[bank]),
      .read_clock_enable (read_clock_on_q),
      .read_word         (position_word),
      .read_data         (read_data[bank])
    );
  end

  // Remove squashed and flushed lanes
  logic [LANES-1:0] out_kept;
  logic [LANES-1:0] skid_kept;
  logic [LANES-1:0] read_kept;

  assign out_kept = out_valid & ~lanes_removed(out_word);
  assign skid_kept = skid_valid & ~lanes_removed(skid_word);
  assign read_kept = read_valid & ~lanes_removed(read_word);

  // Front of the output stage
  logic output_free;
  logic [LANES-1:0] front_valid;
  word_t front_word;
  logic [LANES-1:0][ADDR_BITS-1:0] front_addr;
  logic [LANES-1:0] refill_valid;
  logic [LANES-1:0] stall_valid;

  assign output_free = ~|out_valid | lsu_replay_ready;

  always_comb begin
    if (|skid_valid) begin
      front_valid = skid_kept;
      front_word = skid_word;
      front_addr = skid_addr;
      refill_valid = read_kept;
      stall_valid = skid_kept;
    end else begin
      front_valid = read_kept;
      front_word = read_word;
      front_addr = read_data;
      refill_valid = '0;
      stall_valid = read_kept;
    end
  end

  // Valid bits on their own gated clock
  logic valid_clock;

  clock_gate u_output_clock_gate (
    .clk         (clk_core),
    .enable      (|read_valid | |out_valid | |skid_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!core_rst_n) begin
      out_valid <= '0;
      skid_valid <= '0;
    end else if (output_free) begin
      out_valid <= front_valid;
      skid_valid <= refill_valid;
    end else begin
      out_valid <= out_kept;
      skid_valid <= stall_valid;
    end
  end

  // Load the output and skid data through clock gates
  // The ready pin reaches the output data only through its clock gate's
  // enable, one gate from the pin, and never through a data mux. The skid
  // entry takes every read beat, because a beat is read only while the skid
  // entry is empty, so the entry is never full while the read stage is.
  logic out_load;
  logic skid_load;
  logic out_clock;
  logic skid_clock;

  assign out_load = (|out_valid & lsu_replay_ready) | (~|out_valid & (|read_valid | |skid_valid));
  assign skid_load = |read_valid;

  clock_gate u_out_clock_gate (
    .clk         (clk_core),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  clock_gate u_skid_clock_gate (
    .clk         (clk_core),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_word <= front_word;
    out_addr <= front_addr;
  end

  always_ff @(posedge skid_clock) begin
    skid_word <= read_word;
    skid_addr <= read_data;
  end

  // Check that the skid entry and the read stage never hold beats together
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      skid_or_read: assert (!(|skid_valid && |read_valid));
    end
  end

  // Replay port
  assign lsu_replay_valid = out_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lsu_replay_addr[ADDR_BITS*lane +: ADDR_BITS] = out_addr[lane];
      lsu_replay_slot[8*lane +: 8] = {out_word, 2'(lane)};
    end
  end

  // Count the lanes taken
  logic [2:0] taken_lanes;

  always_comb begin
    taken_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_lanes = taken_lanes + {2'b0, lsu_replay_valid[lane]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      event_replay <= '0;
    end else begin
      event_replay <= lsu_replay_ready ? taken_lanes : 3'd0;
    end
  end

endmodule
