// Load-order checker

module load_order_checker
  import checker_pkg::*;
#(
  parameter int WINDOW_DEPTH = 192
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // Intake
  input  logic [3:0]   lsu_ld_valid,
  output logic [3:0]   lsu_ld_ready,
  input  logic [207:0] lsu_ld_addr,
  input  logic [31:0]  lsu_ld_slot,

  // Squash and replay
  output logic         lsu_squash_valid,
  output logic [7:0]   lsu_squash_slot,
  output logic [3:0]   lsu_replay_valid,
  input  logic         lsu_replay_ready,
  output logic [207:0] lsu_replay_addr,
  output logic [31:0]  lsu_replay_slot,

  // Snoop channels
  input  logic         snoop_l2_valid,
  output logic         snoop_l2_ready,
  input  logic [45:0]  snoop_l2_line,
  input  logic         snoop_l1_valid,
  output logic         snoop_l1_ready,
  input  logic [45:0]  snoop_l1_line,

  // Retire and flush
  input  logic         rob_retire_valid,
  input  logic [2:0]   rob_retire_count,
  input  logic         rob_flush_valid,
  input  logic [7:0]   rob_flush_slot,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  // The chains are stitched in the flow, so scan_in is not read here.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Synchronized resets
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_reg_n;

  // Retire unit
  seq_t  retire_ptr;
  seq_t  retire_ptr_next;
  logic  retire_valid_q;
  logic  [2:0] retire_count_q;
  logic  flush_valid_q;
  slot_t flush_slot_q;
  logic [WINDOW_DEPTH-1:0] pointer_above;
  logic [WINDOW_DEPTH-1:0] flush_mask;

  // Element window
  slot_t                   oldest_unperformed;
  slot_t                   oldest_found;
  logic                    all_performed;
  logic                    squashed_any;
  logic [LANES-1:0]        intake_keep;
  logic [LANES-1:0]        intake_drop;
  logic [WINDOW_DEPTH-1:0] match_vector;
  logic [WINDOW_DEPTH-1:0] entry_squashed;
  logic [WINDOW_DEPTH-1:0] entry_hold;

  // Intake lanes
  logic  [LANES-1:0]                  lane_ready;
  logic  [LANES-1:0]                  accept_valid;
  slot_t [LANES-1:0]                  accept_slot;
  logic  [LANES-1:0][BANKSET_BITS-1:0] accept_bankset;
  logic  [LANES-1:0]                  accept_error;
  logic  [LANES-1:0]                  lane_head_valid;
  logic  [LANES-1:0]                  lane_head_kill;
  logic  [LANES-1:0][ADDR_BITS-1:0]   lane_head_addr;
  seq_t  [LANES-1:0]                  lane_head_seq;
  logic  [LANES-1:0]                  lane_pop;
  logic  [2*LANES-1:0]                lane_waiting_valid;
  slot_t [2*LANES-1:0]                lane_waiting_slot;
  logic  [LANES-1:0][SNOOP_CHANNELS-1:0] lane_snoop_match;

  // Crossbar to the filter banks
  logic [BANKS-1:0]                  bank_room;
  logic [BANKS-1:0]                  bank_push;
  logic [BANKS-1:0][LINE_BITS-3:0]   bank_push_line;
  seq_t [BANKS-1:0]                  bank_push_seq;
  logic [BANKS-1:0]                  bank_inject_request;
  logic [BANKS-1:0]                  bank_inject_enable;
  logic [BANKS-1:0]                  bank_sweep_done;
  logic [BANKS-1:0]                  bank_starved;
  logic [BANKS-1:0]                  bank_error_parity;

  // Replay address writes
  logic [BANKS-1:0]                        replay_write;
  logic [BANKS-1:0][REPLAY_WORD_BITS-1:0]  replay_write_word;
  logic [BANKS-1:0][ADDR_BITS-1:0]         replay_write_addr;

  // Allocation results
  logic [BANKS-1:0]       alloc_done;
  logic [BANKS-1:0]       alloc_keep;
  seq_t [BANKS-1:0]       alloc_seq;
  logic [BANKS-1:0]       alloc_tracked;
  logic [BANKS-1:0][1:0]  alloc_way;
  logic [BANKS-1:0]       alloc_full_squash;

  // Snoop port and banks
  logic [BANKS-1:0][SNOOP_CHANNELS-1:0]         bank_snoop_request;
  logic [SNOOP_CHANNELS-1:0][LINE_BITS-3:0]     bank_snoop_line;
  logic [BANKS-1:0][SNOOP_CHANNELS-1:0]         bank_snoop_grant;
  logic [BANKS-1:0][WAYS-1:0]                   bank_snoop_ways;
  logic [BANKS-1:0]                             bank_snoop_pending;
  logic [SNOOP_CHANNELS-1:0][LINE_BITS-1:0]     compare_line;
  logic                                         snoop_l2_ready_q;
  logic                                         snoop_l1_ready_q;

  // Hit broadcast
  logic  [SNOOP_CHANNELS-1:0]                   hit_valid;
  logic  [SNOOP_CHANNELS-1:0][BANKSET_BITS-1:0] hit_bankset;
  logic  [SNOOP_CHANNELS-1:0][WAYS-1:0]         hit_ways;
  logic  [SNOOP_CHANNELS-1:0]                   hit_pending;
  slot_t [SNOOP_CHANNELS-1:0]                   hit_start;
  logic  [SNOOP_CHANNELS-1:0]                   hit_start_all;

  // Squash select
  logic  squash_valid_q;
  slot_t squash_slot_q;
  logic [WINDOW_DEPTH-1:0] squash_mask;

  // Replay engine
  logic [LANES-1:0] replay_issue_valid;
  logic [5:0]       replay_issue_word;
  logic [LANES-1:0] replay_valid;

  // Register file
  logic sweep_done;
  logic parity_inject;
  logic parity_inject_done;
  logic access_valid;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic port_ack;

  // Events and errors
  logic [2:0] event_intake;
  logic [1:0] event_snoop;
  logic       event_squash;
  logic [2:0] event_replay;
  logic [2:0] event_full_set;
  logic [2:0] event_untracked;
  logic [2:0] event_retire;
  logic       event_flush;
  logic       error_intake;
  logic       error_parity;
  logic       error_retire;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // Core reset in the register clock domain
  // The register port holds off its acknowledge with it while the core is in
  // reset.
  reset_sync u_core_reset_reg_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_reg_n)
  );

  // Intake lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    intake_lane #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_intake_lane (
      .clk_core       (clk_core),
      .core_rst_n     (core_rst_n),
      .sweep_done     (sweep_done),
      .lsu_ld_valid   (lsu_ld_valid[lane]),
      .lsu_ld_ready   (lane_ready[lane]),
      .lsu_ld_addr    (lsu_ld_addr[ADDR_BITS*lane +: ADDR_BITS]),
      .lsu_ld_slot    (lsu_ld_slot[SLOT_BITS*lane +: SLOT_BITS]),
      .retire_ptr     (retire_ptr),
      .flush_valid_q  (flush_valid_q),
      .flush_slot_q   (flush_slot_q),
      .accept_valid   (accept_valid[lane]),
      .accept_slot    (accept_slot[lane]),
      .accept_bankset (accept_bankset[lane]),
      .accept_error   (accept_error[lane]),
      .intake_keep    (intake_keep[lane]),
      .intake_drop    (intake_drop[lane]),
      .head_valid     (lane_head_valid[lane]),
      .head_kill      (lane_head_kill[lane]),
      .head_addr      (lane_head_addr[lane]),
      .head_seq       (lane_head_seq[lane]),
      .pop            (lane_pop[lane]),
      .waiting_valid  (lane_waiting_valid[2*lane +: 2]),
      .waiting_slot   (lane_waiting_slot[2*lane +: 2]),
      .snoop_line     (compare_line),
      .snoop_match    (lane_snoop_match[lane])
    );
  end

  // Intake crossbar
  intake_crossbar u_intake_crossbar (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .retire_ptr_next     (retire_ptr_next),
    .lane_head_valid     (lane_head_valid),
    .lane_head_kill      (lane_head_kill),
    .lane_head_addr      (lane_head_addr),
    .lane_head_seq       (lane_head_seq),
    .lane_pop            (lane_pop),
    .bank_room           (bank_room),
    .bank_push           (bank_push),
    .bank_push_line      (bank_push_line),
    .bank_push_seq       (bank_push_seq),
    .replay_write        (replay_write),
    .replay_write_word   (replay_write_word),
    .replay_write_addr   (replay_write_addr),
    .parity_inject       (parity_inject),
    .bank_inject_request (bank_inject_request),
    .bank_inject_enable  (bank_inject_enable),
    .parity_inject_done  (parity_inject_done),
    .accept_valid        (accept_valid),
    .bank_sweep_done     (bank_sweep_done),
    .bank_error_parity   (bank_error_parity),
    .alloc_done          (alloc_done),
    .alloc_keep          (alloc_keep),
    .alloc_tracked       (alloc_tracked),
    .alloc_full_squash   (alloc_full_squash),
    .sweep_done          (sweep_done),
    .error_parity        (error_parity),
    .event_intake        (event_intake),
    .event_full_set      (event_full_set),
    .event_untracked     (event_untracked)
  );

  // Filter banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    filter_bank u_filter_bank (
      .clk_core           (clk_core),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .retire_ptr         (retire_ptr),
      .retire_ptr_next    (retire_ptr_next),
      .flush_valid_q      (flush_valid_q),
      .flush_slot_q       (flush_slot_q),
      .rob_flush_valid    (rob_flush_valid),
      .rob_flush_slot     (rob_flush_slot),
      .oldest_unperformed (oldest_unperformed),
      .all_performed      (all_performed),
      .queue_room         (bank_room[bank]),
      .push               (bank_push[bank]),
      .push_line          (bank_push_line[bank]),
      .push_seq           (bank_push_seq[bank]),
      .snoop_request      (bank_snoop_request[bank]),
      .snoop_line         (bank_snoop_line),
      .snoop_grant        (bank_snoop_grant[bank]),
      .snoop_ways         (bank_snoop_ways[bank]),
      .snoop_pending      (bank_snoop_pending[bank]),
      .alloc_done         (alloc_done[bank]),
      .alloc_keep         (alloc_keep[bank]),
      .alloc_seq          (alloc_seq[bank]),
      .alloc_tracked      (alloc_tracked[bank]),
      .alloc_way          (alloc_way[bank]),
      .alloc_full_squash  (alloc_full_squash[bank]),
      .error_parity       (bank_error_parity[bank]),
      .inject_request     (bank_inject_request[bank]),
      .inject_enable      (bank_inject_enable[bank]),
      .sweep_done         (bank_sweep_done[bank]),
      .alloc_starved      (bank_starved[bank])
    );
  end

  // Snoop port
  snoop_port u_snoop_port (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .sweep_done         (sweep_done),
    .bank_starved       (bank_starved),
    .snoop_l2_valid     (snoop_l2_valid),
    .snoop_l2_ready     (snoop_l2_ready_q),
    .snoop_l2_line      (snoop_l2_line),
    .snoop_l1_valid     (snoop_l1_valid),
    .snoop_l1_ready     (snoop_l1_ready_q),
    .snoop_l1_line      (snoop_l1_line),
    .oldest_unperformed (oldest_unperformed),
    .all_performed      (all_performed),
    .bank_snoop_request (bank_snoop_request),
    .bank_snoop_line    (bank_snoop_line),
    .bank_snoop_grant   (bank_snoop_grant),
    .bank_snoop_ways    (bank_snoop_ways),
    .bank_snoop_pending (bank_snoop_pending),
    .compare_line       (compare_line),
    .lane_snoop_match   (lane_snoop_match),
    .hit_valid          (hit_valid),
    .hit_bankset        (hit_bankset),
    .hit_ways           (hit_ways),
    .hit_pending        (hit_pending),
    .hit_start          (hit_start),
    .hit_start_all      (hit_start_all),
    .event_snoop        (event_snoop)
  );

  // Element window
  element_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_element_window (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .retire_ptr          (retire_ptr),
    .retire_valid_q      (retire_valid_q),
    .retire_count_q      (retire_count_q),
    .flush_valid_q       (flush_valid_q),
    .flush_slot_q        (flush_slot_q),
    .rob_flush_valid     (rob_flush_valid),
    .pointer_above       (pointer_above),
    .flush_mask          (flush_mask),
    .squash_valid_q      (squash_valid_q),
    .squash_slot_q       (squash_slot_q),
    .squash_mask         (squash_mask),
    .match_vector        (match_vector),
    .accept_valid        (accept_valid),
    .accept_slot         (accept_slot),
    .accept_bankset      (accept_bankset),
    .accept_error        (accept_error),
    .intake_keep         (intake_keep),
    .intake_drop         (intake_drop),
    .alloc_done          (alloc_done),
    .alloc_keep          (alloc_keep),
    .alloc_seq           (alloc_seq),
    .alloc_tracked       (alloc_tracked),
    .alloc_way           (alloc_way),
    .alloc_full_squash   (alloc_full_squash),
    .hit_valid           (hit_valid),
    .hit_bankset         (hit_bankset),
    .hit_ways            (hit_ways),
    .hit_pending         (hit_pending),
    .hit_start           (hit_start),
    .hit_start_all       (hit_start_all),
    .replay_issue_valid  (replay_issue_valid),
    .replay_issue_word   (replay_issue_word),
    .entry_squashed      (entry_squashed),
    .entry_hold          (entry_hold),
    .squashed_any        (squashed_any),
    .oldest_unperformed  (oldest_unperformed),
    .oldest_found        (oldest_found),
    .all_performed       (all_performed),
    .error_intake        (error_intake),
    .error_retire        (error_retire)
  );

  // Squash select
  squash_select #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_squash_select (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .match_vector        (match_vector),
    .retire_ptr          (retire_ptr),
    .retire_valid_q      (retire_valid_q),
    .retire_count_q      (retire_count_q),
    .flush_valid_q       (flush_valid_q),
    .flush_slot_q        (flush_slot_q),
    .flush_mask          (flush_mask),
    .squash_valid_q      (squash_valid_q),
    .squash_slot_q       (squash_slot_q),
    .squash_mask         (squash_mask),
    .event_squash        (event_squash)
  );

  // Replay engine
  replay_engine #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_replay_engine (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .replay_write       (replay_write),
    .replay_write_word  (replay_write_word),
    .replay_write_addr  (replay_write_addr),
    .lane_waiting_valid (lane_waiting_valid),
    .lane_waiting_slot  (lane_waiting_slot),
    .entry_squashed     (entry_squashed),
    .entry_hold         (entry_hold),
    .squashed_any       (squashed_any),
    .oldest_found       (oldest_found),
    .all_performed      (all_performed),
    .replay_issue_valid (replay_issue_valid),
    .replay_issue_word  (replay_issue_word),
    .retire_ptr         (retire_ptr),
    .retire_valid_q     (retire_valid_q),
    .retire_count_q     (retire_count_q),
    .flush_valid_q      (flush_valid_q),
    .flush_slot_q       (flush_slot_q),
    .squash_valid_q     (squash_valid_q),
    .squash_slot_q      (squash_slot_q),
    .lsu_replay_valid   (replay_valid),
    .lsu_replay_ready   (lsu_replay_ready),
    .lsu_replay_addr    (lsu_replay_addr),
    .lsu_replay_slot    (lsu_replay_slot),
    .event_replay       (event_replay)
  );

  // Retire unit
  retire_unit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_retire_unit (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .rob_retire_valid    (rob_retire_valid),
    .rob_retire_count    (rob_retire_count),
    .rob_flush_valid     (rob_flush_valid),
    .rob_flush_slot      (rob_flush_slot),
    .retire_ptr          (retire_ptr),
    .retire_ptr_next     (retire_ptr_next),
    .retire_valid_q      (retire_valid_q),
    .retire_count_q      (retire_count_q),
    .flush_valid_q       (flush_valid_q),
    .flush_slot_q        (flush_slot_q),
    .pointer_above       (pointer_above),
    .flush_mask          (flush_mask),
    .event_retire        (event_retire),
    .event_flush         (event_flush)
  );

  // Register file
  register_file #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_register_file (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .event_intake       (event_intake),
    .event_snoop        (event_snoop),
    .event_squash       (event_squash),
    .event_replay       (event_replay),
    .event_full_set     (event_full_set),
    .event_untracked    (event_untracked),
    .event_retire       (event_retire),
    .event_flush        (event_flush),
    .error_intake       (error_intake),
    .error_parity       (error_parity),
    .error_retire       (error_retire),
    .sweep_done         (sweep_done),
    .retire_ptr         (retire_ptr),
    .parity_inject      (parity_inject),
    .parity_inject_done (parity_inject_done)
  );

  // Register port
  register_port u_register_port (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .core_rst_reg_n (core_rst_reg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (port_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Gate ready and valid outputs by the reset inputs
  // The gates take the reset pins themselves, so that a reset asserted one
  // period ahead of an edge stops every transfer at that edge without
  // passing a synchronizer or the core reset's buffer tree. The flops behind
  // the gates are cleared within two edges of the assertion and stay clear
  // until the synchronized reset is released, so the gates need no
  // synchronized copy.
  assign lsu_ld_ready = lane_ready & {LANES{rst_core_n}};
  assign snoop_l2_ready = snoop_l2_ready_q & rst_core_n;
  assign snoop_l1_ready = snoop_l1_ready_q & rst_core_n;
  assign lsu_squash_valid = squash_valid_q & rst_core_n;
  assign lsu_squash_slot = squash_slot_q;
  assign lsu_replay_valid = replay_valid & {LANES{rst_core_n}};
  assign reg_ack = port_ack & rst_reg_n;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
