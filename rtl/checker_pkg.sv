// Load-order checker shared definitions

package checker_pkg;

  // Sizes
  localparam int SLOT_BITS = 8;
  localparam int EPOCH_BITS = 16;
  localparam int SEQ_BITS = EPOCH_BITS + SLOT_BITS;
  localparam int MAX_DEPTH = 1 << SLOT_BITS;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int ADDR_BITS = 52;
  localparam int LINE_BITS = 46;
  localparam int LINE_OFFSET = 6;
  localparam int BANKSET_BITS = 8;
  localparam int SNOOP_CHANNELS = 2;
  localparam int REPLAY_WORD_BITS = 6;

  // Filter way fields
  localparam int WAY_BITS = 64;
  localparam int ROW_BITS = WAYS * WAY_BITS;
  localparam int TAG_BITS = 38;
  localparam int WAY_TAG_LSB = 0;
  localparam int WAY_VALID_BIT = 38;
  localparam int WAY_SLOT_LSB = 39;
  localparam int WAY_EPOCH_LSB = 47;

  // Window entry states
  localparam logic [1:0] ENTRY_IDLE = 2'd0;
  localparam logic [1:0] ENTRY_PERFORMED = 2'd1;
  localparam logic [1:0] ENTRY_SQUASHED = 2'd2;
  localparam logic [1:0] ENTRY_REPLAY_ISSUED = 2'd3;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [EPOCH_BITS-1:0] epoch_t;
  typedef logic [SEQ_BITS-1:0] seq_t;

  // Functions below take whole words and read part of them, and take depth as
  // an int of which only the low bits matter.
  /* verilator lint_off UNUSEDSIGNAL */

  // Slot range check
  function automatic logic slot_in_range(slot_t slot, int depth);
    return {1'b0, slot} < 9'(depth);
  endfunction

  // Circular slot sum
  // Both operands must be below depth.
  function automatic slot_t slot_add(slot_t slot, slot_t count, int depth);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, slot} + {1'b0, count};
    if (sum >= 9'(depth)) begin
      sum = sum - 9'(depth);
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  // Distance of a slot from a pointer
  function automatic slot_t slot_distance(slot_t slot, slot_t pointer, int depth);
    logic [SLOT_BITS:0] difference;
    difference = {1'b0, slot} - {1'b0, pointer};
    if (slot < pointer) begin
      difference = difference + 9'(depth);
    end
    return difference[SLOT_BITS-1:0];
  endfunction

  // Slot a at or after slot b, counting from pointer
  // Both slots must be live. Comparators only, so no depth is needed.
  function automatic logic slot_at_or_after(slot_t a, slot_t b, slot_t pointer);
    if (b >= pointer) begin
      return (a >= b) || (a < pointer);
    end
    return (a >= b) && (a < pointer);
  endfunction

  // Slot a strictly older than slot b, counting from pointer
  function automatic logic slot_before(slot_t a, slot_t b, slot_t pointer);
    return !slot_at_or_after(a, b, pointer);
  endfunction

  // Lanes of a replay word at or after a slot
  // Bit n stands for slot {word, n}, counting from pointer.
  function automatic logic [LANES-1:0] word_lanes_at_or_after(logic [REPLAY_WORD_BITS-1:0] word, slot_t slot, slot_t pointer);
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = slot_at_or_after({word, 2'(lane)}, slot, pointer);
    end
    return lanes;
  endfunction

  // Thermometer of a slot
  // Bit i is set when i >= slot. The two-level form keeps every bit two gates
  // behind a pair of 4-bit decoders.
  function automatic logic [MAX_DEPTH-1:0] slot_thermometer(slot_t slot);
    logic [15:0] high_greater;
    logic [15:0] high_equal;
    logic [15:0] low_at_or_above;
    logic [MAX_DEPTH-1:0] mask;
    for (int digit = 0; digit < 16; digit++) begin
      high_greater[digit] = 4'(digit) > slot[7:4];
      high_equal[digit] = 4'(digit) == slot[7:4];
      low_at_or_above[digit] = 4'(digit) >= slot[3:0];
    end
    for (int index = 0; index < MAX_DEPTH; index++) begin
      mask[index] = high_greater[index / 16] | (high_equal[index / 16] & low_at_or_above[index % 16]);
    end
    return mask;
  endfunction

  // Slots at or after start, counting from pointer
  // Bit i is set when slot i lies in the circular range from start up to the
  // slot before pointer. Bits at and above depth are clear.
  function automatic logic [MAX_DEPTH-1:0] slot_range_mask(slot_t start, slot_t pointer, int depth);
    logic [MAX_DEPTH-1:0] from_start;
    logic [MAX_DEPTH-1:0] from_pointer;
    logic [MAX_DEPTH-1:0] mask;
    from_start = slot_thermometer(start);
    from_pointer = slot_thermometer(pointer);
    if (start >= pointer) begin
      mask = from_start | ~from_pointer;
    end else begin
      mask = from_start & ~from_pointer;
    end
    for (int index = 0; index < MAX_DEPTH; index++) begin
      if (index >= depth) begin
        mask[index] = 1'b0;
      end
    end
    return mask;
  endfunction

  // Sequence number fields
  function automatic slot_t seq_slot(seq_t seq);
    return seq[SLOT_BITS-1:0];
  endfunction

  function automatic epoch_t seq_epoch(seq_t seq);
    return seq[SEQ_BITS-1:SLOT_BITS];
  endfunction

  // Sequence number of a live slot
  // A slot below the retire pointer's slot belongs to the next turn.
  function automatic seq_t seq_of_slot(slot_t slot, seq_t retire_pointer);
    epoch_t epoch;
    epoch = seq_epoch(retire_pointer);
    if (slot < seq_slot(retire_pointer)) begin
      epoch = epoch + 1'b1;
    end
    return {epoch, slot};
  endfunction

  // Sequence number live against the retire pointer
  function automatic logic seq_live(seq_t seq, seq_t retire_pointer);
    logic same_turn;
    logic next_turn;
    same_turn = (seq_epoch(seq) == seq_epoch(retire_pointer)) && (seq_slot(seq) >= seq_slot(retire_pointer));
    next_turn = (seq_epoch(seq) == epoch_t'(seq_epoch(retire_pointer) + 1'b1)) && (seq_slot(seq) < seq_slot(retire_pointer));
    return same_turn | next_turn;
  endfunction

  // Younger of two sequence numbers
  // A number that is no longer live counts as older than any live one, so a
  // retired youngest number is replaced by b.
  function automatic seq_t younger_of(seq_t a, seq_t b, seq_t retire_pointer);
    slot_t pointer;
    pointer = seq_slot(retire_pointer);
    if (!seq_live(a, retire_pointer)) begin
      return b;
    end
    if (!seq_live(b, retire_pointer)) begin
      return a;
    end
    if (slot_before(seq_slot(a), seq_slot(b), pointer)) begin
      return b;
    end
    return a;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Way parity
  // A way is good when the exclusive OR of all its bits is 0.
  function automatic logic way_parity(logic [WAY_BITS-1:0] way);
    return ^way;
  endfunction

endpackage
