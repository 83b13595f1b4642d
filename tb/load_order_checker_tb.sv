// Load-order checker testbench

`timescale 1ns/1ps

module load_order_checker_tb;

  localparam int LANES          = 4;
  localparam int SLOTS          = 256;
  localparam int MAX_LINES      = 4096;
  localparam int SQUASH_BOUND   = 8;
  localparam int DESIGN_LATENCY = 6;
  localparam int RETIRE_DELAY   = 12;
  localparam int SWEEP_EDGES    = 66;
  localparam int REG_ACK_BOUND  = 8;
  localparam int REG_HANG       = 64;
  localparam int HIST           = 128;
  localparam int MAX_ERRORS     = 25;

  // A generous bound on how long an accepted element can stay on its way to the filter
  localparam int PENDING_SPAN   = 64;

  // Event counters, in register order from INTAKE_COUNT
  localparam int EV_INTAKE    = 0;
  localparam int EV_SNOOP     = 1;
  localparam int EV_SQUASH    = 2;
  localparam int EV_REPLAY    = 3;
  localparam int EV_FULL      = 4;
  localparam int EV_UNTRACKED = 5;
  localparam int EV_RETIRE    = 6;
  localparam int EV_FLUSH     = 7;

  localparam logic [7:0] A_CONTROL    = 8'h00;
  localparam logic [7:0] A_ERROR      = 8'h01;
  localparam logic [7:0] A_STATUS     = 8'h02;
  localparam logic [7:0] A_PARAMETERS = 8'h03;
  localparam logic [7:0] A_COUNTER    = 8'h10;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ---------------------------------------------------------------
  // Ports and design

  logic          clk_core;
  logic          rst_core_n;
  logic          clk_reg;
  logic          rst_reg_n;
  logic [3:0]    lsu_ld_valid;
  logic [3:0]    lsu_ld_ready;
  logic [207:0]  lsu_ld_addr;
  logic [31:0]   lsu_ld_slot;
  logic          lsu_squash_valid;
  logic [7:0]    lsu_squash_slot;
  logic [3:0]    lsu_replay_valid;
  logic          lsu_replay_ready;
  logic [207:0]  lsu_replay_addr;
  logic [31:0]   lsu_replay_slot;
  logic          snoop_l2_valid;
  logic          snoop_l2_ready;
  logic [45:0]   snoop_l2_line;
  logic          snoop_l1_valid;
  logic          snoop_l1_ready;
  logic [45:0]   snoop_l1_line;
  logic          rob_retire_valid;
  logic [2:0]    rob_retire_count;
  logic          rob_flush_valid;
  logic [7:0]    rob_flush_slot;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  load_order_checker dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .lsu_ld_valid     (lsu_ld_valid),
    .lsu_ld_ready     (lsu_ld_ready),
    .lsu_ld_addr      (lsu_ld_addr),
    .lsu_ld_slot      (lsu_ld_slot),
    .lsu_squash_valid (lsu_squash_valid),
    .lsu_squash_slot  (lsu_squash_slot),
    .lsu_replay_valid (lsu_replay_valid),
    .lsu_replay_ready (lsu_replay_ready),
    .lsu_replay_addr  (lsu_replay_addr),
    .lsu_replay_slot  (lsu_replay_slot),
    .snoop_l2_valid   (snoop_l2_valid),
    .snoop_l2_ready   (snoop_l2_ready),
    .snoop_l2_line    (snoop_l2_line),
    .snoop_l1_valid   (snoop_l1_valid),
    .snoop_l1_ready   (snoop_l1_ready),
    .snoop_l1_line    (snoop_l1_line),
    .rob_retire_valid (rob_retire_valid),
    .rob_retire_count (rob_retire_count),
    .rob_flush_valid  (rob_flush_valid),
    .rob_flush_slot   (rob_flush_slot),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------
  // Run options

  string  test_name;
  int     seed;
  bit     trace_on;
  real    period_ns;
  real    reg_period_ns;
  real    reg_phase_ns;

  // ---------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    reg_period_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reg_phase_ns = 0.25 + 0.0371 * (seed % 97);
    clk_reg = 1'b0;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // Count rising edges of clk_core since time 0
  longint edges;
  initial edges = 0;
  always @(posedge clk_core) edges = edges + 1;

  longint reg_edges;
  initial reg_edges = 0;
  always @(posedge clk_reg) reg_edges = reg_edges + 1;

  // ---------------------------------------------------------------
  // Random numbers (xorshift, one stream per clock domain)

  longint unsigned rng_core;
  longint unsigned rng_reg;

  function automatic int unsigned next_core();
    rng_core ^= rng_core << 13;
    rng_core ^= rng_core >> 7;
    rng_core ^= rng_core << 17;
    return rng_core[31:0] ^ rng_core[63:32];
  endfunction

  function automatic int unsigned next_reg();
    rng_reg ^= rng_reg << 13;
    rng_reg ^= rng_reg >> 7;
    rng_reg ^= rng_reg << 17;
    return rng_reg[31:0] ^ rng_reg[63:32];
  endfunction

  // Don't-care fields draw from their own stream, so that the traffic of a run keeps its sequence
  longint unsigned rng_spare;

  function automatic int unsigned next_spare();
    rng_spare ^= rng_spare << 13;
    rng_spare ^= rng_spare >> 7;
    rng_spare ^= rng_spare << 17;
    return rng_spare[31:0] ^ rng_spare[63:32];
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(next_core() % n);
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic int rrnd(int n);
    if (n <= 1)
      return 0;
    return int'(next_reg() % n);
  endfunction

  // ---------------------------------------------------------------
  // Failures and progress

  int errors;

  function automatic void fail(string msg);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("bench: check failed at cycle %0d: %s", edges + 1, msg);
  endfunction

  function automatic void say(string msg);
    $display("bench: [%0d] %s", edges, msg);
  endfunction

  // ---------------------------------------------------------------
  // Window geometry

  int depth;

  longint retired_seq;

  function automatic longint abs_of(int slot);
    int base = int'(retired_seq % depth);
    return retired_seq + longint'((slot - base + depth) % depth);
  endfunction

  function automatic int slot_of(longint abs_pos);
    return int'(abs_pos % depth);
  endfunction

  // ---------------------------------------------------------------
  // Memory: lines with versions, the core's L1 and a producer

  logic [45:0] line_adr [MAX_LINES];
  int          mem_ver [MAX_LINES];
  longint      ver_wseq [MAX_LINES][$];
  bit          held [MAX_LINES];
  bit          evicting [MAX_LINES];
  int          n_lines;
  int          held_count;
  longint      write_count;

  function automatic int new_line(int bank, int set, longint tag);
    int index = n_lines;
    if (n_lines >= MAX_LINES) begin
      fail("line table full");
      return 0;
    end
    n_lines++;
    line_adr[index] = {tag[37:0], set[5:0], bank[1:0]};
    mem_ver[index] = 0;
    ver_wseq[index].delete();
    ver_wseq[index].push_back(0);
    held[index] = 0;
    evicting[index] = 0;
    return index;
  endfunction

  function automatic int fresh_line(int bank, int set);
    longint tag = {next_core(), next_core()} & 64'h3f_ffff_ffff;
    return new_line(bank, set, tag);
  endfunction

  // Read a line through the L1, fetching it when absent
  function automatic int mem_read(int line);
    if (!held[line]) begin
      held[line] = 1;
      held_count++;
    end
    return mem_ver[line];
  endfunction

  function automatic void mem_commit(int line);
    write_count++;
    mem_ver[line]++;
    ver_wseq[line].push_back(write_count);
  endfunction

  function automatic void mem_drop(int line);
    if (held[line])
      held_count--;
    held[line] = 0;
    evicting[line] = 0;
  endfunction

  // ---------------------------------------------------------------
  // Snoop sources

  typedef struct {
    int     line;
    bit     producer;
    longint not_before;
  } snoop_item_t;

  snoop_item_t snoop_q [2][$];
  bit          snoop_v [2];
  int          snoop_pct;
  longint      snoop_last_accept [2];

  function automatic void snoop_push(int channel, int line, longint not_before, bit producer);
    snoop_item_t item;
    item.line = line;
    item.producer = producer;
    item.not_before = not_before;
    snoop_q[channel].push_back(item);
  endfunction

  // Producer: writes data lines, then the flag line of a mailbox
  bit     producer_on;
  int     producer_gap;
  bit     producer_busy;
  longint producer_next;
  int     producer_plan [$];
  int     mailbox_flag [$];
  int     mailbox_data [$][$];

  // L1 evictions
  int     evict_pct;
  int     l1_capacity;
  int     extra_snoop_pct;

  // ---------------------------------------------------------------
  // LSU model

  typedef enum logic [3:0] {
    L_NONE, L_TODO, L_EXEC, L_POOL, L_LANE, L_DONE, L_WAITREP, L_REPEXEC
  } lsu_state_t;

  lsu_state_t  lsu_st [SLOTS];
  bit          lsu_replay [SLOTS];
  int          lsu_line [SLOTS];
  logic [5:0]  lsu_offset [SLOTS];
  int          lsu_ver [SLOTS];
  longint      lsu_done_at [SLOTS];
  bit          lsu_block [SLOTS];
  int          lsu_want_lane [SLOTS];
  int          lsu_exec_lat [SLOTS];
  int          lsu_rep_lat [SLOTS];
  int          lsu_lane_of [SLOTS];
  longint      prog_end;

  int          pool_q [$];

  // Lanes
  bit          lane_busy [LANES];
  int          lane_slot [LANES];
  bit          lane_bogus [LANES];
  logic [7:0]  lane_bogus_slot [LANES];
  logic [51:0] lane_bogus_addr [LANES];
  logic [3:0]  lane_v;

  // LSU knobs
  bit          lsu_auto;
  int          issue_window;
  int          issue_span;
  int          lane_span;
  int          pool_cap;
  int          flag_delay;
  int          prog_window;
  int          exec_rate;
  int          exec_max_lat;
  int          rep_max_lat;
  int          lane_pct;
  bit          lane_by_bank;
  int          line_mode;

  // Directed hooks: offer held elements, or take the beat, in a squash's own cycle
  bit          offer_on_squash;
  bit          rr_on_squash;
  int          hold_on_slot;
  int          parity_slots [$];

  // Replay ready
  int          rr_pct;
  int          rr_force;
  logic        rr_now;
  int          rr_stretch;
  int          rr_left;
  logic        rr_level;
  logic        rr_took_last;
  longint      rr_back_to_back;
  int          rr_run;
  int          rr_longest;

  // ---------------------------------------------------------------
  // ROB model

  bit          rob_auto;
  int          rob_pct;
  int          rob_max;
  longint      rob_hold_at;
  int          flush_pct;
  int          force_retire;
  int          force_flush_slot;
  bit          force_flush;
  int          rob_count_now;
  logic        rob_retire_now;
  logic        rob_flush_now;
  int          rob_flush_slot_now;

  bit          retire_pending;
  int          retire_pending_count;
  bit          flush_pending;
  longint      flush_pending_abs;

  // The ROB sees lsu_squash through a register, one cycle late
  longint      rob_squash_pos;
  longint      rob_squash_next;
  longint      retires_at_limit;
  longint      retires_in_squash;
  bit          squash_into_retire;

  // ---------------------------------------------------------------
  // Reference model of the window

  typedef enum logic [1:0] {R_IDLE, R_PERF, R_SQ, R_RI} ref_state_t;

  ref_state_t  ref_st [SLOTS];
  logic [51:0] ref_addr [SLOTS];
  longint      ref_last_intake [SLOTS];
  longint      ref_first_intake [SLOTS];
  bit          ref_has_intake [SLOTS];
  bit          ref_hold [SLOTS];
  longint      ou_hist [HIST];
  longint      retired_hist [HIST];
  longint      ou_now;
  longint      last_replay_abs;

  typedef struct {
    int     slot;
    longint pos;
    longint t0;
    bit     parity;
  } owed_t;

  owed_t       owed [$];

  typedef struct {
    longint      t0;
    logic [45:0] line;
  } snoop_rec_t;

  snoop_rec_t  snoop_hist [$];

  typedef struct {
    logic [45:0] line;
    longint      youngest;
  } holder_t;

  holder_t     holders [256][$];
  int          bad_ways [256];
  longint      line_last_intake [logic [45:0]];

  // Logs for directed cases
  typedef struct {
    longint edge_q;
    int     slot;
    longint pos;
  } squash_log_t;

  squash_log_t squash_log [$];

  // Replay beats taken, by edge and word
  longint      beat_edges [$];
  int          beat_words [$];

  // Replay lanes taken, each with its slot and address
  typedef struct {
    longint      taken_at;
    int          slot;
    logic [51:0] addr;
  } replay_rec_t;

  replay_rec_t replay_log [$];

  typedef struct {
    longint edge_a;
    longint pos;
  } intake_log_t;

  intake_log_t intake_log [$];

  typedef struct {
    longint t0;
    longint edge_q;
    int     slot;
    int     latency;
  } latency_log_t;

  latency_log_t latency_log [$];
  int           owed_total;
  int           latency_worst;

  // Held replay beat, from the previous cycle
  bit          beat_held;
  bit          beat_prev_v [LANES];
  logic [7:0]  beat_prev_slot [LANES];
  logic [51:0] beat_prev_addr [LANES];
  longint      beat_prev_pos [LANES];
  longint      beat_cut;

  // Hold rule: squash slots known to come from a full set
  bit          full_set_only;

  // Producer/consumer check
  longint      pc_newest;
  longint      pc_checked;
  longint      pc_overwritten;

  // ---------------------------------------------------------------
  // Event counts for the registers

  longint      ev [8];
  bit          count_en;

  // Counter model: value = base + events since the load, the load lying between two snapshots
  logic [31:0] cnt_base [8];
  longint      cnt_from_lo [8];
  longint      cnt_from_hi [8];
  bit          cnt_known [8];

  // ---------------------------------------------------------------
  // Reset and readiness

  bit          core_reset_on;
  longint      core_release_edge;
  longint      ready_seen_edge;
  bit          ready_wait;
  longint      reset_quiet_from;
  int          sweep_worst_late;
  longint      core_reset_count;

  // Trace
  function automatic void trace(string text);
    if (trace_on)
      $display("TRACE %0s", text);
  endfunction

  // ---------------------------------------------------------------
  // Sampled outputs of the current cycle

  logic [3:0]  s_ready;
  logic        s_sq_v;
  logic [7:0]  s_sq_slot;
  logic [3:0]  s_rp_v;
  logic [7:0]  s_rp_slot [LANES];
  logic [51:0] s_rp_addr [LANES];
  logic        s_snoop_ready [2];

  function automatic void sample_outputs();
    s_ready = lsu_ld_ready;
    s_sq_v = lsu_squash_valid;
    s_sq_slot = lsu_squash_slot;
    s_rp_v = lsu_replay_valid;
    for (int l = 0; l < LANES; l++) begin
      s_rp_slot[l] = lsu_replay_slot[8*l +: 8];
      s_rp_addr[l] = lsu_replay_addr[52*l +: 52];
    end
    s_snoop_ready[0] = snoop_l2_ready;
    s_snoop_ready[1] = snoop_l1_ready;
  endfunction

  function automatic logic [51:0] elem_addr(int slot);
    return {line_adr[lsu_line[slot]], lsu_offset[slot]};
  endfunction

  function automatic int bankset_of(logic [51:0] addr);
    return int'(addr[13:6]);
  endfunction

  // ---------------------------------------------------------------
  // Model resets (the LSU and the ROB are reset with the core)

  function automatic void counters_reset();
    for (int c = 0; c < 8; c++) begin
      cnt_base[c] = 32'd0;
      cnt_from_lo[c] = ev[c];
      cnt_from_hi[c] = ev[c];
    end
    count_en = 1;
  endfunction

  function automatic void models_reset();
    retired_seq = 0;
    prog_end = 0;
    for (int s = 0; s < SLOTS; s++) begin
      lsu_st[s] = L_NONE;
      lsu_replay[s] = 0;
      lsu_block[s] = 0;
      lsu_want_lane[s] = -1;
      lsu_exec_lat[s] = -1;
      lsu_rep_lat[s] = -1;
      lsu_lane_of[s] = -1;
      ref_st[s] = R_IDLE;
      ref_has_intake[s] = 0;
      ref_hold[s] = 0;
      ref_last_intake[s] = -NEVER;
      ref_first_intake[s] = -NEVER;
    end
    pool_q.delete();
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 0;
      lane_bogus[l] = 0;
    end
    owed.delete();
    snoop_hist.delete();
    for (int b = 0; b < 256; b++) begin
      holders[b].delete();
      bad_ways[b] = 0;
    end
    line_last_intake.delete();
    for (int h = 0; h < HIST; h++) begin
      ou_hist[h] = 0;
      retired_hist[h] = 0;
    end
    ou_now = 0;
    last_replay_abs = -1;
    beat_held = 0;
    retire_pending = 0;
    flush_pending = 0;
    rr_took_last = 0;
    rob_squash_pos = NEVER;
    rob_squash_next = NEVER;
    force_retire = 0;
    force_flush = 0;
    counters_reset();
  endfunction

  // ---------------------------------------------------------------
  // Line choice for generated programs

  localparam int LM_DIRECTED = 0;
  localparam int LM_RANDOM   = 1;
  localparam int LM_WORKLOAD = 2;

  int pool_lines [$];
  int bank_lines [4][$];
  int line_plan [$];

  function automatic void build_mailboxes(int boxes, int data_per_box, int noise, int sets);
    mailbox_flag.delete();
    mailbox_data.delete();
    pool_lines.delete();
    for (int m = 0; m < boxes; m++) begin
      int data [$];
      int flag = fresh_line(rnd(4), rnd(sets));
      mailbox_flag.push_back(flag);
      pool_lines.push_back(flag);
      for (int d = 0; d < data_per_box; d++) begin
        int line = fresh_line(rnd(4), rnd(sets));
        data.push_back(line);
        pool_lines.push_back(line);
      end
      mailbox_data.push_back(data);
    end
    for (int i = 0; i < noise; i++)
      pool_lines.push_back(fresh_line(rnd(4), rnd(sets)));
  endfunction

  function automatic void build_bank_lines(int per_bank);
    for (int b = 0; b < 4; b++) begin
      bank_lines[b].delete();
      for (int i = 0; i < per_bank; i++)
        bank_lines[b].push_back(fresh_line(b, rnd(64)));
    end
  endfunction

  // A consumer reads a mailbox's flag and then some of its data
  function automatic int next_random_line();
    if (line_plan.size() == 0) begin
      if (mailbox_flag.size() > 0 && chance(60)) begin
        int m = rnd(mailbox_flag.size());
        line_plan.push_back(mailbox_flag[m]);
        for (int d = 0; d < mailbox_data[m].size(); d++) begin
          if (chance(70))
            line_plan.push_back(mailbox_data[m][d]);
          if (chance(20))
            line_plan.push_back(pool_lines[rnd(pool_lines.size())]);
        end
      end else begin
        line_plan.push_back(pool_lines[rnd(pool_lines.size())]);
      end
    end
    return line_plan.pop_front();
  endfunction

  function automatic void new_element(longint pos, int line, logic [5:0] offset);
    int s = slot_of(pos);
    lsu_st[s] = L_TODO;
    lsu_replay[s] = 0;
    lsu_line[s] = line;
    lsu_offset[s] = offset;
    lsu_block[s] = !lsu_auto;
    lsu_want_lane[s] = -1;
    lsu_exec_lat[s] = -1;
    lsu_rep_lat[s] = -1;
    lsu_lane_of[s] = -1;
  endfunction

  function automatic void extend_program();
    if (!lsu_auto || line_mode == LM_DIRECTED)
      return;
    while (prog_end < retired_seq + prog_window) begin
      int s = slot_of(prog_end);
      int line;
      if (lsu_st[s] != L_NONE)
        break;
      if (line_mode == LM_WORKLOAD)
        line = bank_lines[s % 4][rnd(bank_lines[s % 4].size())];
      else
        line = next_random_line();
      new_element(prog_end, line, 6'(rnd(64)));
      prog_end++;
    end
  endfunction

  // ---------------------------------------------------------------
  // LSU: executions, lanes and cancellation

  function automatic void pool_remove(int slot);
    for (int i = 0; i < pool_q.size(); i++)
      if (pool_q[i] == slot) begin
        pool_q.delete(i);
        return;
      end
  endfunction

  function automatic void lane_release(int slot);
    if (lsu_st[slot] == L_LANE && lsu_lane_of[slot] >= 0) begin
      lane_busy[lsu_lane_of[slot]] = 0;
      lsu_lane_of[slot] = -1;
    end
    if (lsu_st[slot] == L_POOL)
      pool_remove(slot);
  endfunction

  function automatic bit is_flag(int line);
    foreach (mailbox_flag[i])
      if (mailbox_flag[i] == line)
        return 1;
    return 0;
  endfunction

  function automatic void start_exec(int slot, longint n);
    int lat = (lsu_exec_lat[slot] >= 0) ? lsu_exec_lat[slot] : rnd(exec_max_lat + 1);
    // a flag read that runs late behind its data reads is the reordering the checker must catch
    if (lsu_exec_lat[slot] < 0 && flag_delay > 0 && is_flag(lsu_line[slot]))
      lat += rnd(flag_delay + 1);
    lsu_st[slot] = L_EXEC;
    lsu_done_at[slot] = n + lat;
  endfunction

  function automatic void lsu_cycle(longint n);
    longint top;
    int todo [$];

    // finish executions; the L1 read happens here
    for (longint k = retired_seq; k < prog_end; k++) begin
      int s = slot_of(k);
      if ((lsu_st[s] == L_EXEC || lsu_st[s] == L_REPEXEC) && lsu_done_at[s] <= n) begin
        lsu_replay[s] = (lsu_st[s] == L_REPEXEC);
        lsu_st[s] = L_POOL;
        lsu_ver[s] = mem_read(lsu_line[s]);
        pool_q.push_back(s);
      end
    end

    // start new executions
    top = lsu_auto ? retired_seq + issue_window : prog_end;
    if (top > prog_end)
      top = prog_end;
    for (longint k = retired_seq; k < top; k++) begin
      int s = slot_of(k);
      if (lsu_st[s] == L_TODO && !lsu_block[s])
        todo.push_back(s);
    end
    if (lsu_auto) begin
      for (int i = 0; i < exec_rate && todo.size() > 0 && pool_q.size() < pool_cap; i++) begin
        int pick = rnd((todo.size() < issue_span) ? todo.size() : issue_span);
        start_exec(todo[pick], n);
        todo.delete(pick);
      end
    end else begin
      foreach (todo[i])
        start_exec(todo[i], n);
    end

    // executions of zero latency finish at once
    for (longint k = retired_seq; k < prog_end; k++) begin
      int s = slot_of(k);
      if ((lsu_st[s] == L_EXEC || lsu_st[s] == L_REPEXEC) && lsu_done_at[s] <= n) begin
        lsu_replay[s] = (lsu_st[s] == L_REPEXEC);
        lsu_st[s] = L_POOL;
        lsu_ver[s] = mem_read(lsu_line[s]);
        pool_q.push_back(s);
      end
    end

    if (offer_on_squash && s_sq_v)
      foreach (pool_q[i])
        if (lsu_want_lane[pool_q[i]] == -2)
          lsu_want_lane[pool_q[i]] = -1;

    // fill free lanes
    for (int l = 0; l < LANES; l++) begin
      int cand [$];
      if (lane_busy[l] || lane_bogus[l])
        continue;
      if (lsu_auto && !chance(lane_pct))
        continue;
      foreach (pool_q[i]) begin
        int s = pool_q[i];
        if (lsu_want_lane[s] == -2 || (lsu_want_lane[s] >= 0 && lsu_want_lane[s] != l))
          continue;
        if (lane_by_bank && (line_adr[lsu_line[s]][1:0] != l[1:0]))
          continue;
        cand.push_back(i);
        if (!lsu_auto)
          break;
      end
      // the oldest candidates first, within a span
      for (int i = 1; i < cand.size(); i++)
        for (int j = i; j > 0 && abs_of(pool_q[cand[j]]) < abs_of(pool_q[cand[j - 1]]); j--) begin
          int t = cand[j];
          cand[j] = cand[j - 1];
          cand[j - 1] = t;
        end
      if (cand.size() > 0) begin
        int index = cand[lsu_auto ? rnd((cand.size() < lane_span) ? cand.size() : lane_span) : 0];
        int s = pool_q[index];
        pool_q.delete(index);
        lsu_st[s] = L_LANE;
        lsu_lane_of[s] = l;
        lane_busy[l] = 1;
        lane_slot[l] = s;
      end
    end
  endfunction

  function automatic void drive_lanes();
    for (int l = 0; l < LANES; l++) begin
      if (lane_bogus[l]) begin
        lane_v[l] = 1'b1;
        lsu_ld_slot[8*l +: 8] = lane_bogus_slot[l];
        lsu_ld_addr[52*l +: 52] = lane_bogus_addr[l];
      end else if (lane_busy[l]) begin
        lane_v[l] = 1'b1;
        lsu_ld_slot[8*l +: 8] = 8'(lane_slot[l]);
        lsu_ld_addr[52*l +: 52] = elem_addr(lane_slot[l]);
      end else begin
        lane_v[l] = 1'b0;
        lsu_ld_slot[8*l +: 8] = 8'(next_core());
        lsu_ld_addr[52*l +: 52] = {next_core(), next_core()};
      end
    end
    lsu_ld_valid = lane_v;
  endfunction

  // After a squash at pos, the LSU cancels what it has not handed over
  function automatic void lsu_squash(longint pos, longint limit);
    longint top = (limit < prog_end) ? limit : prog_end;
    for (longint k = pos; k < top; k++) begin
      int s = slot_of(k);
      case (lsu_st[s])
        L_DONE:
          lsu_st[s] = L_WAITREP;
        L_REPEXEC:
          lsu_st[s] = L_WAITREP;
        L_EXEC, L_POOL, L_LANE: begin
          lane_release(s);
          lsu_st[s] = lsu_replay[s] ? L_WAITREP : L_TODO;
        end
        default: ;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------
  // Producer, L1 evictions and extra snoops

  function automatic void background(longint n);
    while (intake_log.size() > 512)
      void'(intake_log.pop_front());
    while (replay_log.size() > 512)
      void'(replay_log.pop_front());
    if (producer_on && !producer_busy && n >= producer_next && mailbox_flag.size() > 0) begin
      int line;
      if (producer_plan.size() == 0) begin
        int m = rnd(mailbox_flag.size());
        foreach (mailbox_data[m][d])
          if (chance(75))
            producer_plan.push_back(mailbox_data[m][d]);
        producer_plan.push_back(mailbox_flag[m]);
      end
      line = producer_plan.pop_front();
      if (held[line]) begin
        snoop_push(0, line, n + 1, 1);
        producer_busy = 1;
      end else begin
        mem_commit(line);
      end
      producer_next = n + 1 + rnd(producer_gap + 1);
    end

    if (pool_lines.size() > 0) begin
      if (evict_pct > 0 && (chance(evict_pct) || held_count > l1_capacity)) begin
        int line = pool_lines[rnd(pool_lines.size())];
        if (held[line] && !evicting[line]) begin
          evicting[line] = 1;
          snoop_push(1, line, n + 1, 0);
        end
      end
      if (extra_snoop_pct > 0 && chance(extra_snoop_pct))
        snoop_push(rnd(2), pool_lines[rnd(pool_lines.size())], n + 1, 0);
    end

    extend_program();
  endfunction

  // ---------------------------------------------------------------
  // Replay ready and snoop channels

  function automatic void drive_replay_ready();
    if (rr_on_squash && s_sq_v)
      rr_now = 1'b1;
    else if (rr_force >= 0)
      rr_now = rr_force[0];
    else if (rr_stretch > 0) begin
      // hold the level for a stretch, often a long one, since ready is not registered
      if (rr_left == 0) begin
        rr_level = chance(rr_pct);
        rr_left = chance(50) ? 1 : 1 + rnd(rr_stretch);
      end
      rr_left--;
      rr_now = rr_level;
    end else
      rr_now = chance(rr_pct);
    lsu_replay_ready = rr_now;
    if (rr_now)
      rr_run++;
    else
      rr_run = 0;
    if (rr_run > rr_longest)
      rr_longest = rr_run;
  endfunction

  function automatic void drive_snoops(longint n);
    for (int c = 0; c < 2; c++)
      if (!snoop_v[c] && snoop_q[c].size() > 0 && snoop_q[c][0].not_before <= n && chance(snoop_pct))
        snoop_v[c] = 1;
    snoop_l2_valid = snoop_v[0];
    snoop_l1_valid = snoop_v[1];
    snoop_l2_line = snoop_v[0] ? line_adr[snoop_q[0][0].line] : 46'(next_core());
    snoop_l1_line = snoop_v[1] ? line_adr[snoop_q[1][0].line] : 46'(next_core());
  endfunction

  // ---------------------------------------------------------------
  // Filter occupancy, as far as the ports show it

  function automatic void holder_add(logic [45:0] line, longint pos);
    int b = int'(line[7:0]);
    bit found = 0;
    for (int i = holders[b].size() - 1; i >= 0; i--) begin
      if (holders[b][i].youngest + depth < retired_seq) begin
        holders[b].delete(i);
      end else if (holders[b][i].line == line) begin
        if (pos > holders[b][i].youngest)
          holders[b][i].youngest = pos;
        found = 1;
      end
    end
    if (!found) begin
      holder_t h;
      h.line = line;
      h.youngest = pos;
      holders[b].push_back(h);
    end
  endfunction

  // Ways that may be busy with lines other than this one, against the retire pointer at `from`
  function automatic int set_load(int b, logic [45:0] except, longint from);
    int count = bad_ways[b];
    foreach (holders[b][i])
      if (holders[b][i].youngest >= from && holders[b][i].line != except)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------
  // ROB

  longint flush_pick_abs;

  function automatic void rob_cycle(longint n);
    longint start = retired_seq + (retire_pending ? retire_pending_count : 0);
    longint newest_intake = -NEVER;
    bit at_limit = 0;
    int count = 0;

    rob_retire_now = 0;
    rob_flush_now = 0;
    rob_count_now = 0;

    // register this cycle's squash for the next one
    rob_squash_pos = rob_squash_next;
    rob_squash_next = (s_sq_v && s_sq_slot < depth) ? abs_of(s_sq_slot) : NEVER;

    if (force_retire > 0) begin
      count = force_retire;
      force_retire = 0;
    end else if (rob_auto && chance(rob_pct)) begin
      int most = 1 + rnd(rob_max);
      for (longint k = start; count < most; k++) begin
        int s = slot_of(k);
        if (k >= prog_end || k >= rob_hold_at || k >= rob_squash_pos)
          break;
        if (flush_pending && k >= flush_pending_abs)
          break;
        // a slot squashed in an earlier cycle stays held until its next intake
        if (ref_st[s] != R_PERF || lsu_st[s] != L_DONE)
          break;
        if (ref_last_intake[s] > newest_intake)
          newest_intake = ref_last_intake[s];
        if (newest_intake + RETIRE_DELAY > n)
          break;
        if (newest_intake + RETIRE_DELAY == n)
          at_limit = 1;
        count++;
      end
    end
    if (count > 0) begin
      rob_retire_now = 1;
      rob_count_now = count;
      if (at_limit)
        retires_at_limit++;
      if (s_sq_v)
        retires_in_squash++;
    end

    if (force_flush) begin
      force_flush = 0;
      rob_flush_now = 1;
      flush_pick_abs = abs_of(force_flush_slot);
    end else if (rob_auto && flush_pct > 0 && !flush_pending && chance(flush_pct)) begin
      longint low = start + count;
      if (low < prog_end) begin
        rob_flush_now = 1;
        flush_pick_abs = low + rnd(int'(prog_end - low));
      end
    end
    rob_flush_slot_now = rob_flush_now ? slot_of(flush_pick_abs) : 0;

    // drive the count and slot at random while their valid is low
    rob_retire_valid = rob_retire_now;
    rob_retire_count = rob_retire_now ? 3'(rob_count_now) : 3'(next_spare());
    rob_flush_valid = rob_flush_now;
    rob_flush_slot = rob_flush_now ? 8'(rob_flush_slot_now) : 8'(next_spare());
  endfunction

  // ---------------------------------------------------------------
  // Reference checks

  // An older slot not performed after some edge from t0-3 to t0, so performed at t0-2 or later or not at all
  function automatic bit early_loose(longint pos, longint t0);
    for (longint t = t0 - 3; t <= t0; t++)
      if (t >= 0 && ou_hist[t % HIST] < pos)
        return 1;
    return 0;
  endfunction

  function automatic bit full_set_possible(longint n, int slot, longint pos);
    longint intake = ref_last_intake[slot];
    logic [45:0] line = ref_addr[slot][51:6];
    longint from = intake - 3;
    bit early = 0;
    if (intake >= n)
      return 0;
    if (from < n - HIST + 1)
      from = n - HIST + 1;
    for (longint t = from; t < n; t++)
      if (t >= 0 && ou_hist[t % HIST] < pos)
        early = 1;
    // the allocation compares somewhere between the intake and now, against the retire pointer of then
    return early && set_load(int'(line[7:0]), line, retired_hist[(from + 3) % HIST]) >= 4;
  endfunction

  // A squash must name an element that a recent snoop may match, or one that a full set may squash
  function automatic void check_allowed(longint n, int slot, longint pos);
    logic [45:0] line = ref_addr[slot][51:6];
    int b = int'(line[7:0]);
    bit ok = 0;
    if (!ref_has_intake[slot]) begin
      fail($sformatf("squash names slot %0d, which holds no element", slot));
      return;
    end
    foreach (snoop_hist[i]) begin
      longint t0 = snoop_hist[i].t0;
      logic [45:0] snooped = snoop_hist[i].line;
      if (t0 >= n || t0 + SQUASH_BOUND + 1 < n)
        continue;
      if (snooped[7:0] != line[7:0])
        continue;
      // the compare runs in cycle 2, or up to two cycles later when the snoop waits for its bank
      if (ref_first_intake[slot] > t0 + 4)
        continue;
      if (!early_loose(pos, t0))
        continue;
      if (snooped == line || bad_ways[b] > 0)
        ok = 1;
      else if (line_last_intake.exists(snooped) && line_last_intake[snooped] + PENDING_SPAN >= t0
               && ref_last_intake[slot] + PENDING_SPAN >= t0)
        ok = 1;
    end
    if (!ok)
      ok = full_set_possible(n, slot, pos);
    if (!ok)
      fail($sformatf("squash at slot %0d (line %h) matches no recent snoop and no possible full set", slot, line));
  endfunction

  // Producer/consumer: no retired element may hold a version that had been overwritten by a
  // write at or before the newest write that any earlier-retired element observed
  function automatic void check_consumer(int slot);
    int line = lsu_line[slot];
    int version = lsu_ver[slot];
    longint seen = ver_wseq[line][version];
    longint overwritten = (version + 1 < ver_wseq[line].size()) ? ver_wseq[line][version + 1] : NEVER;
    pc_checked++;
    if (overwritten != NEVER)
      pc_overwritten++;
    if (overwritten <= pc_newest)
      fail($sformatf("producer/consumer: slot %0d retired with version %0d of line %h, overwritten by write %0d, after an earlier-retired element had seen write %0d",
                     slot, version, line_adr[line], overwritten, pc_newest));
    if (seen > pc_newest)
      pc_newest = seen;
  endfunction

  function automatic void compute_ou(longint n);
    longint k = retired_seq;
    while (k < retired_seq + depth && ref_st[slot_of(k)] == R_PERF)
      k++;
    ou_now = k;
    ou_hist[n % HIST] = k;
    retired_hist[n % HIST] = retired_seq;
  endfunction

  function automatic void count_event(int c, int amount);
    if (count_en)
      ev[c] += amount;
  endfunction

  // ---------------------------------------------------------------
  // Output checks before the cycle's decisions

  logic [45:0] snoop_line_now [2];

  function automatic void check_outputs(longint n);
    int word = -1;

    if (s_sq_v && s_sq_slot >= depth)
      fail($sformatf("squash slot %0d outside the window", s_sq_slot));

    for (int c = 0; c < 2; c++)
      if (snoop_last_accept[c] == n - 1 && s_snoop_ready[c])
        fail($sformatf("snoop channel %s ready in the cycle after it took a snoop", c == 0 ? "L2" : "L1"));

    for (int l = 0; l < LANES; l++) begin
      if (!s_rp_v[l])
        continue;
      if (s_rp_slot[l][1:0] != l[1:0])
        fail($sformatf("replay lane %0d carries slot %0d", l, s_rp_slot[l]));
      if (word >= 0 && s_rp_slot[l][7:2] != word[5:0])
        fail("replay beat mixes words");
      word = int'(s_rp_slot[l][7:2]);
      if (s_rp_slot[l] >= depth)
        fail($sformatf("replay slot %0d outside the window", s_rp_slot[l]));
      else if (ref_hold[s_rp_slot[l]] && ou_hist[(n - 1) % HIST] < abs_of(s_rp_slot[l]))
        fail($sformatf("replay of slot %0d, squashed for a full set, while an older slot is not performed", s_rp_slot[l]));
    end

    // a held beat keeps exactly the lanes that no squash or flush removed; with none left, a new beat may follow
    if (beat_held) begin
      bit kept = 0;
      for (int l = 0; l < LANES; l++)
        if (beat_prev_v[l] && beat_prev_pos[l] < beat_cut)
          kept = 1;
      for (int l = 0; l < LANES; l++) begin
        bit stays = beat_prev_v[l] && beat_prev_pos[l] < beat_cut;
        if (s_rp_v[l] && kept) begin
          if (!beat_prev_v[l] || s_rp_slot[l] != beat_prev_slot[l] || s_rp_addr[l] != beat_prev_addr[l])
            fail($sformatf("replay lane %0d changed while its beat was held", l));
          else if (!stays)
            fail($sformatf("replay lane %0d (slot %0d) kept after a squash or flush at or before it", l, s_rp_slot[l]));
        end else if (!s_rp_v[l] && stays) begin
          fail($sformatf("held replay lane %0d (slot %0d) dropped before it was taken", l, beat_prev_slot[l]));
        end
      end
    end

    if (ready_wait) begin
      bit any = (s_ready != 0) || s_snoop_ready[0] || s_snoop_ready[1];
      bit all = (s_ready == 4'hf) && s_snoop_ready[0] && s_snoop_ready[1];
      if (any && n < core_release_edge + SWEEP_EDGES)
        fail($sformatf("ready high %0d edges after rst_core_n rose, before the clear sweep ended", n - core_release_edge));
      if (s_sq_v || s_rp_v != 0)
        fail("squash or replay valid during the clear sweep");
      if (all) begin
        ready_wait = 0;
        ready_seen_edge = n;
        if (n - core_release_edge - SWEEP_EDGES > sweep_worst_late)
          sweep_worst_late = int'(n - core_release_edge - SWEEP_EDGES);
      end else if (n > core_release_edge + SWEEP_EDGES + 2) begin
        fail($sformatf("ready still low %0d edges after rst_core_n rose", n - core_release_edge));
        ready_wait = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Transfers at the edge that ends this cycle

  function automatic void do_replay(longint n);
    int order [$];
    longint pos [LANES];

    for (int l = 0; l < LANES; l++)
      if (s_rp_v[l] && s_rp_slot[l] < depth) begin
        int at = 0;
        pos[l] = abs_of(s_rp_slot[l]);
        while (at < order.size() && pos[order[at]] < pos[l])
          at++;
        order.insert(at, l);
      end

    foreach (order[i]) begin
      int l = order[i];
      int s = s_rp_slot[l];
      count_event(EV_REPLAY, 1);
      trace($sformatf("%0d REPLAY %0d %0h %0h", n, l, s, s_rp_addr[l]));
      replay_log.push_back('{n, s, s_rp_addr[l]});
      if (ref_st[s] != R_SQ) begin
        fail($sformatf("replay of slot %0d, which is not squashed (state %s)", s, ref_st[s].name()));
      end else begin
        if (s_rp_addr[l] != ref_addr[s])
          fail($sformatf("replay of slot %0d carries address %h, its last intake had %h", s, s_rp_addr[l], ref_addr[s]));
        if (pos[l] <= last_replay_abs) begin
          fail($sformatf("replay of slot %0d out of order", s));
        end else begin
          longint from = (last_replay_abs + 1 > retired_seq) ? last_replay_abs + 1 : retired_seq;
          for (longint k = from; k < pos[l]; k++)
            if (ref_st[slot_of(k)] == R_SQ) begin
              fail($sformatf("replay of slot %0d passes squashed slot %0d", s, slot_of(k)));
              break;
            end
          last_replay_abs = pos[l];
        end
        ref_st[s] = R_RI;
        ref_hold[s] = 0;
      end

      // the LSU ignores replays of what a flush sampled last cycle discarded
      if (flush_pending && pos[l] >= flush_pending_abs)
        continue;
      if (lsu_st[s] == L_WAITREP) begin
        int lat = (lsu_rep_lat[s] >= 0) ? lsu_rep_lat[s] : rnd(rep_max_lat + 1);
        lsu_st[s] = L_REPEXEC;
        lsu_done_at[s] = n + 1 + lat;
      end else if (ref_st[s] == R_RI) begin
        fail($sformatf("bench: replay of slot %0d, which the LSU does not wait for", s));
      end
    end
  endfunction

  function automatic void do_flush_effect(longint n, longint from);
    for (longint k = from; k < retired_seq + depth; k++) begin
      int s = slot_of(k);
      ref_st[s] = R_IDLE;
      ref_has_intake[s] = 0;
      ref_hold[s] = 0;
    end
    for (int i = owed.size() - 1; i >= 0; i--)
      if (owed[i].pos >= from)
        owed.delete(i);
    if (last_replay_abs >= from)
      last_replay_abs = from - 1;
  endfunction

  function automatic void do_intake(longint n, int l, logic [3:0] taken);
    logic [7:0]  s = lsu_ld_slot[8*l +: 8];
    logic [51:0] addr = lsu_ld_addr[52*l +: 52];
    bit bogus = lane_bogus[l];
    bit illegal = 0;

    count_event(EV_INTAKE, 1);
    trace($sformatf("%0d INTAKE %0d %0h %0h", n, l, s, addr));

    if (s >= depth)
      illegal = 1;
    for (int j = 0; j < l; j++)
      if (taken[j] && lsu_ld_slot[8*j +: 8] == s)
        illegal = 1;
    if (!illegal && (ref_st[s] == R_PERF || ref_st[s] == R_SQ))
      illegal = 1;

    if (bogus)
      lane_bogus[l] = 0;
    else begin
      lsu_st[s] = L_DONE;
      lsu_lane_of[s] = -1;
      lane_busy[l] = 0;
    end

    if (illegal) begin
      if (!bogus)
        fail($sformatf("bench: the LSU handed over slot %0d in state %s", s, ref_st[s].name()));
      return;
    end
    if (bogus)
      fail($sformatf("bench: the planned error intake of slot %0d was legal", s));

    ref_st[s] = R_PERF;
    ref_addr[s] = addr;
    ref_last_intake[s] = n;
    if (!ref_has_intake[s]) begin
      ref_first_intake[s] = n;
      ref_has_intake[s] = 1;
    end
    holder_add(addr[51:6], abs_of(s));
    line_last_intake[addr[51:6]] = n;
    begin
      intake_log_t rec;
      rec.edge_a = n;
      rec.pos = abs_of(s);
      intake_log.push_back(rec);
    end
  endfunction

  function automatic void do_squash(longint n, longint flush_from);
    int s = s_sq_slot;
    longint pos;
    longint limit;
    squash_log_t entry;

    count_event(EV_SQUASH, 1);
    trace($sformatf("%0d SQUASH %0h", n, s));
    if (s >= depth)
      return;
    pos = abs_of(s);
    entry.edge_q = n;
    entry.slot = s;
    entry.pos = pos;
    squash_log.push_back(entry);

    // a squash at or after a flush taking effect now is dropped by the LSU
    if (pos < flush_from)
      check_allowed(n, s, pos);

    // the ROB may have sampled these retires before it could see the squash
    if (pos < flush_from) begin
      longint reach = retired_seq + (retire_pending ? retire_pending_count : 0) + (rob_retire_now ? rob_count_now : 0);
      if (pos < reach) begin
        fail($sformatf("squash at slot %0d names a slot whose retire the ROB sampled before it could see the squash (retire rule kept)", s));
        squash_into_retire = 1;
      end
    end

    for (int i = owed.size() - 1; i >= 0; i--)
      if (owed[i].t0 < n && pos <= owed[i].pos) begin
        latency_log_t rec;
        rec.t0 = owed[i].t0;
        rec.edge_q = n;
        rec.slot = owed[i].slot;
        rec.latency = int'(n - 1 - owed[i].t0);
        latency_log.push_back(rec);
        if (rec.latency > latency_worst)
          latency_worst = rec.latency;
        owed.delete(i);
      end

    if (pos >= flush_from)
      return;
    limit = retired_seq + depth;
    if (flush_from < limit)
      limit = flush_from;
    for (longint k = pos; k < limit; k++) begin
      int t = slot_of(k);
      if (ref_st[t] == R_PERF || ref_st[t] == R_RI)
        ref_st[t] = R_SQ;
    end
    lsu_squash(pos, limit);
    if (pos <= last_replay_abs)
      last_replay_abs = pos - 1;
    if (full_set_only || s == hold_on_slot)
      ref_hold[s] = 1;
  endfunction

  function automatic void do_retire_effect(longint n);
    for (int i = 0; i < retire_pending_count; i++) begin
      int s = slot_of(retired_seq);
      if (ref_st[s] != R_PERF || lsu_st[s] != L_DONE) begin
        if (!expect_errors && !squash_into_retire)
          fail($sformatf("bench: the ROB retired slot %0d in state %s", s, ref_st[s].name()));
      end else begin
        check_consumer(s);
      end
      lane_release(s);
      lsu_st[s] = L_NONE;
      ref_st[s] = R_IDLE;
      ref_has_intake[s] = 0;
      ref_hold[s] = 0;
      retired_seq++;
    end
    for (int i = owed.size() - 1; i >= 0; i--)
      if (owed[i].pos < retired_seq) begin
        fail($sformatf("slot %0d retired while the snoop at cycle %0d still owed its squash", owed[i].slot, owed[i].t0));
        owed.delete(i);
      end
    retire_pending = 0;
  endfunction

  int snoop_ids;
  int reread_count;

  function automatic void do_snoop(longint n, int c);
    snoop_item_t item = snoop_q[c].pop_front();
    logic [45:0] line = line_adr[item.line];
    int b = int'(line[7:0]);
    snoop_rec_t rec;

    snoop_v[c] = 0;
    snoop_last_accept[c] = n;
    snoop_ids++;
    count_event(EV_SNOOP, 1);
    trace($sformatf("%0d SNOOP %s %0h", n, c == 0 ? "L2" : "L1", line));

    // an invalidation commits the write behind it; both drop the line from the L1
    if (c == 0) begin
      mem_commit(item.line);
      if (item.producer)
        producer_busy = 0;
    end
    mem_drop(item.line);

    // the LSU reads again what it holds of this line
    for (int l = 0; l < LANES; l++)
      if (lane_busy[l] && lsu_line[lane_slot[l]] == item.line) begin
        lsu_ver[lane_slot[l]] = mem_read(item.line);
        reread_count++;
      end
    foreach (pool_q[i])
      if (lsu_line[pool_q[i]] == item.line)
        lsu_ver[pool_q[i]] = mem_read(item.line);

    rec.t0 = n;
    rec.line = line;
    snoop_hist.push_back(rec);
    while (snoop_hist.size() > 0 && snoop_hist[0].t0 + SQUASH_BOUND + 2 < n)
      void'(snoop_hist.pop_front());

    // every early element of the line accepted so far is owed a squash
    for (longint k = retired_seq; k < retired_seq + depth; k++) begin
      int s = slot_of(k);
      if (ref_st[s] == R_PERF && ref_addr[s][51:6] == line && ou_now < k) begin
        owed_t o;
        o.slot = s;
        o.pos = k;
        o.t0 = n;
        o.parity = 0;
        owed.push_back(o);
        owed_total++;
      end
    end

    // entries that point at a way with bad parity are matched by every snoop of the set
    foreach (parity_slots[i]) begin
      int s = parity_slots[i];
      longint k = abs_of(s);
      if (ref_st[s] == R_PERF && bankset_of(ref_addr[s]) == b && ou_now < k && ref_addr[s][51:6] != line) begin
        owed_t o;
        o.slot = s;
        o.pos = k;
        o.t0 = n;
        o.parity = 1;
        owed.push_back(o);
        owed_total++;
      end
    end
  endfunction

  function automatic void check_deadlines(longint n);
    for (int i = owed.size() - 1; i >= 0; i--)
      if (n >= owed[i].t0 + SQUASH_BOUND + 1) begin
        string way_note = "";
        if (owed[i].parity)
          way_note = " (on a way with bad parity)";
        fail($sformatf("snoop at cycle %0d owed a squash at or before slot %0d%s, none within %0d cycles",
                       owed[i].t0, owed[i].slot, way_note, SQUASH_BOUND));
        owed.delete(i);
      end
  endfunction

  function automatic void do_flush_sample(longint n);
    longint from = flush_pick_abs;
    count_event(EV_FLUSH, 1);
    trace($sformatf("%0d FLUSH %0h", n, slot_of(from)));
    flush_pending = 1;
    flush_pending_abs = from;
    for (longint k = from; k < prog_end; k++) begin
      int s = slot_of(k);
      lane_release(s);
      lsu_st[s] = L_NONE;
    end
    if (prog_end > from)
      prog_end = from;
  endfunction

  function automatic void do_retire_sample(longint n);
    count_event(EV_RETIRE, rob_count_now);
    trace($sformatf("%0d RETIRE %0d", n, rob_count_now));
    retire_pending = 1;
    retire_pending_count = rob_count_now;
  endfunction

  function automatic void resolve(longint n);
    logic [3:0] taken = lane_v & s_ready;
    bit take_beat = (s_rp_v != 0) && rr_now;
    bit snoop_taken [2];
    longint flush_from = NEVER;

    snoop_taken[0] = snoop_v[0] && s_snoop_ready[0];
    snoop_taken[1] = snoop_v[1] && s_snoop_ready[1];

    if (take_beat) begin
      if (rr_took_last)
        rr_back_to_back++;
      for (int l = 0; l < LANES; l++)
        if (s_rp_v[l]) begin
          beat_edges.push_back(n);
          beat_words.push_back(int'(s_rp_slot[l][7:2]));
          break;
        end
      while (beat_edges.size() > 256) begin
        void'(beat_edges.pop_front());
        void'(beat_words.pop_front());
      end
      do_replay(n);
    end
    rr_took_last = take_beat;

    if (flush_pending) begin
      flush_from = flush_pending_abs;
      do_flush_effect(n, flush_from);
    end

    for (int l = 0; l < LANES; l++)
      if (taken[l])
        do_intake(n, l, taken);

    beat_cut = flush_from;
    if (s_sq_v) begin
      do_squash(n, flush_from);
      if (s_sq_slot < depth && abs_of(s_sq_slot) < beat_cut)
        beat_cut = abs_of(s_sq_slot);
    end
    flush_pending = 0;

    if (retire_pending)
      do_retire_effect(n);

    compute_ou(n);

    for (int c = 0; c < 2; c++)
      if (snoop_taken[c])
        do_snoop(n, c);

    check_deadlines(n);

    if (rob_flush_now)
      do_flush_sample(n);
    if (rob_retire_now)
      do_retire_sample(n);

    // a beat left on the port must stay as it is
    beat_held = (s_rp_v != 0) && !rr_now;
    for (int l = 0; l < LANES; l++) begin
      beat_prev_v[l] = s_rp_v[l];
      beat_prev_slot[l] = s_rp_slot[l];
      beat_prev_addr[l] = s_rp_addr[l];
      beat_prev_pos[l] = (s_rp_slot[l] < depth) ? abs_of(s_rp_slot[l]) : 0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Reset probing: nothing may be taken, so the inputs are driven at random

  function automatic void reset_step(longint n);
    if (n >= reset_quiet_from) begin
      if (s_ready != 0 || s_snoop_ready[0] || s_snoop_ready[1])
        fail("a ready output is high while rst_core_n is asserted");
      if (s_sq_v || s_rp_v != 0)
        fail("squash or replay valid while rst_core_n is asserted");
    end
    lsu_ld_valid = 4'(next_core());
    lsu_ld_slot = next_core();
    lsu_ld_addr = {next_core(), next_core(), next_core(), next_core(), next_core(), next_core(), next_core()};
    snoop_l2_valid = 1'b1;
    snoop_l1_valid = 1'b1;
    snoop_l2_line = 46'({next_core(), next_core()});
    snoop_l1_line = 46'({next_core(), next_core()});
    rob_retire_valid = next_core() % 2;
    rob_retire_count = 3'(next_core());
    rob_flush_valid = next_core() % 2;
    rob_flush_slot = 8'(next_core());
    lsu_replay_ready = next_core() % 2;
    lane_v = 4'b0;
    rr_now = 0;
    rob_retire_now = 0;
    rob_flush_now = 0;
  endfunction

  // ---------------------------------------------------------------
  // One cycle of the core side, in the middle of the cycle

  // gate-level runs start bench variables at random, so the engine waits for the main block
  bit engine_on = 1'b0;
  bit expect_errors;
  longint engine_cycles;

  function automatic void core_step();
    longint n = edges + 1;
    if (!engine_on)
      return;
    sample_outputs();
    if (!rst_core_n) begin
      reset_step(n);
      return;
    end
    engine_cycles++;
    check_outputs(n);
    lsu_cycle(n);
    drive_lanes();
    drive_replay_ready();
    drive_snoops(n);
    rob_cycle(n);
    resolve(n);
    background(n);
  endfunction

  always @(negedge clk_core) core_step();

  // ---------------------------------------------------------------
  // Register port driver: four-phase handshake on clk_reg

  longint xfer_ev_req [8];
  longint xfer_ev_ack [8];
  longint xfer_ret_req;
  longint xfer_ret_ack;
  longint xfer_req_edge;
  longint xfer_ack_edge;
  int     xfer_waited;
  int     reg_reset_count;
  bit     reg_probe;
  longint reg_ops;

  task automatic reg_xfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit ok);
    longint core_resets;
    int reg_resets;
    bit clean;
    int waited;

    @(negedge clk_reg);
    core_resets = core_reset_count;
    reg_resets = reg_reset_count;
    clean = rst_core_n && rst_reg_n;
    reg_addr = addr;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    xfer_req_edge = edges;
    xfer_ret_req = retired_seq;
    for (int c = 0; c < 8; c++)
      xfer_ev_req[c] = ev[c];
    reg_ops++;

    ok = 0;
    rdata = 32'd0;
    waited = 0;
    while (waited < REG_HANG) begin
      @(negedge clk_reg);
      waited++;
      if (reg_reset_count != reg_resets)
        break;
      if (reg_ack) begin
        ok = 1;
        break;
      end
    end
    xfer_waited = waited;
    if (reg_reset_count != reg_resets)
      return;
    if (!ok) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles (address %h)", REG_HANG, addr));
      reg_req = 1'b0;
      return;
    end

    // ack is registered within 8 edges of the edge that first samples req
    clean = clean && core_resets == core_reset_count && rst_core_n && !core_reset_on;
    if (clean && waited > REG_ACK_BOUND + 1)
      fail($sformatf("reg_ack after %0d clk_reg cycles (address %h)", waited, addr));
    rdata = reg_rdata;
    if (write && rdata != 32'd0)
      fail($sformatf("reg_rdata %h for a write", rdata));
    xfer_ack_edge = edges;
    xfer_ret_ack = retired_seq;
    for (int c = 0; c < 8; c++)
      xfer_ev_ack[c] = ev[c];

    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < REG_HANG) begin
      if (reg_rdata != rdata)
        fail("reg_rdata changed while reg_ack was high");
      @(negedge clk_reg);
      waited++;
      if (reg_reset_count != reg_resets)
        return;
    end
    if (reg_ack)
      fail("reg_ack stuck high after reg_req fell");
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] q);
    bit ok;
    reg_xfer(1'b0, addr, 32'd0, q, ok);
  endtask

  task automatic reg_store(input logic [7:0] addr, input logic [31:0] d);
    logic [31:0] q;
    bit ok;
    reg_xfer(1'b1, addr, d, q, ok);
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] q;
    reg_read(addr, q);
    if (q !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, q, expected));
  endtask

  // A counter read must lie between the counts at the request and at the acknowledge
  task automatic check_counter(input int c, input string what);
    logic [31:0] q;
    logic [31:0] low;
    logic [31:0] span;
    reg_read(A_COUNTER + 8'(c), q);
    if (!cnt_known[c])
      return;
    low = cnt_base[c] + 32'(xfer_ev_req[c] - cnt_from_hi[c]);
    span = 32'((xfer_ev_ack[c] - cnt_from_lo[c]) - (xfer_ev_req[c] - cnt_from_hi[c]));
    if (q - low > span)
      fail($sformatf("%s: counter %0d reads %0d, expected %0d to %0d", what, c, q, low, low + span));
  endtask

  task automatic load_counter(input int c, input logic [31:0] value);
    reg_store(A_COUNTER + 8'(c), value);
    cnt_base[c] = value;
    cnt_from_lo[c] = xfer_ev_req[c];
    cnt_from_hi[c] = xfer_ev_ack[c];
  endtask

  task automatic check_status(input string what);
    logic [31:0] q;
    longint seen;
    reg_read(A_STATUS, q);
    seen = longint'(q[31:16]) * depth + longint'(q[15:8]);
    if (!q[0])
      fail($sformatf("%s: STATUS.READY clear", what));
    if (q[7:1] != 0)
      fail($sformatf("%s: STATUS reserved bits %h", what, q));
    if (seen < (xfer_ret_req % (longint'(65536) * depth)) || seen > (xfer_ret_ack % (longint'(65536) * depth)))
      fail($sformatf("%s: STATUS retire pointer %0d:%0d, expected position %0d to %0d",
                     what, q[31:16], q[15:8], xfer_ret_req, xfer_ret_ack));
  endtask

  task automatic check_error(input logic [31:0] expected, input string what);
    check_reg(A_ERROR, expected, what);
  endtask

  // Every counter, STATUS, CONTROL and ERROR once the traffic has drained
  task automatic check_all_registers(input string what);
    for (int c = 0; c < 8; c++)
      check_counter(c, what);
    check_status(what);
    check_reg(A_CONTROL, {31'd0, count_en}, what);
  endtask

  // ---------------------------------------------------------------
  // Resets

  function automatic real core_offset();
    return 0.01 + (period_ns / 2.0 - 0.03) * real'(rnd(1000)) / 1000.0;
  endfunction

  function automatic void check_core_outputs_low(string what);
    if (lsu_ld_ready !== 4'b0 || snoop_l2_ready !== 1'b0 || snoop_l1_ready !== 1'b0)
      fail($sformatf("%s: a ready output did not fall at once", what));
    if (lsu_squash_valid !== 1'b0 || lsu_replay_valid !== 4'b0)
      fail($sformatf("%s: squash or replay valid did not fall at once", what));
  endfunction

  logic req_at_core_reset;
  logic ack_at_core_reset;

  // Assert at a random point in the first half of a cycle, so the engine's next step sees it
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_offset());
    req_at_core_reset = reg_req;
    ack_at_core_reset = reg_ack;
    rst_core_n = 1'b0;
    core_reset_on = 1;
    core_reset_count++;
    #0.001;
    check_core_outputs_low("rst_core_n asserted");
    trace($sformatf("%0d CORE_RESET 1", edges + 1));
    models_reset();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_offset());
    rst_core_n = 1'b1;
    core_reset_on = 0;
    core_release_edge = edges + 1;
    ready_wait = 1;
    trace($sformatf("%0d CORE_RESET 0", edges + 1));
  endtask

  // Held for exactly len rising edges of clk_core
  task automatic core_reset(input int len);
    core_reset_assert();
    repeat (len - 1) @(posedge clk_core);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    @(posedge clk_reg);
    #(0.01 + 0.001 * rnd(4000));
    rst_reg_n = 1'b0;
    reg_reset_count++;
    reg_req = 1'b0;
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall at once when rst_reg_n was asserted");
  endtask

  task automatic reg_reset_release();
    @(posedge clk_reg);
    #(0.01 + 0.001 * rnd(4000));
    rst_reg_n = 1'b1;
  endtask

  // No acknowledge while the port is in reset
  always @(negedge clk_reg)
    if (engine_on && !rst_reg_n && reg_probe && reg_ack)
      fail("reg_ack high while rst_reg_n is asserted");

  // No rising acknowledge while the core is in reset
  longint req_in_core_reset;
  longint ack_rises;

  always @(posedge reg_ack) begin
    ack_rises++;
    if (engine_on && $realtime > 1.0 && rst_core_n === 1'b0)
      fail("reg_ack rose while rst_core_n is asserted");
  end

  always @(negedge clk_reg)
    if (engine_on && rst_core_n === 1'b0 && reg_req === 1'b1)
      req_in_core_reset++;

  // Arm the replay macros' write clock check
  // The clock gates stay forced on until the synchronized core reset is
  // released, two or three edges after rst_core_n rises, so the check starts
  // at the fourth edge. The count steps at the edge that the model samples,
  // so that edge itself may go unchecked.
  int core_released_edges;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_released_edges <= 0;
    else if (core_released_edges < 4)
      core_released_edges <= core_released_edges + 1;

  // List the inputs, because an always @* never wakes for this package write
  always @(engine_on or rst_core_n or scan_en or core_released_edges)
    replay_macro_check::write_clock_checked = engine_on && rst_core_n === 1'b1 && scan_en === 1'b0
                                              && core_released_edges >= 4;

  // ---------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(input int k);
    repeat (k) @(posedge clk_core);
    #0.01;
  endtask

  task automatic wait_ready(input string what);
    int guard = 0;
    while ((ready_wait || core_reset_on) && guard < 400) begin
      wait_cycles(1);
      guard++;
    end
    if (ready_wait)
      fail($sformatf("%s: ready never returned after reset", what));
  endtask

  function automatic void knobs_default();
    lsu_auto = 0;
    line_mode = LM_DIRECTED;
    issue_window = 64;
    issue_span = 1 << 20;
    lane_span = 1 << 20;
    pool_cap = 1 << 20;
    flag_delay = 0;
    prog_window = 96;
    exec_rate = 4;
    exec_max_lat = 2;
    rep_max_lat = 2;
    lane_pct = 100;
    lane_by_bank = 0;
    rr_pct = 100;
    rr_force = -1;
    rr_stretch = 0;
    rr_left = 0;
    rob_auto = 1;
    rob_pct = 100;
    rob_max = 7;
    rob_hold_at = NEVER;
    flush_pct = 0;
    snoop_pct = 100;
    producer_on = 0;
    producer_gap = 8;
    evict_pct = 0;
    extra_snoop_pct = 0;
    l1_capacity = 1 << 20;
    full_set_only = 0;
    expect_errors = 0;
    offer_on_squash = 0;
    rr_on_squash = 0;
    hold_on_slot = -1;
    parity_slots.delete();
  endfunction

  // Directed programs: elements are appended and held until released
  function automatic longint add_elem(int line, int offset);
    longint pos = prog_end;
    int s = slot_of(pos);
    if (pos >= retired_seq + depth || lsu_st[s] != L_NONE) begin
      fail("bench: directed program does not fit the window");
      return pos;
    end
    new_element(pos, line, 6'(offset));
    prog_end++;
    return pos;
  endfunction

  function automatic void issue(longint pos, int lane, int lat);
    int s = slot_of(pos);
    lsu_block[s] = 0;
    lsu_want_lane[s] = lane;
    lsu_exec_lat[s] = lat;
  endfunction

  function automatic bit performed(longint pos);
    return pos < retired_seq || ref_st[slot_of(pos)] == R_PERF;
  endfunction

  task automatic wait_performed(input longint pos, input int timeout, input string what);
    int guard = 0;
    while (!performed(pos) && guard < timeout) begin
      wait_cycles(1);
      guard++;
    end
    if (!performed(pos))
      fail($sformatf("%s: element %0d (slot %0d) not performed after %0d cycles", what, pos, slot_of(pos), timeout));
  endtask

  function automatic bit lsu_quiet(bit allow_waiting = 0);
    for (int l = 0; l < LANES; l++)
      if (lane_busy[l] || lane_bogus[l])
        return 0;
    if (pool_q.size() > 0 || snoop_q[0].size() > 0 || snoop_q[1].size() > 0 || owed.size() > 0)
      return 0;
    for (longint k = retired_seq; k < prog_end; k++) begin
      lsu_state_t st = lsu_st[slot_of(k)];
      if (st == L_EXEC || st == L_REPEXEC || (st == L_WAITREP && !allow_waiting))
        return 0;
      if (st == L_TODO && !lsu_block[slot_of(k)])
        return 0;
    end
    return 1;
  endfunction

  // Wait until nothing moves at the ports for `quiet` cycles
  task automatic settle(input int quiet, input int timeout, input string what, input bit allow_waiting = 0);
    int still = 0;
    int guard = 0;
    longint last = ev[EV_INTAKE] + ev[EV_REPLAY] + ev[EV_SQUASH] + ev[EV_SNOOP];
    while (still < quiet && guard < timeout) begin
      longint now_count;
      wait_cycles(1);
      guard++;
      now_count = ev[EV_INTAKE] + ev[EV_REPLAY] + ev[EV_SQUASH] + ev[EV_SNOOP];
      if (now_count != last || !lsu_quiet(allow_waiting) || lsu_ld_valid != 0 || (lsu_replay_valid != 0 && !allow_waiting))
        still = 0;
      else
        still++;
      last = now_count;
    end
    if (still < quiet)
      fail($sformatf("%s: traffic did not settle", what));
  endtask

  bit draining;

  // Stop new work, release what is held back and let the ROB retire everything; traffic stays stopped
  task automatic drain(input string what, input int timeout);
    int guard = 0;
    draining = 1;
    producer_on = 0;
    evict_pct = 0;
    extra_snoop_pct = 0;
    flush_pct = 0;
    prog_window = 0;
    rob_hold_at = NEVER;
    rr_force = -1;
    if (rr_pct < 50)
      rr_pct = 50;
    for (longint k = retired_seq; k < prog_end; k++)
      lsu_block[slot_of(k)] = 0;
    while (guard < timeout && !(retired_seq == prog_end && lsu_quiet() && !retire_pending && !producer_busy)) begin
      wait_cycles(1);
      guard++;
      for (longint k = retired_seq; k < prog_end; k++)
        lsu_block[slot_of(k)] = 0;
    end
    if (guard >= timeout) begin
      fail($sformatf("%s: drain did not finish (retired %0d of %0d, oldest state %s/%s)",
                     what, retired_seq, prog_end, ref_st[slot_of(retired_seq)].name(), lsu_st[slot_of(retired_seq)].name()));
    end
    wait_cycles(24);
    draining = 0;
  endtask

  function automatic void begin_case(string name);
    say($sformatf("case: %s", name));
    squash_log.delete();
    beat_edges.delete();
    beat_words.delete();
    latency_log.delete();
    intake_log.delete();
    replay_log.delete();
  endfunction

  function automatic int squashes_since(longint from_edge);
    int count = 0;
    foreach (squash_log[i])
      if (squash_log[i].edge_q >= from_edge)
        count++;
    return count;
  endfunction

  function automatic longint first_squash_pos(longint from_edge);
    foreach (squash_log[i])
      if (squash_log[i].edge_q >= from_edge)
        return squash_log[i].pos;
    return NEVER;
  endfunction

  // ---------------------------------------------------------------
  // Run: sustained workload

  task automatic run_workload();
    longint first;
    longint last;
    realtime from_ns;
    realtime to_ns;
    real rate;

    say("workload: saturated intake, lines spread over the four banks, no snoops");
    knobs_default();
    build_bank_lines(256);
    lsu_auto = 1;
    line_mode = LM_WORKLOAD;
    lane_by_bank = 1;
    issue_window = 128;
    issue_span = 16;
    lane_span = 2;
    pool_cap = 24;
    prog_window = 128;
    exec_rate = 6;
    exec_max_lat = 0;
    lane_pct = 100;

    // allocations per cycle over edges 500 to 4500 of the run, every intake being an allocation
    wait_cycles(500);
    first = ev[EV_INTAKE] + 0;
    from_ns = $realtime;
    say("workload: measuring over 4000 cycles");
    wait_cycles(4000);
    last = ev[EV_INTAKE];
    to_ns = $realtime;
    rate = real'(last - first) / 4000.0;
    $display("FIGURE allocations_per_cycle %.3f", rate);
    $display("FIGURE workload_from_ns %.1f", from_ns);
    $display("FIGURE workload_to_ns %.1f", to_ns);
    if (rate < 2.0)
      fail($sformatf("sustained allocations per cycle %.3f, the specification asks for 2.0", rate));
    if (ev[EV_SQUASH] != 0 || ev[EV_REPLAY] != 0)
      fail("the workload saw squashes or replays without snoops");

    drain("workload", 2000);
    check_all_registers("workload");
    check_error(32'd0, "workload");
  endtask

  // ---------------------------------------------------------------
  // Run: snoop-to-squash latency

  // Latency of the squash owed to the element at pos, from the log
  function automatic int latency_of(longint pos);
    foreach (latency_log[i])
      if (latency_log[i].slot == slot_of(pos))
        return latency_log[i].latency;
    return -1;
  endfunction

  task automatic latency_single(input int bank, input int set, input int prefill, input int channel);
    longint hold;
    longint x;
    int line;
    int lat;

    hold = add_elem(fresh_line((bank + 1) % 4, rnd(64)), 0);
    for (int p = 0; p < prefill; p++)
      issue(add_elem(fresh_line(bank, set), rnd(64)), -1, 0);
    wait_cycles(10);
    line = fresh_line(bank, set);
    x = add_elem(line, rnd(64));
    issue(x, rnd(4), 0);
    wait_performed(x, 50, "latency");
    wait_cycles(12);
    latency_log.delete();
    snoop_push(channel, line, edges + 2, 0);
    wait_cycles(20);
    lat = latency_of(x);
    if (lat < 0)
      fail($sformatf("latency: no squash for the early element of bank %0d set %0d", bank, set));
    else if (lat != DESIGN_LATENCY)
      fail($sformatf("latency: %0d cycles without contention (bank %0d, way %0d, %s), the specification gives %0d",
                     lat, bank, prefill, channel == 0 ? "L2" : "L1", DESIGN_LATENCY));
    issue(hold, -1, 0);
    drain("latency", 400);
  endtask

  // Both channels on one bank in one cycle, optionally with allocations of that bank around the snoops
  task automatic latency_contended(input int bank, input int flood, input int offset, input bit both);
    longint hold;
    longint older;
    longint younger;
    longint accept;
    int line_a;
    int line_b;
    int flood_pos [$];
    int set_a = rnd(32);
    int set_b = 32 + rnd(32);

    hold = add_elem(fresh_line((bank + 1) % 4, rnd(64)), 0);
    line_b = fresh_line(bank, set_b);
    line_a = fresh_line(bank, set_a);
    older = add_elem(line_b, rnd(64));
    younger = add_elem(line_a, rnd(64));
    issue(older, -1, 0);
    issue(younger, -1, 0);
    for (int i = 0; i < flood; i++) begin
      int set;
      do set = rnd(64); while (set == set_a || set == set_b);
      flood_pos.push_back(int'(add_elem(fresh_line(bank, set), rnd(64))));
    end
    wait_performed(younger, 50, "latency");
    wait_performed(older, 50, "latency");
    wait_cycles(12);
    latency_log.delete();

    // snoops accepted at edge accept, allocations accepted from accept + offset on
    accept = edges + 4;
    snoop_push(0, line_a, accept, 0);
    if (both)
      snoop_push(1, line_b, accept, 0);
    while (edges + 1 < accept + offset)
      wait_cycles(1);
    foreach (flood_pos[i])
      issue(flood_pos[i], -1, 0);
    wait_cycles(24);

    if (latency_of(younger) < 0 || (both && latency_of(older) < 0))
      fail($sformatf("latency: contended snoops of bank %0d were not all squashed", bank));
    if (both && snoop_last_accept[0] != snoop_last_accept[1])
      fail("bench: the two snoops were not accepted in one cycle");
    foreach (latency_log[i])
      if (latency_log[i].latency > SQUASH_BOUND)
        fail($sformatf("latency: %0d cycles with contention (flood %0d, offset %0d)", latency_log[i].latency, flood, offset));
    issue(hold, -1, 0);
    drain("latency", 600);
  endtask

  // Both channels stream snoops to one bank while intake keeps feeding that bank.
  // The snooped elements come after the fed ones, so their squashes leave the feed performed,
  // and they replay slowly, so that their second intakes take little of the bank.
  task automatic latency_starve(input int bank);
    longint hold;
    longint feed [$];
    longint snooped [$];
    int lines [$];
    int sets [$];
    int fed = 0;
    int accepted = 0;
    int cycles = 0;
    int next_line;
    int owed_start;
    longint snoops_start;
    int gated = 0;

    begin_case($sformatf("stream of snoops from both channels to bank %0d while intake feeds it", bank));
    for (int i = 0; i < 64; i++)
      sets.push_back(i);
    shuffle_ints(sets);
    hold = add_elem(fresh_line((bank + 1) % 4, rnd(64)), 0);
    for (int i = 0; i < 32; i++)
      feed.push_back(add_elem(fresh_line(bank, sets[8 + i]), rnd(64)));
    for (int i = 0; i < 8; i++) begin
      lines.push_back(fresh_line(bank, sets[i]));
      snooped.push_back(add_elem(lines[i], rnd(64)));
      issue(snooped[i], -1, 0);
      lsu_rep_lat[slot_of(snooped[i])] = 120;
    end
    foreach (snooped[i])
      wait_performed(snooped[i], 60, "latency");
    wait_cycles(12);

    // snoop the youngest line first, so that each snoop of a round owes its own squash
    next_line = lines.size() - 1;
    owed_start = owed_total;
    snoops_start = ev[EV_SNOOP];
    while (cycles < 1500 && accepted < feed.size()) begin
      for (int c = 0; c < 2; c++)
        if (snoop_q[c].size() < 2) begin
          snoop_push(c, lines[next_line], edges + 1, 0);
          next_line = (next_line == 0) ? lines.size() - 1 : next_line - 1;
        end
      if (fed < feed.size() && cycles % 2 == 0)
        issue(feed[fed++], -1, 0);
      wait_cycles(1);
      cycles++;
      if (snoop_l2_valid && snoop_l1_valid && !snoop_l2_ready && !snoop_l1_ready)
        gated++;
      accepted = 0;
      foreach (feed[i])
        if (performed(feed[i]))
          accepted++;
    end
    say($sformatf("latency: %0d cycles, %0d snoops, %0d of %0d fed elements accepted, %0d owed squashes, both readies low for %0d cycles with both offering",
                  cycles, ev[EV_SNOOP] - snoops_start, accepted, feed.size(), owed_total - owed_start, gated));
    if (accepted < feed.size())
      fail($sformatf("latency: intake to bank %0d starved behind the snoop stream, %0d of %0d elements accepted in %0d cycles",
                     bank, accepted, feed.size(), cycles));
    if (ev[EV_SNOOP] - snoops_start < cycles / 2)
      fail($sformatf("bench: the snoop stream was too thin (%0d snoops in %0d cycles)", ev[EV_SNOOP] - snoops_start, cycles));
    if (owed_total - owed_start < 8)
      fail("latency: the snoop stream owed too few squashes to measure");
    foreach (latency_log[i])
      if (latency_log[i].latency > SQUASH_BOUND)
        fail($sformatf("latency: %0d cycles under the snoop stream", latency_log[i].latency));

    // let the offered snoops finish, then release the held slot
    while ((snoop_q[0].size() > 0 || snoop_q[1].size() > 0) && cycles < 1600) begin
      wait_cycles(1);
      cycles++;
    end
    foreach (snooped[i])
      lsu_rep_lat[slot_of(snooped[i])] = -1;
    issue(hold, -1, 0);
    drain("latency", 800);
  endtask

  task automatic run_latency();
    knobs_default();
    say("latency: early elements snooped on an idle checker, every bank and way, both channels");
    for (int i = 0; i < 16; i++)
      latency_single(i % 4, rnd(64), (i / 4) % 4, (i / 2) % 2);
    say("latency: both channels on one bank in one cycle");
    for (int b = 0; b < 4; b++)
      latency_contended(b, 0, 0, 1);
    say("latency: snoop behind allocations of its bank");
    for (int offset = -4; offset <= 2; offset++)
      latency_contended(rnd(4), 8, offset, 0);
    say("latency: both channels on one bank behind allocations");
    for (int offset = -3; offset <= 1; offset++)
      latency_contended(rnd(4), 8, offset, 1);
    say("latency: snoop streams against intake of one bank");
    for (int b = 0; b < 4; b++)
      latency_starve(b);
    $display("FIGURE squash_latency_cycles %0d", latency_worst);
    if (latency_worst > SQUASH_BOUND)
      fail($sformatf("worst snoop-to-squash latency %0d cycles", latency_worst));
    check_all_registers("latency");
    check_error(32'd0, "latency");
  endtask

  // ---------------------------------------------------------------
  // Run: random mixed traffic

  task automatic reg_background(input longint until_edge, input bit quiet_counters);
    int steady [6] = '{EV_INTAKE, EV_SNOOP, EV_SQUASH, EV_REPLAY, EV_RETIRE, EV_FLUSH};
    while (edges < until_edge) begin
      int op = rrnd(11);
      logic [31:0] q;
      case (op)
        0, 1, 2: check_counter(rrnd(8), "random");
        3: begin
          int c = steady[rrnd(6)];
          load_counter(c, (rrnd(4) == 0) ? 32'hffff_fff0 + 32'(rrnd(16)) : 32'(next_reg()));
        end
        4: check_status("random");
        5: check_reg(A_CONTROL, 32'h1, "random");
        6: check_error(32'd0, "random");
        7: check_reg(A_PARAMETERS, 32'(depth), "random");
        8: check_reg(8'h04 + 8'(rrnd(12)), 32'd0, "unused address");
        9: begin
          reg_store(8'h20 + 8'(rrnd(200)), 32'(next_reg()));
          check_reg(A_CONTROL, 32'h1, "after a write to an unused address");
        end
        default: begin
          reg_store(A_STATUS, 32'(next_reg()));
          check_status("after a write to STATUS");
        end
      endcase
      repeat (rrnd(4)) @(negedge clk_reg);
    end
  endtask

  function automatic void random_knobs(int variant);
    knobs_default();
    lsu_auto = 1;
    line_mode = LM_RANDOM;
    case (variant)
      1: begin
        issue_window = 40;
        exec_rate = 3;
        exec_max_lat = 3;
        rep_max_lat = 3;
        lane_pct = 80;
        rr_pct = 75;
        rob_pct = 85;
        flush_pct = 1;
        producer_gap = 3;
        evict_pct = 2;
        extra_snoop_pct = 2;
        snoop_pct = 85;
        l1_capacity = 14;
      end
      2: begin
        issue_window = 120;
        exec_rate = 4;
        exec_max_lat = 4;
        rep_max_lat = 5;
        lane_pct = 90;
        rr_pct = 50;
        rob_pct = 70;
        flush_pct = 2;
        producer_gap = 4;
        evict_pct = 4;
        extra_snoop_pct = 4;
        snoop_pct = 70;
        l1_capacity = 20;
      end
      default: begin
        issue_window = 16 + rnd(150);
        exec_rate = 1 + rnd(4);
        exec_max_lat = rnd(6);
        rep_max_lat = rnd(6);
        lane_pct = 30 + rnd(71);
        rr_pct = 20 + rnd(81);
        rob_pct = 40 + rnd(61);
        flush_pct = rnd(4);
        producer_gap = 2 + rnd(12);
        evict_pct = rnd(6);
        extra_snoop_pct = rnd(6);
        snoop_pct = 40 + rnd(61);
        l1_capacity = 8 + rnd(24);
      end
    endcase
    prog_window = issue_window + 32;
    if (prog_window > depth - 8)
      prog_window = depth - 8;
    rr_stretch = 64;
    producer_on = 1;
    flag_delay = 24;
  endfunction

  task automatic run_random();
    int length = 9000;
    say($sformatf("random: seed %0d, mixed traffic on every interface", seed));
    random_knobs(seed);
    build_mailboxes(8, 3, 8, (seed == 2) ? 3 : 4);
    rr_run = 0;
    rr_longest = 0;
    rr_back_to_back = 0;
    fork
      wait_cycles(length);
      reg_background(edges + length, 0);
    join
    say("random: draining");
    drain("random", 4000);
    check_all_registers("random");
    check_error(32'd0, "random");
    say($sformatf("random: %0d squashes, %0d replay lanes, %0d flushes, %0d owed squashes, %0d checks of overwritten data, %0d register accesses",
                  ev[EV_SQUASH], ev[EV_REPLAY], ev[EV_FLUSH], owed_total, pc_overwritten, reg_ops));
    say($sformatf("random: %0d retires at the 12-cycle limit, %0d sampled in a squash cycle, %0d replay beats taken back to back, replay ready high for up to %0d cycles",
                  retires_at_limit, retires_in_squash, rr_back_to_back, rr_longest));
    if (ev[EV_SQUASH] == 0 || ev[EV_REPLAY] == 0 || ev[EV_FLUSH] == 0 || owed_total == 0 || pc_overwritten == 0 || reg_ops < 20)
      fail("random: the run did not exercise squash, replay, flush, owed squashes, the producer and the registers");
    if (retires_at_limit == 0 || retires_in_squash == 0 || rr_back_to_back < 20 || rr_longest < 32)
      fail("random: the run did not exercise the retire limit, retires in a squash cycle and long stretches of replay ready");
  endtask

  // ---------------------------------------------------------------
  // Run: resets

  task automatic core_reset_assert_here(input string what);
    rst_core_n = 1'b0;
    core_reset_on = 1;
    core_reset_count++;
    #0.001;
    check_core_outputs_low(what);
    trace($sformatf("%0d CORE_RESET 1", edges + 1));
    models_reset();
  endtask

  // Assert rst_core_n in the cycle in which a handshake of the given kind is under way
  task automatic core_reset_at(input int kind, input int timeout);
    int guard = 0;
    bit hit = 0;
    string names [4] = '{"a squash", "a replay beat", "an intake", "a snoop"};
    while (!hit && guard < timeout) begin
      @(posedge clk_core);
      #0.01;
      guard++;
      case (kind)
        0: hit = lsu_squash_valid;
        1: hit = lsu_replay_valid != 0;
        2: hit = (lsu_ld_valid & lsu_ld_ready) != 0;
        default: hit = (snoop_l2_valid && snoop_l2_ready) || (snoop_l1_valid && snoop_l1_ready);
      endcase
    end
    if (!hit) begin
      fail($sformatf("resets: no cycle with %s came up", names[kind]));
      return;
    end
    say($sformatf("resets: rst_core_n asserted in a cycle of %s", names[kind]));
    core_reset_assert_here(names[kind]);
    repeat (3) @(posedge clk_core);
    core_reset_release();
    wait_ready("reset during a handshake");
  endtask

  int handshake_length;

  // Step a reset over a write of FLUSH_COUNT; kind 0 is rst_reg_n, 1 rst_core_n, 2 both.
  // A long core reset outlasts the acknowledge bound, so that an acknowledge in reset would show.
  task automatic reset_in_transfer(input int kind, input int step, input bit long_core = 0);
    logic [31:0] old_value = 32'h0a00_0000 + 32'(rrnd(1 << 16));
    logic [31:0] new_value = 32'h5000_0000 + 32'(rrnd(1 << 16));
    logic [31:0] q;
    bit abandoned = 0;
    bit completed_before = 0;
    bit acked_in_reset = 0;
    bit asserted_before = 0;
    longint req_edge;
    int reg_resets;
    string names [3] = '{"rst_reg_n", "rst_core_n", "both resets"};

    load_counter(EV_FLUSH, old_value);

    if (step < 0) begin
      asserted_before = 1;
      if (kind != 1)
        reg_reset_assert();
      if (kind != 0)
        core_reset_assert();
    end

    fork
      // requester
      begin
        int cycles = 0;
        int phase = 1;
        @(negedge clk_reg);
        reg_resets = reg_reset_count;
        reg_addr = A_COUNTER + 8'(EV_FLUSH);
        reg_write = 1'b1;
        reg_wdata = new_value;
        reg_req = 1'b1;
        req_edge = reg_edges;
        while (phase != 0 && cycles < 120) begin
          @(negedge clk_reg);
          cycles++;
          if (reg_reset_count != reg_resets) begin
            abandoned = 1;
            phase = 0;
          end else if (phase == 1 && reg_ack) begin
            if (!rst_core_n && asserted_before)
              acked_in_reset = 1;
            reg_req = 1'b0;
            phase = 2;
          end else if (phase == 2 && !reg_ack) begin
            phase = 0;
          end
        end
        if (phase != 0)
          fail($sformatf("resets: the write did not complete (%s at cycle %0d)", names[kind], step));
      end
      // reset, asserted at the requested clk_reg cycle of the transfer
      begin
        if (step >= 0) begin
          @(negedge clk_reg);
          repeat (step) @(posedge clk_reg);
          if (reg_req === 1'b0 && reg_ack === 1'b0)
            completed_before = 1;
          if (kind != 1)
            reg_reset_assert();
          if (kind != 0)
            core_reset_assert();
        end
        if (kind == 1) begin
          // a request raised in core reset must meet the reset for some cycles
          if (step < 0)
            wait (reg_req === 1'b1);
          if (long_core)
            repeat (2 * REG_ACK_BOUND) @(posedge clk_reg);
          repeat (3) @(posedge clk_core);
          core_reset_release();
        end else begin
          repeat (3) @(posedge clk_reg);
          fork
            reg_reset_release();
            if (kind == 2)
              begin
                @(posedge clk_core);
                core_reset_release();
              end
          join
        end
      end
    join

    if (acked_in_reset)
      fail($sformatf("resets: a request raised in core reset was acknowledged before the reset ended"));
    wait_ready("reset in a transfer");

    // the first access after the reset reads the outcome
    reg_read(A_COUNTER + 8'(EV_FLUSH), q);
    if (kind == 0) begin
      if (step < 0 || completed_before || !abandoned) begin
        if (q != new_value)
          fail($sformatf("resets: %s at cycle %0d of a write: FLUSH_COUNT %h, expected %h", names[kind], step, q, new_value));
      end else if (q != new_value && q != old_value)
        fail($sformatf("resets: %s at cycle %0d of a write: FLUSH_COUNT %h, expected %h or %h", names[kind], step, q, old_value, new_value));
    end else if (kind == 1) begin
      // pending at the assertion means performed after the reset; acknowledged means undone
      if (step < 0) begin
        if (q != new_value)
          fail($sformatf("resets: write held over a core reset: FLUSH_COUNT %h, expected %h", q, new_value));
      end else if (!req_at_core_reset) begin
        if (q != 0)
          fail($sformatf("resets: a write acknowledged before a core reset was not undone (%h)", q));
      end else if (!ack_at_core_reset) begin
        if (q != new_value)
          fail($sformatf("resets: write pending at cycle %0d when rst_core_n was asserted: FLUSH_COUNT %h, expected %h after the reset",
                         step, q, new_value));
      end else if (q != 0 && q != new_value)
        fail($sformatf("resets: %s at cycle %0d of a write, acknowledge high: FLUSH_COUNT %h, expected 0 or %h", names[kind], step, q, new_value));
    end else begin
      if (step < 0) begin
        if (q != new_value)
          fail($sformatf("resets: write raised in both resets: FLUSH_COUNT %h, expected %h", q, new_value));
      end else if (q != 0)
        fail($sformatf("resets: %s at cycle %0d of a write: FLUSH_COUNT %h, expected the reset value", names[kind], step, q));
    end
    cnt_base[EV_FLUSH] = q;
    cnt_from_lo[EV_FLUSH] = ev[EV_FLUSH];
    cnt_from_hi[EV_FLUSH] = ev[EV_FLUSH];
  endtask

  task automatic run_resets();
    logic [31:0] q;
    int plain_latency;
    longint release_edge;
    say("resets: random traffic, then each reset at its minimum length");
    random_knobs(3);
    build_mailboxes(6, 3, 6, 4);

    // each reset alone in mid-traffic, from a random start
    for (int i = 0; i < 3; i++) begin
      wait_cycles(150 + rnd(400));
      say("resets: rst_core_n alone for 4 cycles in mid-traffic");
      core_reset(4);
      wait_ready("core reset");
      wait_cycles(60);
      check_reg(A_CONTROL, 32'h1, "after a core reset");
      check_status("after a core reset");
    end

    for (int i = 0; i < 2; i++) begin
      wait_cycles(rnd(300));
      say("resets: rst_reg_n alone for 4 cycles, a read offered during the reset");

      // measure the acknowledge of an ordinary read first
      check_reg(A_PARAMETERS, 32'(depth), "before a port reset");
      plain_latency = xfer_waited;

      reg_probe = 1;
      reg_reset_assert();
      @(negedge clk_reg);
      reg_addr = A_PARAMETERS;
      reg_write = 1'b0;
      reg_req = 1'b1;
      repeat (3) @(posedge clk_reg);
      reg_reset_release();
      release_edge = reg_edges;
      reg_probe = 0;
      begin
        int waited = 0;
        while (!reg_ack && waited < 2 * REG_ACK_BOUND + 4) begin
          @(negedge clk_reg);
          waited++;
        end
        if (!reg_ack)
          fail("resets: the request offered through a port reset was never acknowledged");
        else if (reg_rdata != 32'(depth))
          fail($sformatf("resets: PARAMETERS reads %h after a port reset", reg_rdata));

        // the port's own reset ends 2 edges after the release, so the held request
        // can be acknowledged no sooner than one raised at that point
        if (reg_ack && reg_edges < release_edge + 2 + plain_latency)
          fail($sformatf("resets: a request held over a port reset was acknowledged %0d clk_reg edges after the release, an ordinary read takes %0d",
                         reg_edges - release_edge, plain_latency));
        else if (reg_ack)
          say($sformatf("resets: held request acknowledged %0d clk_reg edges after the release, an ordinary read takes %0d",
                        reg_edges - release_edge, plain_latency));
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && waited < REG_HANG) begin
          @(negedge clk_reg);
          waited++;
        end
      end
      check_reg(A_CONTROL, 32'h1, "after a port reset");
      for (int c = 0; c < 8; c++)
        if (c != EV_FULL && c != EV_UNTRACKED)
          check_counter(c, "after a port reset");
    end

    say("resets: both resets together");
    wait_cycles(rnd(300));
    fork
      core_reset_assert();
      reg_reset_assert();
    join
    repeat (4) @(posedge clk_reg);
    fork
      core_reset_release();
      reg_reset_release();
    join
    wait_ready("both resets");
    check_reg(A_CONTROL, 32'h1, "after both resets");
    check_error(32'd0, "after both resets");
    for (int c = 0; c < 8; c++)
      check_counter(c, "after both resets");

    say("resets: rst_core_n in a cycle of each core handshake");
    for (int kind = 0; kind < 4; kind++)
      for (int i = 0; i < 2; i++)
        core_reset_at(kind, 3000);

    say("resets: each reset stepped over the cycles of a register write");
    flush_pct = 0;
    begin
      longint from = reg_edges;
      reg_store(A_COUNTER + 8'(EV_FLUSH), 32'd0);
      handshake_length = int'(reg_edges - from);
      cnt_base[EV_FLUSH] = 32'd0;
      cnt_from_lo[EV_FLUSH] = ev[EV_FLUSH];
      cnt_from_hi[EV_FLUSH] = ev[EV_FLUSH];
    end
    for (int kind = 0; kind < 3; kind++)
      for (int step = -1; step <= handshake_length + 1; step++)
        reset_in_transfer(kind, step);
    say($sformatf("resets: a register write takes %0d clk_reg cycles", handshake_length));

    say("resets: rst_core_n held past the acknowledge bound over each cycle of a register write");
    begin
      longint rises = ack_rises;
      longint waited = req_in_core_reset;
      int pending = 0;
      for (int step = -1; step <= handshake_length + 1; step++) begin
        reset_in_transfer(1, step, 1);
        if (step >= 0 && req_at_core_reset && !ack_at_core_reset)
          pending++;
      end
      say($sformatf("resets: %0d writes pending at the assertion, reg_req high in core reset for %0d clk_reg cycles, %0d acknowledges",
                    pending, req_in_core_reset - waited, ack_rises - rises));
      if (pending < 2 || req_in_core_reset - waited < (REG_ACK_BOUND + 1) * (pending + 1))
        fail("resets: requests did not wait through the long core resets");
    end

    drain("resets", 4000);
    check_all_registers("resets");
    check_error(32'd0, "resets");
    $display("FIGURE sweep_ready_edges %0d", SWEEP_EDGES + sweep_worst_late);
  endtask

  // ---------------------------------------------------------------
  // Run: protocol errors

  // An element that stays unperformed, so that everything after it is early
  function automatic longint add_hold(int bank);
    return add_elem(fresh_line(bank, rnd(64)), 0);
  endfunction

  task automatic wait_bogus_taken(input int lane, input string what);
    int guard = 0;
    while (lane_bogus[lane] && guard < 100) begin
      wait_cycles(1);
      guard++;
    end
    if (lane_bogus[lane])
      fail($sformatf("%s: the error intake was never taken", what));
  endtask

  function automatic void offer_bogus(int lane, int slot, logic [51:0] addr);
    lane_bogus[lane] = 1;
    lane_bogus_slot[lane] = 8'(slot);
    lane_bogus_addr[lane] = addr;
  endfunction

  task automatic clear_error(input logic [31:0] bits, input string what);
    reg_store(A_ERROR, bits);
    check_error(32'd0, what);
  endtask

  task automatic run_errors();
    longint hold;
    longint x;
    longint y;
    int line_x;
    int line_y;
    logic [31:0] q;

    knobs_default();
    expect_errors = 1;

    begin_case("intake of a performed slot");
    hold = add_hold(1);
    line_x = fresh_line(0, rnd(64));
    x = add_elem(line_x, 5);
    issue(x, 0, 0);
    wait_performed(x, 40, "errors");
    wait_cycles(10);
    offer_bogus(2, slot_of(x), {line_adr[fresh_line(2, 9)], 6'd1});
    wait_bogus_taken(2, "errors");
    wait_cycles(20);
    check_error(32'h1, "intake of a performed slot");
    check_counter(EV_INTAKE, "intake of a performed slot");
    // the dropped element must not have reached the replay banks
    snoop_push(0, line_x, edges + 2, 0);
    wait_cycles(40);
    clear_error(32'h1, "intake of a performed slot");
    issue(hold, -1, 0);
    drain("errors", 400);

    // The error intake is taken at the edge after a legal one on the same lane, so
    // both wait in that lane's buffer when the window gives its verdict.
    for (int lane = 0; lane < LANES; lane++) begin
      longint z;
      longint from_edge;
      begin_case($sformatf("intake error right behind a legal one on lane %0d", lane));
      settle(10, 200, "errors");
      hold = add_hold(1);
      line_x = fresh_line(0, rnd(64));
      x = add_elem(line_x, 5);
      z = add_elem(fresh_line(2, rnd(64)), 3);
      issue(x, (lane + 1) % LANES, 0);
      wait_performed(x, 40, "errors");
      wait_cycles(10);

      // Offer the error as soon as the legal element is taken
      issue(z, lane, 0);
      wait_performed(z, 40, "errors");
      offer_bogus(lane, slot_of(x), {line_adr[fresh_line(3, rnd(64))], 6'd1});
      wait_bogus_taken(lane, "errors");
      if (edges != ref_last_intake[slot_of(z)] + 1)
        fail($sformatf("bench: lane %0d took the error intake %0d edges after its legal element",
                       lane, edges - ref_last_intake[slot_of(z)]));
      wait_cycles(20);
      check_error(32'h1, "intake error right behind a legal one");

      // Replay the performed slot, which must keep its own address
      from_edge = edges;
      snoop_push(0, line_x, edges + 2, 0);
      wait_cycles(40);
      if (first_squash_pos(from_edge) > x)
        fail($sformatf("errors: the snoop of lane %0d's case did not squash the performed slot", lane));
      if (ref_st[slot_of(x)] == R_SQ)
        fail($sformatf("errors: slot %0d was not replayed within 40 cycles", slot_of(x)));
      clear_error(32'h1, "intake error right behind a legal one");
      issue(hold, -1, 0);
      drain("errors", 400);
    end

    begin_case("intake of a squashed slot");
    // the beat of the first word is held on the port, so a slot four words on is squashed and not presented
    begin
      longint words [$];
      hold = add_hold(1);
      while (slot_of(prog_end) % 4 != 0)
        issue(add_elem(fresh_line(2, rnd(64)), 0), -1, 0);
      line_x = fresh_line(3, rnd(64));
      x = add_elem(line_x, 9);
      for (int i = 1; i < 20; i++)
        words.push_back(add_elem(fresh_line(i % 4, rnd(64)), i));
      issue(x, 1, 0);
      foreach (words[i])
        issue(words[i], -1, 0);
      wait_performed(words[18], 60, "errors");
      wait_cycles(10);
      rr_force = 0;
      snoop_push(1, line_x, edges + 2, 0);
      wait_cycles(20);
      y = words[18];
      if (ref_st[slot_of(y)] != R_SQ)
        fail("errors: the snoop did not squash the element");
      offer_bogus(3, slot_of(y), {line_adr[fresh_line(1, 3)], 6'd2});
      wait_bogus_taken(3, "errors");
      wait_cycles(20);
      check_error(32'h1, "intake of a squashed slot");
      rr_force = -1;
      wait_cycles(40);
      clear_error(32'h1, "intake of a squashed slot");
      issue(hold, -1, 0);
      drain("errors", 600);
    end

    begin_case("two lanes carry one slot");
    settle(10, 200, "errors");
    hold = add_hold(0);
    line_x = fresh_line(2, rnd(64));
    x = add_elem(line_x, 7);
    issue(x, 1, 0);
    offer_bogus(3, slot_of(x), {line_adr[fresh_line(3, 5)], 6'd3});
    wait_bogus_taken(3, "errors");
    if (ref_last_intake[slot_of(x)] != edges)
      fail("bench: the two lanes were not taken in one cycle");
    wait_cycles(20);
    check_error(32'h1, "two lanes carry one slot");
    snoop_push(0, line_x, edges + 2, 0);
    wait_cycles(40);
    clear_error(32'h1, "two lanes carry one slot");
    issue(hold, -1, 0);
    drain("errors", 400);

    begin_case("retire of an unperformed slot");
    settle(10, 200, "errors");
    x = add_elem(fresh_line(1, rnd(64)), 0);
    force_retire = 1;
    wait_cycles(20);
    if (retired_seq <= x)
      fail("bench: the forced retire did not happen");
    check_error(32'h4, "retire of an unperformed slot");
    check_status("retire of an unperformed slot");
    clear_error(32'h4, "retire of an unperformed slot");

    begin_case("parity error injected through CONTROL");
    settle(10, 200, "errors");
    reg_store(A_CONTROL, 32'h3);
    trace($sformatf("%0d INJECT", edges));
    check_reg(A_CONTROL, 32'h3, "PARITY_INJECT before an allocation");
    hold = add_hold(3);
    line_x = fresh_line(2, 17);
    line_y = fresh_line(2, 17);
    x = add_elem(line_x, 0);
    issue(x, 0, 0);
    wait_performed(x, 40, "errors");
    wait_cycles(12);
    bad_ways[bankset_of(ref_addr[slot_of(x)])] = 1;
    parity_slots.push_back(slot_of(x));
    check_reg(A_CONTROL, 32'h1, "PARITY_INJECT after an allocation");
    y = add_elem(line_y, 0);
    issue(y, 0, 0);
    wait_performed(y, 40, "errors");
    wait_cycles(20);
    check_error(32'h2, "a read of the corrupted set");
    clear_error(32'h2, "parity");
    issue(hold, -1, 0);
    drain("errors", 400);
    parity_slots.delete();
    say("errors: core reset to clear the corrupted way");
    core_reset(4);
    wait_ready("errors");
    check_error(32'd0, "after the core reset");

    begin_case("legal traffic after the errors");
    expect_errors = 0;
    random_knobs(7);
    build_mailboxes(6, 3, 6, 4);
    wait_cycles(1500);
    drain("errors", 4000);
    check_all_registers("errors");
    check_error(32'd0, "legal traffic after the errors");
  endtask

  // ---------------------------------------------------------------
  // Run: directed cases for the design review

  function automatic int other_set(int bank, int avoid);
    int set;
    do set = rnd(64); while (set == avoid);
    return set;
  endfunction

  // Elements of one bank in other sets, to keep that bank's queue busy
  function automatic void flood(int bank, int avoid_set, int count, int lane);
    for (int i = 0; i < count; i++)
      issue(add_elem(fresh_line(bank, other_set(bank, avoid_set)), rnd(64)), lane, 0);
  endfunction

  // DR-1: a snoop racing a queued allocation of its line
  task automatic case_dr1();
    for (int d = 0; d < 6; d++) begin
      longint hold;
      longint x;
      int line;
      int owed_start = owed_total;
      begin_case($sformatf("DR-1 snoop %0d cycles after its line's element, behind a busy bank", d));
      hold = add_hold(1);
      line = fresh_line(0, 11);
      flood(0, 11, 12, -1);
      x = add_elem(line, 3);
      issue(x, -1, 0);
      wait_performed(x, 60, "DR-1");
      snoop_push(0, line, edges + 1 + d, 0);
      wait_cycles(30);
      if (owed_total == owed_start)
        fail("DR-1: the snoop owed no squash, the case did not arise");
      issue(hold, -1, 0);
      drain("DR-1", 600);
    end
  endtask

  // DR-2 (a): squash in every cycle of a stream of intakes
  task automatic case_dr2_intake();
    longint hold;
    longint x;
    int line;
    longint stream [$];
    longint q_edge;
    bit at_q = 0;
    bit before_q = 0;

    begin_case("DR-2 squash against a stream of intakes");
    hold = add_hold(1);
    line = fresh_line(0, 21);
    x = add_elem(line, 0);
    issue(x, 0, 0);
    for (int i = 0; i < 40; i++)
      stream.push_back(add_elem(fresh_line(1 + i % 3, rnd(64)), rnd(64)));
    wait_performed(x, 40, "DR-2");
    wait_cycles(10);
    snoop_push(0, line, edges + 3, 0);
    foreach (stream[i]) begin
      issue(stream[i], i % 4, 0);
      if (i % 2 == 1)
        wait_cycles(1);
    end
    wait_cycles(30);
    q_edge = NEVER;
    foreach (squash_log[i])
      if (squash_log[i].pos == x && q_edge == NEVER)
        q_edge = squash_log[i].edge_q;
    if (q_edge == NEVER)
      fail("DR-2: the snoop did not squash");
    // the stream must have been handed over in the cycles up to and at the squash's edge
    foreach (intake_log[i])
      if (intake_log[i].pos > x) begin
        if (intake_log[i].edge_a == q_edge)
          at_q = 1;
        if (intake_log[i].edge_a == q_edge - 1)
          before_q = 1;
      end
    if (!at_q || !before_q)
      fail("bench: the intake stream missed the squash's edge");
    issue(hold, -1, 0);
    drain("DR-2", 800);
  endtask

  // A squash of element `first` leaves a replay beat of its word held on the port
  task automatic make_held_beat(output longint hold, output longint first, output longint mid,
                                output int latency, output int mid_line);
    int line_first;
    longint rest [$];
    longint t0;

    hold = add_hold(1);
    while (slot_of(prog_end) % 4 != 0)
      issue(add_elem(fresh_line(2, rnd(64)), 0), -1, 0);
    line_first = fresh_line(0, rnd(64));
    mid_line = fresh_line(3, rnd(64));
    first = add_elem(line_first, 1);
    mid = add_elem(mid_line, 2);
    rest.push_back(add_elem(fresh_line(1, rnd(64)), 3));
    rest.push_back(add_elem(fresh_line(2, rnd(64)), 4));
    issue(first, -1, 0);
    foreach (rest[i])
      issue(rest[i], -1, 0);
    wait_performed(first, 40, "held beat");
    wait_performed(rest[1], 40, "held beat");
    wait_cycles(10);
    rr_force = 0;
    t0 = edges + 2;
    latency_log.delete();
    snoop_push(0, line_first, t0, 0);
    while (lsu_replay_valid == 0 && edges < t0 + 40)
      wait_cycles(1);
    latency = latency_of(first);
    if (lsu_replay_valid == 0)
      fail("held beat: no replay beat was presented");
  endtask

  // DR-2 (b) and second review (5): a squash in each cycle of a held replay presentation
  task automatic case_dr2_replay();
    for (int d = -1; d <= 1; d++) begin
      longint hold;
      longint first;
      longint mid;
      int latency;
      int mid_line;
      longint q_edge;
      begin_case($sformatf("DR-2 squash inside a held replay beat, the beat taken %0d cycles from the squash", d));
      make_held_beat(hold, first, mid, latency, mid_line);
      if (latency < 0)
        latency = DESIGN_LATENCY;
      // the middle slot of the word performs now, and its snoop squashes inside the beat
      issue(mid, -1, 0);
      wait_performed(mid, 40, "DR-2");
      wait_cycles(2);
      snoop_push(1, mid_line, edges + 2, 0);
      q_edge = edges + 2 + latency + 1;
      while (edges + 1 < q_edge + d)
        wait_cycles(1);
      rr_force = 1;
      wait_cycles(1);
      rr_force = 0;
      wait_cycles(12);
      if (first_squash_pos(q_edge - 4) != mid)
        fail("DR-2: the second squash did not name the middle slot");
      rr_force = -1;
      issue(hold, -1, 0);
      drain("DR-2", 800);
    end
  endtask

  // DR-2 (b): a second squash, matched before the first took effect, in each cycle of the replay that follows
  task automatic case_dr2_replay_read();
    for (int gap = 0; gap <= 6; gap++) begin
      longint hold;
      longint first;
      longint second;
      int line_first;
      int line_second;
      longint t0;
      begin_case($sformatf("DR-2 second squash %0d cycles after the first, one word on, while the replay reads", gap));
      hold = add_hold(1);
      while (slot_of(prog_end) % 4 != 0)
        issue(add_elem(fresh_line(2, rnd(64)), 0), -1, 0);
      line_first = fresh_line(0, rnd(64));
      line_second = fresh_line(1, rnd(64));
      first = add_elem(line_first, 0);
      issue(first, -1, 0);
      for (int i = 1; i < 12; i++)
        issue(add_elem((i == 4) ? line_second : fresh_line(2 + i % 2, rnd(64)), i), -1, 0);
      second = first + 4;
      wait_performed(first + 11, 60, "DR-2");
      wait_cycles(12);
      t0 = edges + 2;
      snoop_push(0, line_first, t0, 0);
      snoop_push(1, line_second, t0 + gap, 0);
      wait_cycles(40);
      issue(hold, -1, 0);
      drain("DR-2", 800);
    end
  endtask

  // DR-2 (c): a flush against a held replay beat and a stream of intakes
  task automatic case_dr2_flush();
    for (int d = 0; d <= 2; d++) begin
      longint hold;
      longint first;
      longint mid;
      int latency;
      int mid_line;
      longint stream [$];
      longint fe;
      begin_case($sformatf("DR-2 flush inside a held replay beat, the beat taken %0d cycles after the sampling edge", d));
      make_held_beat(hold, first, mid, latency, mid_line);
      for (int i = 0; i < 16; i++)
        stream.push_back(add_elem(fresh_line(i % 4, rnd(64)), rnd(64)));
      foreach (stream[i])
        issue(stream[i], i % 4, 0);
      wait_cycles(2);
      force_flush_slot = slot_of(mid);
      force_flush = 1;
      fe = edges + 1;
      while (edges + 1 < fe + d)
        wait_cycles(1);
      rr_force = 1;
      wait_cycles(1);
      rr_force = -1;
      wait_cycles(20);
      issue(hold, -1, 0);
      drain("DR-2", 800);
    end
  endtask

  // DR-3: an early element finds its set full of younger lines
  task automatic case_dr3();
    longint hold;
    longint x;
    longint fill [$];
    int set = rnd(64);
    logic [31:0] full_before;
    logic [31:0] untracked_before;
    logic [31:0] q;
    longint replays_before;

    begin_case("DR-3 early element, set full of younger lines");
    reg_read(A_COUNTER + 8'(EV_FULL), full_before);
    reg_read(A_COUNTER + 8'(EV_UNTRACKED), untracked_before);
    hold = add_hold(0);
    x = add_elem(fresh_line(1, set), 0);
    for (int i = 0; i < 4; i++)
      fill.push_back(add_elem(fresh_line(1, set), i));
    foreach (fill[i])
      issue(fill[i], -1, 0);
    wait_performed(fill[3], 40, "DR-3");
    wait_cycles(12);
    hold_on_slot = slot_of(x);
    replays_before = ev[EV_REPLAY];
    issue(x, -1, 0);
    wait_cycles(40);
    if (first_squash_pos(0) != x)
      fail("DR-3: the full set did not squash the early element");
    if (ev[EV_REPLAY] != replays_before)
      fail("DR-3: replays were presented while the full-set element waited for older slots");
    issue(hold, -1, 0);
    settle(20, 400, "DR-3");
    hold_on_slot = -1;
    reg_read(A_COUNTER + 8'(EV_FULL), q);
    if (q - full_before != 1)
      fail($sformatf("DR-3: FULL_SET_COUNT rose by %0d, expected 1", q - full_before));
    reg_read(A_COUNTER + 8'(EV_UNTRACKED), q);
    if (q - untracked_before != 1)
      fail($sformatf("DR-3: UNTRACKED_COUNT rose by %0d, expected 1 (the replay of the full-set element)", q - untracked_before));
    drain("DR-3", 800);
  endtask

  // DR-3, second form: an element left untracked as not early, squashed with an older one, comes back early
  task automatic case_dr3_untracked();
    longint last;
    longint older;
    longint x;
    longint fill [$];
    int set = rnd(64);
    int older_line = fresh_line(2, rnd(64));
    int x_line = fresh_line(1, set);
    logic [31:0] untracked_before;
    logic [31:0] q;
    longint accept;
    int guard;
    bit squashed_with_older;

    begin_case("DR-3 untracked element squashed with an older one");
    reg_read(A_COUNTER + 8'(EV_UNTRACKED), untracked_before);
    last = add_elem(fresh_line(3, rnd(64)), 0);
    older = add_elem(older_line, 0);
    x = add_elem(x_line, 0);
    for (int i = 0; i < 4; i++)
      fill.push_back(add_elem(fresh_line(1, set), i + 1));
    issue(older, -1, 0);
    foreach (fill[i])
      issue(fill[i], -1, 0);
    wait_performed(fill[3], 40, "DR-3");
    wait_performed(older, 40, "DR-3");
    wait_cycles(12);

    // x and the last unperformed older slot arrive together, so x is not early at its allocation,
    // while a snoop in that edge may still count the older element as early
    lsu_rep_lat[slot_of(older)] = 12;
    lsu_rep_lat[slot_of(x)] = 0;
    accept = edges + 1;
    issue(last, 0, 0);
    issue(x, 1, 0);
    snoop_push(0, older_line, accept, 0);
    wait_cycles(12);
    squashed_with_older = (first_squash_pos(accept) == older);
    say($sformatf("DR-3: the snoop in the edge of the last older intake %0s the older element",
                  squashed_with_older ? "squashed" : "did not squash"));

    // once x is performed again ahead of the older element, a snoop of its line must find it
    if (squashed_with_older) begin
      guard = 0;
      while (!(ref_st[slot_of(x)] == R_PERF && ref_st[slot_of(older)] != R_PERF) && guard < 60) begin
        wait_cycles(1);
        guard++;
      end
      if (guard < 60)
        snoop_push(1, x_line, edges + 1, 0);
      else
        say("DR-3: x did not come back ahead of the older element");
    end
    wait_cycles(30);
    reg_read(A_COUNTER + 8'(EV_UNTRACKED), q);
    say($sformatf("DR-3: UNTRACKED_COUNT rose by %0d", q - untracked_before));
    if (q == untracked_before)
      fail("DR-3: the element was not left untracked, the case did not arise");
    drain("DR-3", 800);
  endtask

  // DR-4: any slot on any lane, two lanes on one replay bank and one filter set
  task automatic case_dr4();
    longint hold;
    longint pos [4];
    int set = rnd(64);
    int line0;

    begin_case("DR-4 two lanes on one replay bank and one set");
    hold = add_hold(3);
    while (slot_of(prog_end) % 4 != 0)
      issue(add_elem(fresh_line(2, rnd(64)), 0), -1, 0);
    line0 = fresh_line(0, set);
    pos[0] = add_elem(line0, 0);
    pos[2] = add_elem(fresh_line(0, set), 1);
    for (int i = 0; i < 2; i++)
      issue(add_elem(fresh_line(2, rnd(64)), 0), -1, 0);
    pos[1] = add_elem(fresh_line(0, set), 2);
    pos[3] = add_elem(fresh_line(0, set), 3);
    settle(8, 200, "DR-4");
    // lanes 0 and 1 carry slots 4k and 4k+4, lanes 2 and 3 slots 4k+1 and 4k+5
    issue(pos[0], 0, 0);
    issue(pos[1], 1, 0);
    issue(pos[2], 2, 0);
    issue(pos[3], 3, 0);
    for (int i = 0; i < 4; i++)
      wait_performed(pos[i], 40, "DR-4");
    wait_cycles(12);
    snoop_push(0, line0, edges + 2, 0);
    wait_cycles(30);
    issue(hold, -1, 0);
    drain("DR-4", 600);
    check_error(32'd0, "DR-4");
  endtask

  // DR-5: rst_core_n in each cycle of an intake stall
  task automatic case_dr5();
    for (int k = 0; k < 4; k++) begin
      begin_case($sformatf("DR-5 core reset %0d cycles into an intake stall", k));
      flood(2, -1, 16, -1);
      wait_cycles(4 + k);
      core_reset_assert();
      repeat (3) @(posedge clk_core);
      core_reset_release();
      wait_ready("DR-5");
      check_reg(A_COUNTER + 8'(EV_INTAKE), 32'd0, "DR-5 after the reset");
    end
    begin_case("DR-5 core reset while a replay beat is held");
    begin
      longint hold;
      longint first;
      longint mid;
      int latency;
      int mid_line;
      make_held_beat(hold, first, mid, latency, mid_line);
      core_reset_assert();
      repeat (3) @(posedge clk_core);
      core_reset_release();
      rr_force = -1;
      wait_ready("DR-5");
    end
  endtask

  // Second review (1): the older slot is accepted around the snoop
  task automatic case_older_after_snoop();
    for (int d = -1; d <= 2; d++) begin
      longint hold;
      longint x;
      int line;
      longint t0;
      int owed_start = owed_total;
      begin_case($sformatf("older slot accepted %0d cycles after the snoop", d));
      hold = add_hold(1);
      line = fresh_line(0, rnd(64));
      x = add_elem(line, 0);
      issue(x, -1, 0);
      wait_performed(x, 40, "review 1");
      wait_cycles(12);
      t0 = edges + 3;
      snoop_push(0, line, t0, 0);
      while (edges + 1 < t0 + d)
        wait_cycles(1);
      issue(hold, 2, 0);
      wait_cycles(20);
      if (ref_last_intake[slot_of(hold)] != t0 + d)
        fail("bench: the older slot was not accepted in the planned cycle");
      if (d > 0 && owed_total == owed_start)
        fail("review 1: the snoop owed no squash");
      drain("review 1", 400);
    end
  endtask

  // Second review (2): two matches, the older slot performing right after the match
  task automatic case_two_matches();
    for (int d = 1; d <= 3; d++) begin
      longint hold;
      longint a;
      longint b;
      int line;
      longint t0;
      begin_case($sformatf("two matches, the oldest slot performing %0d cycles after the snoop", d));
      hold = add_hold(2);
      line = fresh_line(0, rnd(64));
      a = add_elem(line, 1);
      issue(add_elem(fresh_line(1, rnd(64)), 0), -1, 0);
      b = add_elem(line, 2);
      issue(b, 0, 0);
      wait_performed(b, 40, "review 2");
      wait_cycles(4);
      issue(a, 1, 0);
      wait_performed(a, 40, "review 2");
      wait_cycles(12);
      t0 = edges + 3;
      snoop_push(0, line, t0, 0);
      while (edges + 1 < t0 + d)
        wait_cycles(1);
      issue(hold, 3, 0);
      wait_cycles(20);
      if (first_squash_pos(t0) != a)
        fail("review 2: the squash did not name the older match");
      drain("review 2", 400);
    end
  endtask

  // Second review (3): an allocation delayed past its element's retire must not track the slot's next element
  task automatic case_late_allocation();
    longint x;
    longint next_x;
    int x_set = rnd(64);
    int next_line;
    int owed_start;
    longint fill [$];

    begin_case("allocation delayed past its element's retire");
    settle(8, 200, "review 3");
    x = add_elem(fresh_line(1, x_set), 0);
    // younger elements of the same bank fill its queue first
    for (int i = 0; i < 24; i++)
      fill.push_back(add_elem(fresh_line(1, other_set(1, x_set)), rnd(64)));
    foreach (fill[i])
      issue(fill[i], i % 3, 0);
    wait_cycles(6);
    issue(x, 3, 0);
    wait_performed(x, 60, "review 3");
    // the rest of the window up to the slot's next element, held back
    while (prog_end < x + depth)
      void'(add_elem(fresh_line(rnd(4), rnd(64)), 0));
    next_line = fresh_line(3, rnd(64));
    while (retired_seq <= x)
      wait_cycles(1);
    next_x = add_elem(next_line, 0);
    issue(next_x, 3, 0);
    wait_performed(next_x, 80, "review 3");
    // snoop the next element's line once the old allocation has surely finished
    wait_cycles(40);
    owed_start = owed_total;
    snoop_push(0, next_line, edges + 2, 0);
    wait_cycles(20);
    if (owed_total == owed_start)
      fail("review 3: the snoop owed no squash");
    drain("review 3", 1500);
  endtask

  // Second review (4): an L1 eviction of a line whose element waits at intake with ready low
  task automatic case_eviction_waiting();
    for (int d = 0; d < 4; d++) begin
      longint hold;
      longint x;
      int line;
      int reread_start = reread_count;
      int guard = 0;
      int stalled = 0;
      begin_case($sformatf("L1 eviction of a waiting element's line, %0d stalled cycles into the wait", d));
      hold = add_hold(1);
      line = fresh_line(0, 40);
      flood(0, 40, 24, -1);
      wait_cycles(4);
      x = add_elem(line, 0);
      issue(x, 0, 0);
      // count cycles in which x sits on lane 0 with its ready low
      while (stalled <= d && guard < 200) begin
        wait_cycles(1);
        guard++;
        if (lane_busy[0] && lane_slot[0] == slot_of(x) && !lsu_ld_ready[0])
          stalled++;
      end
      if (stalled <= d)
        fail("bench: the element never waited with its ready low");
      snoop_push(1, line, edges + 1, 0);
      wait_performed(x, 120, "review 4");
      wait_cycles(20);
      if (reread_count == reread_start && ref_last_intake[slot_of(x)] != snoop_last_accept[1])
        fail("bench: the eviction did not meet the waiting element");
      issue(hold, -1, 0);
      drain("review 4", 600);
    end
  endtask

  // Second review (5): an intake handed over at the squash's own edge
  task automatic case_intake_at_squash();
    longint hold;
    longint x;
    longint y;
    int line;
    begin_case("intake handed over at the squash's effect edge");
    hold = add_hold(1);
    line = fresh_line(0, rnd(64));
    x = add_elem(line, 0);
    y = add_elem(fresh_line(2, rnd(64)), 0);
    issue(x, -1, 0);
    wait_performed(x, 40, "review 5");
    wait_cycles(12);
    issue(y, -2, 0);
    offer_on_squash = 1;
    snoop_push(0, line, edges + 2, 0);
    wait_cycles(20);
    offer_on_squash = 0;
    begin
      bit at_edge = 0;
      foreach (intake_log[i])
        if (squash_log.size() > 0 && intake_log[i].pos == y && intake_log[i].edge_a == squash_log[0].edge_q)
          at_edge = 1;
      if (first_squash_pos(0) != x || !at_edge)
        fail("bench: the element was not handed over at the squash's edge");
    end
    issue(hold, -1, 0);
    drain("review 5", 400);

    begin_case("replay's intake handed over at the effect edge of an older squash");
    begin
      longint z;
      int z_line = fresh_line(3, rnd(64));
      int guard = 0;
      bit at_edge = 0;
      longint q_edge = NEVER;
      hold = add_hold(1);
      line = fresh_line(0, rnd(64));
      x = add_elem(line, 0);
      z = add_elem(z_line, 0);
      issue(x, -1, 0);
      issue(z, -1, 0);
      wait_performed(x, 40, "review 5");
      wait_performed(z, 40, "review 5");
      wait_cycles(12);

      // squash z alone, and keep its replay's intake back once the LSU has executed it
      snoop_push(1, z_line, edges + 2, 0);
      while (ref_st[slot_of(z)] != R_SQ && guard < 40) begin
        wait_cycles(1);
        guard++;
      end
      lsu_want_lane[slot_of(z)] = -2;
      lsu_rep_lat[slot_of(z)] = 0;
      guard = 0;
      while (lsu_st[slot_of(z)] != L_POOL && guard < 40) begin
        wait_cycles(1);
        guard++;
      end
      if (lsu_st[slot_of(z)] != L_POOL || ref_st[slot_of(z)] != R_RI)
        fail("bench: the replay of the younger element was not held back");

      // the older squash covers z, whose intake is offered in the squash's own cycle
      squash_log.delete();
      offer_on_squash = 1;
      snoop_push(0, line, edges + 2, 0);
      wait_cycles(20);
      offer_on_squash = 0;
      foreach (squash_log[i])
        if (squash_log[i].pos == x && q_edge == NEVER)
          q_edge = squash_log[i].edge_q;
      foreach (intake_log[i])
        if (intake_log[i].pos == z && intake_log[i].edge_a == q_edge)
          at_edge = 1;
      if (q_edge == NEVER || !at_edge)
        fail("bench: the replay's intake was not handed over at the older squash's edge");
      check_error(32'd0, "review 5, replay's intake at the squash's edge");
      issue(hold, -1, 0);
      drain("review 5", 600);
      at_edge = 0;
      foreach (intake_log[i])
        if (intake_log[i].pos == z && intake_log[i].edge_a > q_edge)
          at_edge = 1;
      if (!at_edge)
        fail("review 5: the element taken at the squash's edge was not replayed and taken again");
    end

    begin_case("replay beat taken at the squash's effect edge");
    begin
      longint first;
      longint mid;
      int latency;
      int mid_line;
      make_held_beat(hold, first, mid, latency, mid_line);
      issue(mid, -1, 0);
      wait_performed(mid, 40, "review 5");
      rr_on_squash = 1;
      snoop_push(1, mid_line, edges + 2, 0);
      wait_cycles(20);
      rr_on_squash = 0;
      rr_force = -1;
      issue(hold, -1, 0);
      drain("review 5", 600);
    end
  endtask

  // Second review (6): a way with bad parity and a snoop hitting another way of its set
  task automatic case_parity();
    longint hold;
    longint bad;
    longint good;
    int set = rnd(64);
    int bad_line = fresh_line(3, set);
    int good_line = fresh_line(3, set);
    begin_case("bad parity way and a snoop of another way in its set");
    settle(8, 200, "review 6");
    hold = add_hold(0);
    bad = add_elem(bad_line, 0);
    good = add_elem(good_line, 0);
    reg_store(A_CONTROL, 32'h3);
    trace($sformatf("%0d INJECT", edges));
    issue(bad, -1, 0);
    wait_performed(bad, 40, "review 6");
    wait_cycles(12);
    bad_ways[bankset_of(ref_addr[slot_of(bad)])] = 1;
    parity_slots.push_back(slot_of(bad));
    issue(good, -1, 0);
    wait_performed(good, 40, "review 6");
    wait_cycles(12);
    snoop_push(0, good_line, edges + 2, 0);
    wait_cycles(20);
    if (first_squash_pos(0) != bad)
      fail("review 6: the squash did not reach the element on the bad way");
    check_error(32'h2, "review 6");
    reg_store(A_ERROR, 32'h2);
    issue(hold, -1, 0);
    drain("review 6", 600);
    parity_slots.delete();
    core_reset(4);
    wait_ready("review 6");
  endtask

  task automatic run_review();
    knobs_default();
    case_dr1();
    case_dr2_intake();
    case_dr2_replay();
    case_dr2_replay_read();
    case_dr2_flush();
    case_dr3();
    case_dr3_untracked();
    case_dr4();
    case_older_after_snoop();
    case_two_matches();
    case_late_allocation();
    case_eviction_waiting();
    case_intake_at_squash();
    case_dr5();
    case_parity();
    check_all_registers("review");
    check_error(32'd0, "review");
  endtask

  // ---------------------------------------------------------------
  // Run: full sets over many turns of the window

  function automatic void shuffle_ints(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j = rnd(i + 1);
      int t = items[i];
      items[i] = items[j];
      items[j] = t;
    end
  endfunction

  function automatic void shuffle_positions(ref longint items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j = rnd(i + 1);
      longint t = items[i];
      items[i] = items[j];
      items[j] = t;
    end
  endfunction

  // A line in none of the given bank-sets (bank * 64 + set)
  function automatic int line_avoiding(int sets [$]);
    int bank;
    int set;
    bit clash;
    do begin
      bank = rnd(4);
      set = rnd(64);
      clash = 0;
      foreach (sets[i])
        if (sets[i] == bank * 64 + set)
          clash = 1;
    end while (clash);
    return fresh_line(bank, set);
  endfunction

  // A round holds back its oldest slot, fills one or two sets with four lines that are allocated first,
  // then hands over the extra lines one at a time. Each extra line's element is early and finds its set
  // full, so it is squashed, and its replay waits for the held slot and leaves it untracked.
  task automatic fullset_round(input int round, input int hot_sets [$]);
    longint hold;
    int sets [$];
    int lucky [$];
    int extra [$];
    int plain [$];
    int kinds [$];
    longint pos [$];
    int count_extra = 0;

    sets.push_back(hot_sets[round % hot_sets.size()]);
    if (round % 3 == 0 && hot_sets[(round * 7 + 3) % hot_sets.size()] != sets[0])
      sets.push_back(hot_sets[(round * 7 + 3) % hot_sets.size()]);

    hold = add_elem(line_avoiding(sets), 0);
    foreach (sets[i]) begin
      int bank = sets[i] / 64;
      int set = sets[i] % 64;
      int extras = 1 + rnd(3);
      for (int w = 0; w < 4; w++) begin
        int line = fresh_line(bank, set);
        lucky.push_back(line);
        if (chance(40))
          lucky.push_back(line);
      end
      for (int e = 0; e < extras; e++)
        extra.push_back(fresh_line(bank, set));
      count_extra += extras;
    end
    // lines of other sets, at most three to a set
    for (int i = 0; i < 4 + rnd(8); i++)
      plain.push_back(line_avoiding(sets));

    // shuffle program order: kind 0 lucky, 1 extra, 2 plain
    foreach (lucky[i])
      kinds.push_back(0);
    foreach (extra[i])
      kinds.push_back(1);
    foreach (plain[i])
      kinds.push_back(2);
    shuffle_ints(kinds);
    begin
      int li = 0;
      int ei = 0;
      int pi = 0;
      longint lucky_pos [$];
      longint extra_pos [$];
      foreach (kinds[i]) begin
        int line;
        case (kinds[i])
          0: line = lucky[li++];
          1: line = extra[ei++];
          default: line = plain[pi++];
        endcase
        pos.push_back(add_elem(line, rnd(64)));
        if (kinds[i] == 1)
          extra_pos.push_back(pos[i]);
        else
          lucky_pos.push_back(pos[i]);
      end
      foreach (lucky_pos[i])
        issue(lucky_pos[i], -1, rnd(3));
      foreach (lucky_pos[i])
        wait_performed(lucky_pos[i], 80, "fullset");
      wait_cycles(16);
      shuffle_positions(extra_pos);
      foreach (extra_pos[i]) begin
        issue(extra_pos[i], -1, 0);
        wait_cycles(24);
      end
    end

    settle(30, 600, "fullset", 1);
    rob_hold_at = hold;
    issue(hold, -1, 0);
    wait_performed(hold, 40, "fullset");
    settle(40, 1500, "fullset");
    ev[EV_FULL] += count_extra;
    ev[EV_UNTRACKED] += count_extra;
    rob_hold_at = NEVER;
    drain("fullset", 1500);
  endtask

  task automatic run_fullset();
    int hot_sets [$];
    int rounds = 44;
    knobs_default();
    full_set_only = 1;
    cnt_known[EV_FULL] = 1;
    cnt_known[EV_UNTRACKED] = 1;
    say("fullset: rounds of overfilled sets, counted against FULL_SET_COUNT over several turns of the window");
    // sets come back after about one and a half turns
    for (int i = 0; i < 19; i++)
      hot_sets.push_back(rnd(4) * 64 + rnd(64));
    for (int r = 0; r < rounds; r++) begin
      fullset_round(r, hot_sets);
      if (r % 11 == 10) begin
        say($sformatf("fullset: round %0d, window position %0d, %0d full-set squashes expected", r + 1, retired_seq, ev[EV_FULL]));
        check_counter(EV_FULL, "fullset");
        check_counter(EV_UNTRACKED, "fullset");
      end
    end
    check_all_registers("fullset");
    check_error(32'd0, "fullset");
    $display("FIGURE full_set_squashes %0d", ev[EV_FULL]);
  endtask

  // ---------------------------------------------------------------
  // Run: the oldest unperformed slot walked over the whole window

  // A line whose bank and set are the slot's own, so that no two live slots share a set
  function automatic int slot_line(int slot);
    return fresh_line(slot % 4, (slot / 4) % 64);
  endfunction

  // A line for a slot of a walk, which allocates in slot order. Four slots share a set, so
  // slot s takes way s % 4 in the first walk and way 3 - s % 4 in the second, and every way
  // bit of an entry is seen at both values. The second walk starts at the last slot, which
  // gets a set of its own.
  function automatic int walk_line(int slot, bit second);
    int group;
    if (!second)
      group = slot / 4;
    else if (slot == depth - 1)
      group = 200;
    else
      group = (slot + 3 * (slot % 4)) / 4 + 1;
    return fresh_line(group % 4, (group / 4) % 64);
  endfunction

  // Wait for the first squash registered from an edge on, for at most `timeout` cycles
  task automatic wait_squash(input longint from_edge, input int timeout);
    int guard = 0;
    while (squashes_since(from_edge) == 0 && guard < timeout) begin
      wait_cycles(1);
      guard++;
    end
  endtask

  // Retire filler elements until the retire pointer stands at the given slot
  task automatic move_window_to(input int slot, input string what);
    int count = (slot - slot_of(retired_seq) + depth) % depth;
    for (int i = 0; i < count; i++)
      issue(add_elem(slot_line(slot_of(prog_end)), rnd(64)), -1, 0);
    drain(what, 1000);
    if (slot_of(retired_seq) != slot)
      fail($sformatf("bench: %s: the retire pointer stands at slot %0d, not %0d", what, slot_of(retired_seq), slot));
  endtask

  // Each step leaves one slot unperformed (the hole) and performs the slot after it, which a
  // snoop must then squash. A snoop of the slot before the hole must squash nothing. The
  // squashed slot's replay is held back, so it is the next hole.
  // With probes on, each step first hands the performed slot over again on every lane and
  // snoops another line of its set, and neither may squash it.
  task automatic walk_pass(input bit probes, input string what);
    longint hole;
    longint next;
    longint start_edge;
    int missed = 0;

    rob_hold_at = retired_seq;
    say($sformatf("%s: retire pointer at slot %0d, %0d steps", what, slot_of(retired_seq), depth - 1));
    hole = add_elem(walk_line(slot_of(prog_end), !probes), 0);
    for (int step = 0; step < depth - 1; step++) begin
      int line;
      int s;
      next = add_elem(walk_line(slot_of(prog_end), !probes), rnd(64));
      s = slot_of(next);
      line = lsu_line[s];
      issue(next, -1, 0);
      wait_performed(next, 40, what);
      lsu_want_lane[s] = -2;
      start_edge = edges + 1;

      if (probes) begin
        // snoop a line that shares the set, then offer the slot again on each lane
        snoop_push(1, fresh_line(int'(line_adr[line][1:0]), int'(line_adr[line][7:2])), edges + 1, 0);
        for (int l = 0; l < LANES; l++) begin
          int guard = 0;
          while (lane_busy[l] && guard < 20) begin
            wait_cycles(1);
            guard++;
          end
          offer_bogus(l, s, {38'({next_core(), next_core()}), 8'(s ^ 8'h5a), 6'(rnd(64))});
          wait_bogus_taken(l, what);
        end
        begin
          int guard = 0;
          while ((snoop_q[1].size() > 0 || edges < snoop_last_accept[1] + SQUASH_BOUND + 2) && guard < 60) begin
            wait_cycles(1);
            guard++;
          end
        end
        if (squashes_since(start_edge) != 0)
          fail($sformatf("%s: slot %0d squashed by a snoop of another line of its set or by intakes of it that are errors", what, s));
        start_edge = edges + 1;
      end else begin
        wait_cycles(3);
      end

      // snoop the slot just older than the hole, which is not early
      // Its replay has only just been handed over again. Wait until its allocation is written,
      // because while it is in flight a squash of another element of its set is allowed.
      if (hole > retired_seq) begin
        longint older = hole - 1;
        wait_performed(older, 60, what);
        wait_cycles(12);
        start_edge = edges + 1;
        snoop_push(1, lsu_line[slot_of(older)], edges + 1, 0);
        begin
          int guard = 0;
          while ((snoop_q[1].size() > 0 || edges < snoop_last_accept[1] + SQUASH_BOUND + 2) && guard < 60) begin
            wait_cycles(1);
            guard++;
          end
        end
        if (squashes_since(start_edge) != 0) begin
          missed++;
          fail($sformatf("%s: the snoop of slot %0d, older than unperformed slot %0d, squashed slot %0d",
                         what, slot_of(older), slot_of(hole), slot_of(first_squash_pos(start_edge))));
        end
        start_edge = edges + 1;
      end

      snoop_push(0, line, edges + 1, 0);
      wait_squash(start_edge, SQUASH_BOUND + 8);
      if (squashes_since(start_edge) == 0) begin
        missed++;
        fail($sformatf("%s: the snoop of slot %0d, performed behind unperformed slot %0d, squashed nothing", what, s, slot_of(hole)));
      end else if (first_squash_pos(start_edge) != next) begin
        missed++;
        fail($sformatf("%s: the snoop of slot %0d, performed behind unperformed slot %0d, squashed slot %0d",
                       what, s, slot_of(hole), slot_of(first_squash_pos(start_edge))));
      end

      // perform the hole, first issue or held replay
      if (step == 0)
        issue(hole, -1, 0);
      else
        lsu_want_lane[slot_of(hole)] = -1;
      hole = next;
      if (step % 64 == 63)
        say($sformatf("%s: %0d steps, hole now at slot %0d", what, step + 1, slot_of(hole)));
    end
    lsu_want_lane[slot_of(hole)] = -1;
    wait_performed(hole, 60, what);
    wait_cycles(4);

    // with every slot performed, no element is early
    begin
      longint pos = retired_seq + depth / 2;
      int found = 0;
      for (longint k = retired_seq; k < retired_seq + depth; k++)
        if (performed(k))
          found++;
      if (found != depth)
        fail($sformatf("bench: %s: %0d of %0d slots performed at the end of the pass", what, found, depth));
      start_edge = edges + 1;
      snoop_push(0, lsu_line[slot_of(pos)], edges + 1, 0);
      snoop_push(1, lsu_line[slot_of(retired_seq + depth - 1)], edges + 1, 0);
      wait_cycles(SQUASH_BOUND + 12);
      if (squashes_since(start_edge) != 0)
        fail($sformatf("%s: a snoop squashed slot %0d while every slot was performed", what, slot_of(first_squash_pos(start_edge))));
    end
    say($sformatf("%s: done, %0d steps with a missed or wrong squash", what, missed));
    rob_hold_at = NEVER;
    drain(what, 1500);
  endtask

  task automatic run_window();
    knobs_default();
    say("window: the oldest unperformed slot walked over every slot, pointer at the start of the window");
    begin_case("walk with the retire pointer at slot 0");
    move_window_to(0, "window");
    walk_pass(1, "window walk 1");
    check_error(32'h1, "window walk 1, intakes of performed slots");
    clear_error(32'h1, "window walk 1");

    say("window: the walk again with the pointer at the last slot, so the hole sits below it");
    begin_case("walk with the retire pointer at the last slot");
    move_window_to(depth - 1, "window");
    walk_pass(0, "window walk 2");
    check_all_registers("window");
    check_error(32'd0, "window");
  endtask

  // ---------------------------------------------------------------
  // Run: corner cases of flush, allocation results, reset and counting

  // Elements wait in two lanes behind a busy bank while a flush discards them, one of them
  // behind an older element that stays. The slots are then handed over again with lines of
  // other banks on a free lane. A killed element must neither write its replay word nor update
  // the entry, so the new elements keep their addresses and their ways.
  task automatic case_flush_in_lanes(input int first_lane, input bit wrapped);
    int flood_lane = first_lane;
    int behind_lane = (first_lane + 1) % 4;
    int pair_lane = (first_lane + 2) % 4;
    int fresh_lane = (first_lane + 3) % 4;
    longint hold;
    longint flood [$];
    longint older;
    longint stale [$];
    longint fresh [$];
    int fresh_lines [$];
    longint start_edge;

    if (wrapped)
      begin_case($sformatf("flush of elements waiting in lanes %0d and %0d, flush slot below the retire pointer", behind_lane, pair_lane));
    else
      begin_case($sformatf("flush of elements waiting in lanes %0d and %0d", behind_lane, pair_lane));
    settle(8, 200, "flush in lanes");
    if (wrapped)
      move_window_to(depth - 6, "flush in lanes");

    // the first three flood lines share sets with the flushed ones, which would take way 1
    hold = add_hold(1);
    for (int i = 0; i < 10; i++)
      flood.push_back(add_elem(fresh_line(0, rnd(64)), rnd(64)));
    older = add_elem(fresh_line(0, rnd(64)), rnd(64));
    for (int i = 0; i < 3; i++)
      stale.push_back(add_elem(fresh_line(0, int'(line_adr[lsu_line[slot_of(flood[i])]][7:2])), rnd(64)));

    // fill the bank's queue, then put one element behind the older one and two in another lane
    foreach (flood[i])
      issue(flood[i], flood_lane, 0);
    wait_cycles(3);
    issue(older, behind_lane, 0);
    issue(stale[0], pair_lane, 0);
    wait_performed(older, 40, "flush in lanes");
    issue(stale[1], behind_lane, 0);
    issue(stale[2], pair_lane, 0);
    foreach (stale[i])
      wait_performed(stale[i], 40, "flush in lanes");

    force_flush_slot = slot_of(stale[0]);
    force_flush = 1;
    wait_cycles(1);
    say($sformatf("flush in lanes: ready of lanes %0d and %0d in the effect cycle: %0d %0d",
                  behind_lane, pair_lane, lsu_ld_ready[behind_lane], lsu_ld_ready[pair_lane]));
    wait_cycles(1);
    if (prog_end != stale[0])
      fail("bench: the flush did not cut the program");

    // hand the slots over again, lines of other banks in sets of their own, on the free lane
    for (int i = 0; i < 3; i++) begin
      fresh_lines.push_back(fresh_line(2 + i % 2, rnd(64)));
      fresh.push_back(add_elem(fresh_lines[i], rnd(64)));
      issue(fresh[i], fresh_lane, 0);
    end
    foreach (fresh[i])
      wait_performed(fresh[i], 60, "flush in lanes");
    settle(30, 400, "flush in lanes");

    // every new element is early, so each snoop must squash, and the replays carry the new addresses
    start_edge = edges + 1;
    foreach (fresh_lines[i])
      snoop_push(i % 2, fresh_lines[i], edges + 1, 0);
    wait_squash(start_edge, 3 * SQUASH_BOUND);
    if (first_squash_pos(start_edge) != fresh[0])
      fail("flush in lanes: the snoops of the new elements did not squash the oldest of them");
    settle(20, 400, "flush in lanes");
    issue(hold, -1, 0);
    drain("flush in lanes", 800);
    check_error(32'd0, "flush in lanes");
  endtask

  // A slot allocated in one bank is flushed, and its next element allocates in a lower bank.
  // The higher bank's last result names the same slot and must not be applied again.
  task automatic case_two_bank_results(input int low_bank, input int high_bank);
    longint hold;
    longint older;
    longint x;
    longint again;
    int set = rnd(64);
    int line;
    longint start_edge;

    begin_case($sformatf("slot allocated in bank %0d, flushed and allocated again in bank %0d", high_bank, low_bank));
    settle(8, 200, "two banks");
    hold = add_elem(fresh_line(3 - low_bank, rnd(64)), 0);
    older = add_elem(fresh_line(high_bank, set), rnd(64));
    x = add_elem(fresh_line(high_bank, set), rnd(64));
    issue(older, -1, 0);
    wait_performed(older, 40, "two banks");
    wait_cycles(8);
    issue(x, -1, 0);
    wait_performed(x, 40, "two banks");
    wait_cycles(10);

    force_flush_slot = slot_of(x);
    force_flush = 1;
    wait_cycles(3);
    line = fresh_line(low_bank, rnd(64));
    again = add_elem(line, rnd(64));
    if (again != x)
      fail("bench: the flush did not free the slot for its next element");
    issue(again, -1, 0);
    wait_performed(again, 40, "two banks");
    wait_cycles(10);

    start_edge = edges + 1;
    snoop_push(rnd(2), line, edges + 1, 0);
    wait_squash(start_edge, SQUASH_BOUND + 8);
    if (first_squash_pos(start_edge) != again)
      fail($sformatf("two banks: the snoop of slot %0d, allocated again in bank %0d, did not squash it", slot_of(again), low_bank));
    issue(hold, -1, 0);
    drain("two banks", 600);
  endtask

  // Each bank's last read before a core reset returns a full row of live ways. The clear
  // sweep must still leave every set empty, so that four early elements fit in it afterwards.
  task automatic case_filter_after_reset();
    int sets [4];
    longint pos [$];
    longint hold;
    longint start_edge;
    logic [31:0] q;
    int line;

    begin_case("filter cleared by a core reset after a full row was read");
    settle(8, 200, "filter after reset");
    core_reset(4);
    wait_ready("filter after reset");

    for (int b = 0; b < 4; b++) begin
      sets[b] = rnd(64);
      for (int w = 0; w < 4; w++)
        pos.push_back(add_elem(fresh_line(b, sets[b]), w));
    end
    foreach (pos[i])
      issue(pos[i], -1, 0);
    foreach (pos[i])
      wait_performed(pos[i], 60, "filter after reset");
    wait_cycles(16);

    // read each full row last, with a line that hits no way
    start_edge = edges + 1;
    for (int b = 0; b < 4; b++)
      snoop_push(b % 2, fresh_line(b, sets[b]), edges + 1, 0);
    while (snoop_q[0].size() > 0 || snoop_q[1].size() > 0)
      wait_cycles(1);
    wait_cycles(12);
    if (squashes_since(start_edge) != 0)
      fail("filter after reset: a snoop of an absent line squashed");

    core_reset(4);
    wait_ready("filter after reset");
    pos.delete();
    hold = add_hold(0);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++)
        pos.push_back(add_elem(fresh_line(b, sets[b]), w));
    start_edge = edges + 1;
    foreach (pos[i])
      issue(pos[i], -1, 0);
    foreach (pos[i])
      wait_performed(pos[i], 60, "filter after reset");
    wait_cycles(20);
    if (squashes_since(start_edge) != 0)
      fail($sformatf("filter after reset: early slot %0d squashed, its set was not empty after the sweep", slot_of(first_squash_pos(start_edge))));
    check_reg(A_COUNTER + 8'(EV_FULL), 32'd0, "filter after reset, FULL_SET_COUNT");
    check_reg(A_COUNTER + 8'(EV_UNTRACKED), 32'd0, "filter after reset, UNTRACKED_COUNT");

    // each element must be tracked in its way
    line = lsu_line[slot_of(pos[pos.size() - 1])];
    start_edge = edges + 1;
    snoop_push(1, line, edges + 1, 0);
    wait_squash(start_edge, SQUASH_BOUND + 8);
    if (first_squash_pos(start_edge) != pos[pos.size() - 1])
      fail("filter after reset: the snoop of the youngest element did not squash it");
    issue(hold, -1, 0);
    drain("filter after reset", 800);
    check_error(32'd0, "filter after reset");
  endtask

  // A short program with a squash, replays, a flush and retires
  task automatic counted_traffic(input string what);
    longint hold;
    longint pos [$];
    longint start_edge;
    hold = add_hold(2);
    for (int i = 0; i < 8; i++) begin
      pos.push_back(add_elem(fresh_line(i % 4, rnd(64)), rnd(64)));
      issue(pos[i], -1, 0);
    end
    foreach (pos[i])
      wait_performed(pos[i], 40, what);
    wait_cycles(10);
    start_edge = edges + 1;
    snoop_push(0, lsu_line[slot_of(pos[2])], edges + 1, 0);
    wait_squash(start_edge, SQUASH_BOUND + 8);
    settle(20, 400, what);
    force_flush_slot = slot_of(pos[7]);
    force_flush = 1;
    wait_cycles(4);
    issue(hold, -1, 0);
    drain(what, 600);
  endtask

  task automatic case_count_enable();
    begin_case("event counters with COUNT_EN clear");
    settle(8, 200, "count enable");
    reg_store(A_CONTROL, 32'h0);
    count_en = 0;
    check_reg(A_CONTROL, 32'h0, "COUNT_EN cleared");
    counted_traffic("count enable clear");
    check_all_registers("COUNT_EN clear");

    reg_store(A_CONTROL, 32'h1);
    count_en = 1;
    counted_traffic("count enable set");
    check_all_registers("COUNT_EN set again");
  endtask

  // A squash near the end of the window replays a range that runs through the last word into
  // word 0. The engine reads the next word in every cycle in which its output can take a beat,
  // and the wrap is one more step, so with replay ready held high the beats on either side of
  // the wrap must come no further apart than any other two beats of the same replay.
  task automatic case_replay_wrap(input int words_before, input int words_after);
    longint hold;
    longint first;
    longint last;
    longint start_edge;
    int expected [$];
    int wrap_at = -1;
    longint wrap_gap = -1;
    longint other_gap = 0;
    int guard = 0;

    begin_case($sformatf("replay of %0d words before the wrap to slot 0 and %0d after it", words_before, words_after));
    move_window_to(depth - 4 * words_before - 1, "replay wrap");

    // hold the pointer slot back, so every later slot is early
    hold = add_hold(rnd(4));
    first = prog_end;
    for (int i = 0; i < 4 * (words_before + words_after); i++)
      issue(add_elem(slot_line(slot_of(prog_end)), rnd(64)), -1, 0);
    last = prog_end - 1;
    for (longint k = first; k <= last; k++)
      wait_performed(k, 80, "replay wrap");
    wait_cycles(16);

    // squash the whole range and take every beat as it comes
    for (int w = 0; w < words_before + words_after; w++)
      expected.push_back(int'(slot_of(first + 4 * w)) / 4);
    rr_force = 1;
    start_edge = edges + 1;
    snoop_push(0, lsu_line[slot_of(first)], edges + 1, 0);
    wait_squash(start_edge, SQUASH_BOUND + 8);
    if (first_squash_pos(start_edge) != first)
      fail($sformatf("replay wrap: the snoop of slot %0d squashed %s", slot_of(first),
                     squashes_since(start_edge) == 0 ? "nothing" : $sformatf("slot %0d", slot_of(first_squash_pos(start_edge)))));
    while (beat_words.size() < expected.size() && guard < 40 * (words_before + words_after)) begin
      wait_cycles(1);
      guard++;
    end
    rr_force = -1;

    // compare the wrap with every other step
    if (beat_words.size() < expected.size()) begin
      fail($sformatf("replay wrap: %0d of %0d beats taken in %0d cycles", beat_words.size(), expected.size(), guard));
    end else begin
      for (int i = 0; i < expected.size(); i++)
        if (beat_words[i] != expected[i]) begin
          fail($sformatf("replay wrap: beat %0d carries word %0d, expected word %0d", i, beat_words[i], expected[i]));
          break;
        end
      for (int i = 1; i < expected.size(); i++) begin
        longint gap = beat_edges[i] - beat_edges[i - 1];
        if (expected[i] == 0) begin
          wrap_at = i;
          wrap_gap = gap;
        end else if (gap > other_gap) begin
          other_gap = gap;
        end
      end
      if (wrap_at < 0) begin
        fail("bench: replay wrap: the range does not reach word 0");
      end else begin
        say($sformatf("replay wrap: word %0d to word 0 took %0d cycles, every other step at most %0d",
                      expected[wrap_at - 1], wrap_gap, other_gap));
        if (wrap_gap > other_gap)
          fail($sformatf("replay wrap: the beat of word 0 came %0d cycles after the beat of word %0d, other steps took at most %0d",
                         wrap_gap, expected[wrap_at - 1], other_gap));
      end
    end

    issue(hold, -1, 0);
    drain("replay wrap", 1500);
  endtask

  task automatic run_corners();
    knobs_default();
    say("corners: flush of elements that wait in the intake lanes");
    for (int lane = 0; lane < LANES; lane++)
      case_flush_in_lanes(lane, 0);
    for (int lane = 0; lane < 2; lane++)
      case_flush_in_lanes(lane, 1);

    say("corners: allocation results of two banks for one slot");
    for (int high = 1; high < 4; high++)
      for (int low = 0; low < high; low++)
        case_two_bank_results(low, high);

    say("corners: clear sweep after a core reset");
    case_filter_after_reset();

    say("corners: event counters stopped and started");
    case_count_enable();

    say("corners: replay throughput across the end of the window");
    case_replay_wrap(6, 7);
    check_all_registers("corners");
    check_error(32'd0, "corners");
  endtask

  // ---------------------------------------------------------------
  // Run: events that meet at one edge

  int race_case;

  // Lines of held-back elements that fill the window, in sets that no case line uses
  int filler_lines [$];

  function automatic void fill_to(longint upto);
    if (filler_lines.size() == 0)
      for (int i = 0; i < 8; i++)
        filler_lines.push_back(fresh_line(2 + i % 2, 56 + i / 2));
    while (prog_end < upto) begin
      int pick = int'(prog_end % 8);
      void'(add_elem(filler_lines[pick], rnd(64)));
    end
  endfunction

  function automatic int case_line(int bank);
    return fresh_line(bank, rnd(56));
  endfunction

  // Elements of one bank, each in a set of its own and none in `avoid`
  function automatic void add_flood(int bank, int avoid, int count, ref longint items [$]);
    for (int i = 0; i < count; i++)
      items.push_back(add_elem(fresh_line(bank, (avoid + 1 + i) % 56), rnd(64)));
  endfunction

  // Keep a bank busy from both snoop channels
  // Each channel offers a line of the bank whenever its queue is empty. No element reads these
  // lines, so the snoops squash nothing.
  int press_bank = -1;
  int press_lines [$];
  int press_next;

  always @(posedge clk_core)
    if (engine_on && press_bank >= 0)
      for (int c = 0; c < 2; c++)
        if (snoop_q[c].size() == 0) begin
          snoop_push(c, press_lines[press_next], 0, 0);
          press_next = (press_next + 1) % press_lines.size();
        end

  function automatic void press_start(int bank);
    press_lines.delete();
    for (int i = 0; i < 6; i++)
      press_lines.push_back(case_line(bank));
    press_next = 0;
    press_bank = bank;
  endfunction

  // Load bank 0 from lanes 0 to 2 and both snoop channels, and queue the oldest element in lane 2
  // behind another. Lane 2 is offered more elements right after it, so it holds the element and
  // the next one until the element leaves, and takes the one after at the following edge.
  task automatic queue_in_lane(input longint first, ref longint flood [$], output longint accept,
                               output longint left_at, input string what);
    press_start(0);
    for (int i = 0; i < flood.size() - 6; i++)
      issue(flood[i], (i < 3) ? 2 : i % 2, 0);
    wait_performed(flood[1], 60, what);
    issue(first, 2, 0);
    for (int i = flood.size() - 6; i < flood.size(); i++)
      issue(flood[i], 2, 0);
    wait_performed(first, 200, what);
    accept = ref_last_intake[slot_of(first)];
    while (edges < accept + 40)
      wait_cycles(1);
    press_bank = -1;
    settle(10, 400, what);
    left_at = ref_last_intake[slot_of(flood[flood.size() - 5])] - 1;
    say($sformatf("%s: element taken at cycle %0d left lane 2 at cycle %0d", what, accept, left_at));
  endtask

  // Count the replay lanes of a slot taken from an edge on
  function automatic int replays_of(int slot, longint from_edge);
    int count = 0;
    foreach (replay_log[i])
      if (replay_log[i].slot == slot && replay_log[i].taken_at >= from_edge)
        count++;
    return count;
  endfunction

  function automatic logic [51:0] replay_addr_of(int slot, longint from_edge);
    foreach (replay_log[i])
      if (replay_log[i].slot == slot && replay_log[i].taken_at >= from_edge)
        return replay_log[i].addr;
    return '0;
  endfunction

  // A squash at or before pos that took effect in the given range of edges
  function automatic bit squash_between(longint from_edge, longint to_edge, longint pos);
    foreach (squash_log[i])
      if (squash_log[i].edge_q >= from_edge && squash_log[i].edge_q <= to_edge && squash_log[i].pos <= pos)
        return 1;
    return 0;
  endfunction

  function automatic longint squash_edge_of(longint pos, longint from_edge);
    foreach (squash_log[i])
      if (squash_log[i].pos == pos && squash_log[i].edge_q >= from_edge)
        return squash_log[i].edge_q;
    return NEVER;
  endfunction

  // The oldest slot's element waits in lane 2 behind a busy bank while the slot retires and the
  // slot's next element is taken on the idle lane 3. The late element must not write the replay
  // word of the next one.
  task automatic case_replay_after_retire();
    longint first;
    longint next;
    longint flood [$];
    longint accept;
    longint left_at;
    longint start_edge;
    int old_set = rnd(56);
    int old_line = fresh_line(0, old_set);
    int new_line = case_line(1);
    logic [51:0] old_addr;
    logic [51:0] new_addr;
    logic [51:0] seen;
    int guard = 0;

    begin_case("replayed address is the last intake's while the retired element waits in its lane");
    settle(8, 200, "replay address");
    first = add_elem(old_line, 5);
    old_addr = elem_addr(slot_of(first));
    rob_hold_at = first + 1;
    add_flood(0, old_set, 40, flood);
    fill_to(first + depth);

    // hand the slot's next element over on lane 3 two edges after the retire takes effect
    // This runs beside queue_in_lane, which keeps bank 0 busy meanwhile.
    fork
      queue_in_lane(first, flood, accept, left_at, "replay address");
      begin
        wait (ref_has_intake[slot_of(first)]);
        accept = ref_last_intake[slot_of(first)];
        while (edges < accept + 14)
          wait_cycles(1);
        if (retired_seq != first + 1)
          fail("bench: replay address: the oldest slot did not retire 13 edges after its intake");
        next = add_elem(new_line, 9);
        new_addr = elem_addr(slot_of(next));
        issue(next, 3, 0);
        wait_performed(next, 10, "replay address");
        if (ref_last_intake[slot_of(next)] != accept + 15)
          fail($sformatf("bench: replay address: the next element was taken %0d edges after the first",
                         ref_last_intake[slot_of(next)] - accept));
      end
    join
    if (left_at <= accept + 17)
      fail("bench: replay address: the retired element left lane 2 before the next element could write its replay word");

    // snoop the next element, which is early, and read its replay address
    start_edge = edges + 1;
    snoop_push(0, new_line, edges + 1, 0);
    wait_squash(start_edge, SQUASH_BOUND + 8);
    if (first_squash_pos(start_edge) != next)
      fail($sformatf("bench: replay address: the snoop of slot %0d did not squash it", slot_of(next)));
    while (replays_of(slot_of(next), start_edge) == 0 && guard < 40) begin
      wait_cycles(1);
      guard++;
    end
    seen = replay_addr_of(slot_of(next), start_edge);
    if (replays_of(slot_of(next), start_edge) == 0)
      fail($sformatf("replay address: slot %0d was squashed and not replayed", slot_of(next)));
    else if (seen == old_addr && old_addr != new_addr)
      fail($sformatf("replay address: slot %0d replayed with %h, the address of its retired element that left lane 2 late, not %h of its last intake at cycle %0d",
                     slot_of(next), seen, new_addr, accept + 15));
    else if (seen != new_addr)
      fail($sformatf("replay address: slot %0d replayed with %h, its last intake had %h", slot_of(next), seen, new_addr));
    rob_hold_at = NEVER;
    drain("replay address", 1500);
  endtask

  // A snoop owes a squash to an early element. While the squash is on its way the oldest slot
  // retires and the ROB flushes it again as the youngest slot, which discards that slot alone.
  task automatic case_flush_youngest_snoop(input int retire_at, input int flush_at);
    longint first;
    longint x;
    longint youngest;
    longint t0;
    int line = case_line(0);

    begin_case($sformatf("owed squash with a retire at T0+%0d and a flush of the youngest slot at T0+%0d", retire_at, flush_at));
    settle(8, 200, "flush of the youngest slot");
    first = add_elem(case_line(1), 0);
    rob_hold_at = first;
    issue(first, -1, 0);
    for (int i = 1; i < 6; i++)
      void'(add_elem(case_line(1), 0));
    x = add_elem(line, 3);
    issue(x, -1, 0);
    fill_to(first + depth);
    wait_performed(first, 40, "flush of the youngest slot");
    wait_performed(x, 40, "flush of the youngest slot");
    wait_cycles(12);

    t0 = edges + 2;
    snoop_push(0, line, t0, 0);
    while (edges < t0 + retire_at - 1)
      wait_cycles(1);
    force_retire = 1;
    wait_cycles(2);

    // give the retired slot a new instruction and flush it
    youngest = add_elem(case_line(1), 0);
    while (edges < t0 + flush_at - 1)
      wait_cycles(1);
    force_flush_slot = slot_of(youngest);
    force_flush = 1;
    wait_cycles(SQUASH_BOUND + 2);

    if (snoop_last_accept[0] != t0)
      fail("bench: flush of the youngest slot: the snoop was not accepted at its planned edge");
    if (!squash_between(t0 + 1, t0 + SQUASH_BOUND + 1, x))
      fail($sformatf("snoop squash: the snoop at cycle %0d owed a squash at or before early slot %0d and none came, with slot %0d retired at T0+%0d and flushed as the youngest slot at T0+%0d",
                     t0, slot_of(x), slot_of(first), retire_at, flush_at));
    rob_hold_at = NEVER;
    drain("flush of the youngest slot", 1500);
  endtask

  // An early element finds its set full. The oldest slot retires 4 or 5 edges after the intake and
  // is flushed as the youngest slot 2 or 3 edges later, which must not cost the full-set squash.
  task automatic case_flush_youngest_full_set(input int retire_at, input int flush_at);
    longint first;
    longint x;
    longint youngest;
    longint intake;
    longint fill [$];
    int set = rnd(56);

    begin_case($sformatf("full-set squash with a retire at intake+%0d and a flush of the youngest slot at intake+%0d", retire_at, flush_at));
    settle(8, 200, "full set and flush");
    first = add_elem(case_line(0), 0);
    rob_hold_at = first;
    issue(first, -1, 0);
    void'(add_elem(case_line(0), 0));
    for (int i = 0; i < 4; i++)
      fill.push_back(add_elem(fresh_line(1, set), i));
    x = add_elem(fresh_line(1, set), 4);
    fill_to(first + depth);
    foreach (fill[i])
      issue(fill[i], -1, 0);
    foreach (fill[i])
      wait_performed(fill[i], 40, "full set and flush");
    wait_performed(first, 40, "full set and flush");
    wait_cycles(12);

    hold_on_slot = slot_of(x);
    issue(x, -1, 0);
    intake = edges + 1;
    while (edges < intake + retire_at - 1)
      wait_cycles(1);
    force_retire = 1;
    wait_cycles(2);
    youngest = add_elem(case_line(0), 0);
    while (edges < intake + flush_at - 1)
      wait_cycles(1);
    force_flush_slot = slot_of(youngest);
    force_flush = 1;
    wait_cycles(16);

    if (ref_last_intake[slot_of(x)] != intake)
      fail("bench: full set and flush: the early element was not taken at its planned edge");
    if (!squash_between(intake + 1, intake + 16, x))
      fail($sformatf("full set: early slot %0d found its set full and was not squashed within 16 cycles of its intake; slot %0d retired at intake+%0d and was flushed as the youngest slot at intake+%0d",
                     slot_of(x), slot_of(first), retire_at, flush_at));
    hold_on_slot = -1;
    rob_hold_at = NEVER;
    drain("full set and flush", 1500);
  endtask

  // Slot y is squashed at edge Q, where a flush of slot y+4 and every younger slot also takes
  // effect. The new path's first element is taken at the flush slot at Q together with a snoop of
  // its line. Slots y to y+3 are squashed at Q, so the new element is early and owed a squash.
  task automatic case_snoop_at_squash_and_flush();
    longint first;
    longint hole;
    longint y;
    longint x;
    longint t0;
    longint q;
    int line_m = case_line(0);
    int line_x = case_line(1);

    begin_case("snoop at the edge at which a squash and a flush take effect, of the element taken there at the flush slot");
    settle(8, 200, "squash and flush edge");
    first = add_elem(case_line(2), 0);
    rob_hold_at = first;
    issue(first, -1, 0);
    hole = add_elem(case_line(2), 0);
    y = add_elem(line_m, 1);
    issue(y, -1, 0);
    for (int i = 0; i < 3; i++)
      issue(add_elem(case_line(3), 2), -1, 0);
    for (int i = 0; i < 4; i++)
      void'(add_elem(case_line(3), 3));
    wait_performed(first + 5, 40, "squash and flush edge");
    wait_performed(y, 40, "squash and flush edge");
    wait_cycles(12);

    // fill the hole right after the snoop of y's line
    t0 = edges + 2;
    q = t0 + DESIGN_LATENCY + 1;
    snoop_push(0, line_m, t0, 0);
    while (edges < t0)
      wait_cycles(1);
    issue(hole, -1, 0);

    // sample the flush at q - 1, then take the new element and snoop its line at q
    while (edges < q - 2)
      wait_cycles(1);
    force_flush_slot = slot_of(first + 6);
    force_flush = 1;
    wait_cycles(1);
    x = add_elem(line_x, 2);
    issue(x, 3, 0);
    snoop_push(1, line_x, q, 0);
    wait_cycles(1);

    if (x != first + 6 || ref_last_intake[slot_of(x)] != q || ref_last_intake[slot_of(hole)] != t0 + 1 || snoop_last_accept[1] != q)
      fail("bench: squash and flush edge: the element, the older intake or the snoop missed its planned edge");
    if (squash_edge_of(y, t0) != q)
      fail($sformatf("bench: squash and flush edge: the squash of slot %0d took effect at cycle %0d, planned %0d", slot_of(y), squash_edge_of(y, t0), q));
    wait_cycles(SQUASH_BOUND + 2);
    if (!squash_between(q + 1, q + SQUASH_BOUND + 1, x))
      fail($sformatf("snoop squash: the snoop at cycle %0d of slot %0d, taken at the flush slot at the edge at which slot %0d's squash took effect, owed a squash at or before it; none came within %0d cycles",
                     q, slot_of(x), slot_of(y), SQUASH_BOUND));
    rob_hold_at = NEVER;
    drain("squash and flush edge", 800);
  endtask

  // The retire pointer r sits in lane 3 of a word. A squash of the youngest slots, which share r's
  // word, is read in the cycle in which a squash of slot r+3 takes effect, so the replay position
  // moves on to r+1 and reads r+3 and r+4 in the next cycle. A retire of r and r+1 sampled at the
  // squash's edge ends inside that word in the cycle of the read.
  task automatic case_replay_retire_in_read();
    longint r;
    longint late;
    longint c;
    longint young;
    longint t0;
    longint q;
    int line_young = case_line(0);
    int line_c = case_line(1);
    int target = slot_of(retired_seq);

    begin_case("replay beat taken once when a retire ends inside the word being read");
    settle(8, 200, "replay and retire");
    while (target % 4 != 3)
      target = (target + 1) % depth;
    if (target != slot_of(retired_seq))
      move_window_to(target, "replay and retire");
    r = retired_seq;
    rob_hold_at = r;
    issue(add_elem(case_line(2), 0), -1, 0);
    issue(add_elem(case_line(3), 0), -1, 0);
    late = add_elem(case_line(2), 0);
    c = add_elem(line_c, 1);
    issue(c, -1, 0);
    issue(add_elem(case_line(3), 2), -1, 0);
    fill_to(r + depth - 2);
    young = add_elem(line_young, 3);
    issue(young, -1, 0);
    issue(add_elem(case_line(2), 4), -1, 0);
    wait_performed(young + 1, 40, "replay and retire");
    wait_performed(c + 1, 40, "replay and retire");
    wait_cycles(12);

    // squash the youngest slots at q - 1 and slot c at q
    // The slot before c is handed over after c's snoop, which leaves c early.
    t0 = edges + 2;
    q = t0 + DESIGN_LATENCY + 2;
    snoop_push(0, line_young, t0, 0);
    snoop_push(1, line_c, t0 + 1, 0);
    while (edges < t0 + 1)
      wait_cycles(1);
    issue(late, -1, 0);
    while (edges < q - 1)
      wait_cycles(1);
    force_retire = 2;
    wait_cycles(24);

    if (squash_edge_of(young, t0) != q - 1 || squash_edge_of(c, t0) != q || ref_last_intake[slot_of(late)] != t0 + 2)
      fail("bench: replay and retire: a squash or the late intake missed its planned edge");
    for (longint k = c; k <= c + 1; k++)
      if (replays_of(slot_of(k), q) != 1)
        fail($sformatf("replay: slot %0d taken %0d times for one squash; the retire of slots %0d and %0d ended inside its word in the cycle of its read",
                       slot_of(k), replays_of(slot_of(k), q), slot_of(r), slot_of(r + 1)));
    rob_hold_at = NEVER;
    drain("replay and retire", 1500);
  endtask

  // A second element for performed slot x is handed over one edge before, at, or one edge after
  // the edge at which a squash that covers x takes effect. Each is an intake error.
  task automatic case_intake_performed_at_squash(input int offset);
    longint hole;
    longint y;
    longint x;
    longint t0;
    longint q;
    int line_y = case_line(0);
    logic [51:0] other = {line_adr[case_line(2)], 6'd7};
    logic [51:0] seen;
    logic [31:0] flags;
    string when = (offset == 0) ? "at the edge" : (offset < 0) ? "one edge before the edge" : "one edge after the edge";

    begin_case($sformatf("second element for a performed slot %s at which a squash covering it takes effect", when));
    settle(8, 200, "intake at a squash");
    hole = add_elem(case_line(1), 0);
    void'(add_elem(case_line(1), 0));
    y = add_elem(line_y, 1);
    issue(y, -1, 0);
    void'(add_elem(case_line(1), 0));
    x = add_elem(case_line(1), 2);
    issue(x, -1, 0);
    wait_performed(y, 40, "intake at a squash");
    wait_performed(x, 40, "intake at a squash");
    wait_cycles(12);

    t0 = edges + 2;
    q = t0 + DESIGN_LATENCY + 1;
    snoop_push(0, line_y, t0, 0);
    while (edges < q + offset - 1)
      wait_cycles(1);
    offer_bogus(3, slot_of(x), other);
    wait_bogus_taken(3, "intake at a squash");
    if (edges != q + offset)
      fail("bench: intake at a squash: the second element missed its planned edge");
    wait_cycles(24);
    if (squash_edge_of(y, t0) != q)
      fail($sformatf("bench: intake at a squash: the squash of slot %0d took effect at cycle %0d, planned %0d", slot_of(y), squash_edge_of(y, t0), q));

    reg_read(A_ERROR, flags);
    if (!flags[0])
      fail($sformatf("intake: a second element for performed slot %0d, handed over %s at which a squash covering it took effect, left ERROR.INTAKE clear",
                     slot_of(x), when));
    seen = replay_addr_of(slot_of(x), q);
    if (replays_of(slot_of(x), q) == 0)
      fail($sformatf("intake at a squash: slot %0d was not replayed", slot_of(x)));
    else if (seen != elem_addr(slot_of(x)))
      fail($sformatf("intake: slot %0d replayed with %h, the address of the second element handed over %s of the squash; its own is %h",
                     slot_of(x), seen, when, elem_addr(slot_of(x))));
    clear_error(32'h1, "intake at a squash");
    issue(hole, -1, 0);
    drain("intake at a squash", 600);
  endtask

  // Slot x, four words after the first squashed one, stays squashed while the LSU holds replay
  // ready low. An element for it handed over at the edge of a second, older squash is an error.
  task automatic case_intake_squashed_at_squash();
    longint hold;
    longint z;
    longint first;
    longint x;
    longint words [$];
    longint t2;
    longint q2;
    int line_z = case_line(1);
    int line_first = case_line(3);
    int guard = 0;
    logic [51:0] other = {line_adr[case_line(2)], 6'd9};
    logic [51:0] seen;
    logic [31:0] flags;

    begin_case("element for a squashed slot handed over at the edge of a second squash that covers it");
    settle(8, 200, "intake of a squashed slot");
    hold = add_elem(case_line(1), 0);
    z = add_elem(line_z, 1);
    issue(z, -1, 0);
    while (slot_of(prog_end) % 4 != 0)
      issue(add_elem(case_line(2), 0), -1, 0);
    first = add_elem(line_first, 2);
    issue(first, -1, 0);
    for (int i = 1; i < 20; i++) begin
      words.push_back(add_elem(case_line(i % 2), i));
      issue(words[i - 1], -1, 0);
    end
    x = first + 18;
    wait_performed(words[18], 60, "intake of a squashed slot");
    wait_performed(z, 60, "intake of a squashed slot");
    wait_cycles(12);

    // squash from the first element and hold its beat on the port
    rr_force = 0;
    snoop_push(0, line_first, edges + 2, 0);
    while (ref_st[slot_of(x)] != R_SQ && guard < 30) begin
      wait_cycles(1);
      guard++;
    end
    if (ref_st[slot_of(x)] != R_SQ)
      fail("bench: intake of a squashed slot: the first snoop did not squash the slot");
    wait_cycles(4);

    // squash again at the older slot z and hand x over at that edge
    t2 = edges + 2;
    q2 = t2 + DESIGN_LATENCY + 1;
    snoop_push(1, line_z, t2, 0);
    while (edges < q2 - 1)
      wait_cycles(1);
    offer_bogus(3, slot_of(x), other);
    wait_bogus_taken(3, "intake of a squashed slot");
    if (edges != q2 || squash_edge_of(z, t2) != q2)
      fail("bench: intake of a squashed slot: the element or the second squash missed its planned edge");
    wait_cycles(20);
    reg_read(A_ERROR, flags);
    if (!flags[0])
      fail($sformatf("intake: an element for slot %0d, squashed since an earlier squash, handed over at the edge of a second squash that covers it, left ERROR.INTAKE clear",
                     slot_of(x)));

    // release the replays and read x's
    rr_force = -1;
    guard = 0;
    while (replays_of(slot_of(x), q2) == 0 && guard < 60) begin
      wait_cycles(1);
      guard++;
    end
    seen = replay_addr_of(slot_of(x), q2);
    if (replays_of(slot_of(x), q2) == 0)
      fail($sformatf("intake of a squashed slot: slot %0d was not replayed", slot_of(x)));
    else if (seen != elem_addr(slot_of(x)))
      fail($sformatf("intake: slot %0d replayed with %h, the address of the element handed over at the second squash's edge; its own is %h",
                     slot_of(x), seen, elem_addr(slot_of(x))));
    clear_error(32'h1, "intake of a squashed slot");
    issue(hold, -1, 0);
    drain("intake of a squashed slot", 800);
  endtask

  // The oldest slot's element is a fifth line of a set that four younger lines hold. It waits in
  // lane 2 behind a busy bank while its slot retires, and allocates only after that.
  task automatic case_full_set_after_retire();
    longint first;
    longint busy [$];
    longint flood [$];
    longint accept;
    longint left_at;
    int set = rnd(56);
    logic [31:0] full_before;
    logic [31:0] full_after;

    begin_case("FULL_SET_COUNT for an element whose slot retired before its allocation found the set full");
    settle(8, 200, "full set after a retire");
    reg_read(A_COUNTER + 8'(EV_FULL), full_before);
    first = add_elem(fresh_line(0, set), 5);
    rob_hold_at = first + 1;
    for (int i = 0; i < 4; i++)
      busy.push_back(add_elem(fresh_line(0, set), i));
    add_flood(0, set, 40, flood);
    foreach (busy[i])
      issue(busy[i], -1, 0);
    foreach (busy[i])
      wait_performed(busy[i], 40, "full set after a retire");
    wait_cycles(8);

    queue_in_lane(first, flood, accept, left_at, "full set after a retire");
    if (retired_seq <= first)
      fail("bench: full set after a retire: the oldest slot did not retire");
    if (left_at < accept + 13)
      fail("bench: full set after a retire: the element left lane 2 before its slot retired");
    if (squashes_since(accept) != 0)
      fail($sformatf("full set: a squash at slot %0d followed the intake of slot %0d, which retired before its allocation",
                     slot_of(first_squash_pos(accept)), slot_of(first)));
    reg_read(A_COUNTER + 8'(EV_FULL), full_after);
    if (full_after != full_before)
      fail($sformatf("FULL_SET_COUNT rose by %0d for slot %0d, which retired 13 edges after its intake and before its allocation found the set full; the element was never early and was not squashed",
                     full_after - full_before, slot_of(first)));
    rob_hold_at = NEVER;
    drain("full set after a retire", 800);
  endtask

  // Time from the last rising edge of clk_core to the next rising edge of clk_reg, at a falling edge of clk_reg
  // The period is measured, because the half period is rounded to the time precision.
  realtime core_rise_at;
  realtime core_period_seen;

  always @(posedge clk_core) begin
    core_period_seen = $realtime - core_rise_at;
    core_rise_at = $realtime;
  end

  function automatic real reg_core_phase();
    real span = $realtime + reg_period_ns / 2.0 - core_rise_at;
    return span - core_period_seen * $floor(span / core_period_seen);
  endfunction

  task automatic raise_write(input logic [7:0] addr, input logic [31:0] data, output longint raised_at, output real phase);
    @(negedge clk_reg);
    reg_addr = addr;
    reg_write = 1'b1;
    reg_wdata = data;
    reg_req = 1'b1;
    raised_at = reg_edges;
    phase = reg_core_phase();
    reg_ops++;
  endtask

  // Close a handshake and return the clk_reg edge that raised reg_ack, or -1
  task automatic finish_write(output longint ack_at);
    int waited = 0;
    while (!reg_ack && waited < REG_HANG) begin
      @(negedge clk_reg);
      waited++;
    end
    ack_at = reg_ack ? reg_edges : -1;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < REG_HANG) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack)
      fail("register port: reg_ack stuck high after reg_req fell");
  endtask

  task automatic core_release_now();
    rst_core_n = 1'b1;
    core_reset_on = 0;
    core_release_edge = edges + 1;
    ready_wait = 1;
    trace($sformatf("%0d CORE_RESET 0", edges + 1));
  endtask

  // A counter write whose acknowledge is due at clk_reg edge R meets a core reset asserted after
  // the falling edge of clk_reg before R and released before R. The acknowledge rises at R and
  // the write is undone by the reset. The acknowledge latency depends on the phase of the clocks,
  // so it is taken from a reference write at the same phase.
  task automatic case_register_reset_after_fall();
    logic [31:0] value = 32'h5a00_0000 + 32'(rrnd(1 << 16));
    logic [31:0] q;
    longint raised;
    longint acked;
    longint target;
    longint rises;
    real phase_ref;
    real phase_now;
    realtime edge_at;
    int latency;
    int waited;
    bit fell;

    begin_case("register write with rst_core_n asserted after the falling edge of clk_reg before its acknowledge");
    settle(8, 200, "register port");

    // Start where no clk_core edge comes near a clk_reg edge for the next accesses. The phase
    // drifts by a few ps a clk_reg cycle, so the reference and the access with the reset start
    // about 60 ps apart, and the margin keeps an edge from passing between them.
    @(negedge clk_reg);
    phase_now = reg_core_phase();
    waited = 0;
    while ((phase_now < 0.15 || phase_now > core_period_seen - 0.15) && waited < 400) begin
      repeat (10) @(negedge clk_reg);
      waited += 10;
      phase_now = reg_core_phase();
    end
    if (waited > 0)
      say($sformatf("register port: waited %0d clk_reg cycles for the clock edges to move apart", waited));

    // measure a reference write at this phase
    raise_write(A_COUNTER + 8'(EV_FLUSH), value, raised, phase_ref);
    finish_write(acked);
    latency = int'(acked - raised);
    cnt_base[EV_FLUSH] = value;
    cnt_from_lo[EV_FLUSH] = ev[EV_FLUSH];
    cnt_from_hi[EV_FLUSH] = ev[EV_FLUSH];
    say($sformatf("register port: a write at phase %.3f ns is acknowledged %0d clk_reg edges after its request", phase_ref, latency));

    // repeat it with the core reset after the falling edge before the acknowledge
    rises = ack_rises;
    raise_write(A_COUNTER + 8'(EV_FLUSH), value + 1, raised, phase_now);
    if (phase_now - phase_ref > 0.1 || phase_ref - phase_now > 0.1)
      fail($sformatf("bench: register port: phase %.3f ns, the reference had %.3f ns", phase_now, phase_ref));
    target = raised + latency;
    while (reg_edges < target - 1)
      @(negedge clk_reg);
    if (reg_ack)
      fail("bench: register port: reg_ack rose before its expected edge");
    edge_at = $realtime + reg_period_ns / 2.0;
    #0.05;
    core_reset_assert_here("rst_core_n after the falling edge of clk_reg");
    repeat (4) @(posedge clk_core);
    #0.01;
    core_release_now();
    if ($realtime >= edge_at)
      fail("bench: register port: the core reset was not released before the acknowledge's edge");
    finish_write(acked);
    if (acked != target)
      fail($sformatf("register port: rst_core_n asserted after the falling edge of clk_reg in the cycle of the acknowledge and released before its edge: reg_ack %s, expected at clk_reg edge %0d as in the reference write",
                     (acked < 0) ? "never rose" : $sformatf("rose at edge %0d", acked), target));
    wait_ready("register port");
    repeat (2 * REG_ACK_BOUND) @(negedge clk_reg);
    if (ack_rises != rises + 1)
      fail($sformatf("register port: %0d acknowledges for one write across a core reset", ack_rises - rises));
    reg_read(A_COUNTER + 8'(EV_FLUSH), q);
    if (q != 32'd0)
      fail($sformatf("register port: FLUSH_COUNT reads %h after the core reset, expected 0, because a write acknowledged after the reset was asserted is undone by it and not performed again", q));

    // assert the core reset while reg_ack is high
    rises = ack_rises;
    raise_write(A_COUNTER + 8'(EV_FLUSH), value + 2, raised, phase_now);
    waited = 0;
    while (!reg_ack && waited < REG_HANG) begin
      @(negedge clk_reg);
      waited++;
    end
    if (!reg_ack)
      fail("register port: no acknowledge for a write before the core reset");
    #0.05;
    core_reset_assert_here("rst_core_n with reg_ack high");
    if (!reg_ack)
      fail("register port: reg_ack fell when rst_core_n was asserted, before reg_req fell");
    reg_req = 1'b0;
    fell = 0;
    fork
      begin
        repeat (4) @(posedge clk_core);
        #0.01;
        core_release_now();
      end
      begin
        waited = 0;
        while (reg_ack && waited < REG_ACK_BOUND) begin
          @(negedge clk_reg);
          waited++;
        end
        fell = !reg_ack;
      end
    join
    if (!fell)
      fail("register port: an acknowledge high when rst_core_n was asserted did not fall after reg_req fell");
    wait_ready("register port");
    repeat (2 * REG_ACK_BOUND) @(negedge clk_reg);
    if (ack_rises != rises + 1)
      fail($sformatf("register port: %0d acknowledges for one write acknowledged before a core reset", ack_rises - rises));
    reg_read(A_COUNTER + 8'(EV_FLUSH), q);
    if (q != 32'd0)
      fail($sformatf("register port: FLUSH_COUNT reads %h after a core reset asserted with reg_ack high, expected 0", q));
  endtask

  function automatic bit race_on(int number);
    if (race_case != 0 && race_case != number)
      return 0;
    say($sformatf("races: case %0d", number));
    return 1;
  endfunction

  task automatic run_races();
    int flush_plan [3][2] = '{'{2, 4}, '{2, 5}, '{3, 5}};
    int full_plan [3][2] = '{'{4, 6}, '{4, 7}, '{5, 7}};
    knobs_default();

    // run one case alone with +case=N while working on it
    if (!$value$plusargs("case=%d", race_case))
      race_case = 0;
    say("races: events of different interfaces that meet at one edge, each case from a drained window");
    if (race_on(1))
      case_replay_after_retire();
    if (race_on(2))
      foreach (flush_plan[i])
        case_flush_youngest_snoop(flush_plan[i][0], flush_plan[i][1]);
    if (race_on(3))
      foreach (full_plan[i])
        case_flush_youngest_full_set(full_plan[i][0], full_plan[i][1]);
    if (race_on(4))
      case_snoop_at_squash_and_flush();
    if (race_on(5))
      case_replay_retire_in_read();
    if (race_on(6))
      for (int offset = -1; offset <= 1; offset++)
        case_intake_performed_at_squash(offset);
    if (race_on(7))
      case_intake_squashed_at_squash();
    if (race_on(8))
      case_full_set_after_retire();
    if (race_on(9))
      case_register_reset_after_fall();
    check_all_registers("races");
    check_error(32'd0, "races");
  endtask

  // ---------------------------------------------------------------
  // Main

  longint watchdog_ns;
  bit     finishing;

  task automatic finish_run();
    finishing = 1;
    say($sformatf("summary: %0d cycles, %0d intakes, %0d snoops, %0d squash cycles, %0d replay lanes, %0d retired, %0d flushes",
                  engine_cycles, ev[EV_INTAKE], ev[EV_SNOOP], ev[EV_SQUASH], ev[EV_REPLAY], ev[EV_RETIRE], ev[EV_FLUSH]));
    say($sformatf("summary: %0d owed squashes, worst latency %0d, %0d retired elements checked (%0d with overwritten data), %0d register accesses",
                  owed_total, latency_worst, pc_checked, pc_overwritten, reg_ops));
    $display("FIGURE cycles %0d", engine_cycles);
    trace($sformatf("%0d END", edges));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if (!finishing && (errors > MAX_ERRORS || $realtime > watchdog_ns)) begin
        if (errors <= MAX_ERRORS)
          fail($sformatf("watchdog: the run did not finish within %0d ns", watchdog_ns));
        else
          say("too many failed checks, stopping");
        finish_run();
      end
    end
  end

  function automatic longint unsigned name_hash(string text);
    longint unsigned h = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ longint'(text[i])) * 64'h100_0000_01b3;
    return h;
  endfunction

  initial begin : main
    logic [31:0] q;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_on = $test$plusargs("trace");
    rng_core = name_hash(test_name) ^ (64'h9e37_79b9_7f4a_7c15 * (seed + 1));
    rng_reg = rng_core ^ 64'h5851_f42d_4c95_7f2d;
    rng_spare = rng_core ^ 64'h2545_f491_4f6c_dd1d;
    if (rng_core == 0)
      rng_core = 1;

    // bench state
    errors = 0;
    depth = SLOTS;
    n_lines = 0;
    held_count = 0;
    write_count = 0;
    producer_busy = 0;
    producer_next = 0;
    snoop_v[0] = 0;
    snoop_v[1] = 0;
    snoop_last_accept[0] = -NEVER;
    snoop_last_accept[1] = -NEVER;
    for (int c = 0; c < 8; c++) begin
      ev[c] = 0;
      cnt_known[c] = (c != EV_FULL && c != EV_UNTRACKED);
    end
    pc_newest = 0;
    pc_checked = 0;
    pc_overwritten = 0;
    owed_total = 0;
    latency_worst = 0;
    snoop_ids = 0;
    reread_count = 0;
    reg_ops = 0;
    retires_at_limit = 0;
    req_in_core_reset = 0;
    ack_rises = 0;
    retires_in_squash = 0;
    squash_into_retire = 0;
    rr_took_last = 0;
    rr_back_to_back = 0;
    rr_run = 0;
    rr_longest = 0;
    reg_reset_count = 0;
    reg_probe = 0;
    core_reset_count = 0;
    sweep_worst_late = -SWEEP_EDGES;
    engine_cycles = 0;
    draining = 0;
    finishing = 0;
    knobs_default();
    models_reset();

    // inputs at reset
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_on = 1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    lsu_ld_valid = 4'd0;
    lsu_ld_addr = '0;
    lsu_ld_slot = '0;
    lsu_replay_ready = 1'b0;
    snoop_l2_valid = 1'b0;
    snoop_l2_line = '0;
    snoop_l1_valid = 1'b0;
    snoop_l1_line = '0;
    rob_retire_valid = 1'b0;
    rob_retire_count = 3'd0;
    rob_flush_valid = 1'b0;
    rob_flush_slot = 8'd0;

    // about twice each run's simulated time
    case (test_name)
      "workload": watchdog_ns = 15000;
      "latency":  watchdog_ns = 24000;
      "random":   watchdog_ns = 30000;
      "resets":   watchdog_ns = 40000;
      "errors":   watchdog_ns = 25000;
      "review":   watchdog_ns = 20000;
      "fullset":  watchdog_ns = 30000;
      "window":   watchdog_ns = 40000;
      "corners":  watchdog_ns = 30000;
      "races":    watchdog_ns = 20000;
      default:    watchdog_ns = 10000;
    endcase

    say($sformatf("run %s, seed %0d, clk_core period %.3f ns", test_name, seed, period_ns));
    trace("1 CORE_RESET 1");
    reset_quiet_from = 4;
    engine_on = 1;
    repeat (6) @(posedge clk_reg);
    reg_reset_release();
    core_reset_release();
    wait_ready("initial reset");

    reg_read(A_PARAMETERS, q);
    if (q[8:0] < 192 || q[8:0] > 256 || q[1:0] != 0 || q[31:9] != 0)
      fail($sformatf("PARAMETERS reads %h", q));
    else
      depth = int'(q[8:0]);
    say($sformatf("WINDOW_DEPTH %0d", depth));
    check_reg(A_CONTROL, 32'h1, "reset value");
    check_error(32'd0, "reset value");
    check_status("reset value");

    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "random":   run_random();
      "resets":   run_resets();
      "errors":   run_errors();
      "review":   run_review();
      "fullset":  run_fullset();
      "window":   run_window();
      "corners":  run_corners();
      "races":    run_races();
      default:    fail($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
