// Four-state reset bench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real REG_HALF_NS = 5.0;
  localparam int LINES = 8;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b1;
  logic [3:0]   lsu_ld_valid = '0;
  logic [3:0]   lsu_ld_ready;
  logic [207:0] lsu_ld_addr = '0;
  logic [31:0]  lsu_ld_slot = '0;
  logic         lsu_squash_valid;
  logic [7:0]   lsu_squash_slot;
  logic [3:0]   lsu_replay_valid;
  logic         lsu_replay_ready = 1'b0;
  logic [207:0] lsu_replay_addr;
  logic [31:0]  lsu_replay_slot;
  logic         snoop_l2_valid = 1'b0;
  logic         snoop_l2_ready;
  logic [45:0]  snoop_l2_line = '0;
  logic         snoop_l1_valid = 1'b0;
  logic         snoop_l1_ready;
  logic [45:0]  snoop_l1_line = '0;
  logic         rob_retire_valid = 1'b0;
  logic [2:0]   rob_retire_count = 3'd1;
  logic         rob_flush_valid = 1'b0;
  logic [7:0]   rob_flush_slot = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  load_order_checker dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(REG_HALF_NS) clk_reg = ~clk_reg;

  // Domains judged so far
  // A domain is judged from the first assertion of its own reset on, in
  // every cycle, during reset too.
  logic core_judged = 1'b0;
  logic reg_judged = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  int reg_cycles = 0;
  int squash_seen = 0;
  int replay_seen = 0;
  int ack_seen = 0;
  int intake_taken = 0;

  task automatic miss(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FOURSTATE miss at %0t ps: %s", $time, what);
    end
  endtask

  // Check the clk_core outputs
  // Each replay lane is copied out before the test, because Icarus 13 gives
  // $isunknown of an indexed part-select of a net as 1 for known bits.
  logic [51:0] replay_address;
  logic [7:0]  replay_slot;

  always @(negedge clk_core) begin
    if (core_judged) begin
      core_cycles++;
      if ($isunknown(lsu_ld_ready)) miss($sformatf("lsu_ld_ready = %b", lsu_ld_ready));
      if ($isunknown(snoop_l2_ready)) miss($sformatf("snoop_l2_ready = %b", snoop_l2_ready));
      if ($isunknown(snoop_l1_ready)) miss($sformatf("snoop_l1_ready = %b", snoop_l1_ready));
      if ($isunknown(lsu_squash_valid)) miss($sformatf("lsu_squash_valid = %b", lsu_squash_valid));
      if ($isunknown(lsu_replay_valid)) miss($sformatf("lsu_replay_valid = %b", lsu_replay_valid));
      if (lsu_squash_valid === 1'b1) begin
        squash_seen++;
        if ($isunknown(lsu_squash_slot)) miss($sformatf("lsu_squash_slot = %b while valid", lsu_squash_slot));
      end
      for (int lane = 0; lane < 4; lane++) begin
        replay_address = lsu_replay_addr[52*lane +: 52];
        replay_slot = lsu_replay_slot[8*lane +: 8];
        if (lsu_replay_valid[lane] === 1'b1) begin
          replay_seen++;
          if ($isunknown(replay_address) || $isunknown(replay_slot)) begin
            miss($sformatf("replay lane %0d: address %h, slot %h while valid", lane, replay_address, replay_slot));
          end
        end
      end
    end
  end

  // Check the clk_reg outputs
  always @(negedge clk_reg) begin
    if (reg_judged) begin
      reg_cycles++;
      if ($isunknown(reg_ack)) miss($sformatf("reg_ack = %b", reg_ack));
      if (reg_ack === 1'b1) begin
        ack_seen++;
        if ($isunknown(reg_rdata)) miss($sformatf("reg_rdata = %h while reg_ack", reg_rdata));
      end
    end
  end

  // Drive intake and snoops
  // Slots go out in shuffled groups of eight, so that many elements are early
  // and snoops of the same few lines squash them.
  logic [3:0] ld_taken;
  logic       l2_taken;
  logic       l1_taken;
  int         slot_order [8];
  int         issued = 0;
  int         other;
  int         held;
  logic       traffic = 1'b0;

  always @(posedge clk_core) begin
    ld_taken <= lsu_ld_valid & lsu_ld_ready;
    l2_taken <= snoop_l2_valid & snoop_l2_ready;
    l1_taken <= snoop_l1_valid & snoop_l1_ready;
  end

  function automatic logic [51:0] address_of(int line);
    return {38'h1234, line[7:0], 6'(line * 8)};
  endfunction

  always @(negedge clk_core) begin
    rob_retire_valid <= 1'b0;
    rob_flush_valid <= 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (ld_taken[lane] === 1'b1) begin
        lsu_ld_valid[lane] <= 1'b0;
        intake_taken++;
      end
    end
    if (l2_taken === 1'b1) snoop_l2_valid <= 1'b0;
    if (l1_taken === 1'b1) snoop_l1_valid <= 1'b0;
    if (traffic) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ((lsu_ld_valid[lane] == 1'b0 || ld_taken[lane] === 1'b1) && $urandom_range(1, 0)) begin
          if (issued % 8 == 0) begin
            foreach (slot_order[index]) slot_order[index] = index;
            for (int index = 7; index > 0; index--) begin
              other = $urandom_range(index, 0);
              held = slot_order[index];
              slot_order[index] = slot_order[other];
              slot_order[other] = held;
            end
          end
          lsu_ld_valid[lane] <= 1'b1;
          lsu_ld_slot[8*lane +: 8] <= 8'((issued / 8) * 8 + slot_order[issued % 8]);
          lsu_ld_addr[52*lane +: 52] <= address_of($urandom_range(LINES - 1, 0));
          issued++;
        end
      end
      if ((snoop_l2_valid == 1'b0 || l2_taken === 1'b1) && $urandom_range(7, 0) == 0) begin
        snoop_l2_valid <= 1'b1;
        snoop_l2_line <= address_of($urandom_range(LINES - 1, 0)) >> 6;
      end
      if ((snoop_l1_valid == 1'b0 || l1_taken === 1'b1) && $urandom_range(7, 0) == 0) begin
        snoop_l1_valid <= 1'b1;
        snoop_l1_line <= address_of($urandom_range(LINES - 1, 0)) >> 6;
      end
      lsu_replay_ready <= $urandom_range(1, 0);
      if ($urandom_range(31, 0) == 0) begin
        rob_retire_valid <= 1'b1;
        rob_retire_count <= 3'($urandom_range(7, 1));
      end
      if ($urandom_range(511, 0) == 0) begin
        rob_flush_valid <= 1'b1;
        rob_flush_slot <= 8'($urandom_range(255, 0));
      end
    end
  end

  // Drive register requests
  // A request is dropped while rst_reg_n is asserted and started again after,
  // as the interface lets the requester abandon it.
  logic reg_traffic = 1'b0;

  initial begin
    forever begin
      @(negedge clk_reg);
      if (reg_traffic && rst_reg_n && !reg_req && reg_ack === 1'b0) begin
        reg_write <= $urandom_range(1, 0);
        reg_addr <= 8'(($urandom_range(3, 0) == 0) ? 8'h00 : 8'h10 + $urandom_range(7, 0));
        reg_wdata <= $urandom;
        reg_req <= 1'b1;
      end else if (reg_req && (reg_ack === 1'b1 || !rst_reg_n)) begin
        reg_req <= 1'b0;
      end
    end
  end

  task automatic core_reset();
    $display("FOURSTATE rst_core_n asserted at %0t ps", $time);
    @(negedge clk_core);
    #(CORE_HALF_NS / 2);
    rst_core_n = 1'b0;
    core_judged = 1'b1;
    repeat (4) @(posedge clk_core);
    #(CORE_HALF_NS / 2);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset();
    $display("FOURSTATE rst_reg_n asserted at %0t ps", $time);
    @(negedge clk_reg);
    #(REG_HALF_NS / 2);
    rst_reg_n = 1'b0;
    reg_judged = 1'b1;
    repeat (4) @(posedge clk_reg);
    #(REG_HALF_NS / 2);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_resets();
    $display("FOURSTATE both resets asserted at %0t ps", $time);
    @(negedge clk_reg);
    #(REG_HALF_NS / 2);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_judged = 1'b1;
    reg_judged = 1'b1;
    repeat (4) @(posedge clk_reg);
    #(REG_HALF_NS / 2);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic run_traffic(int core_cycles_to_run);
    traffic = 1'b1;
    reg_traffic = 1'b1;
    repeat (core_cycles_to_run) @(posedge clk_core);
  endtask

  // Apply the resets in the order asked for
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "core_first";
    $display("FOURSTATE order %s", order);
    repeat (3) @(posedge clk_reg);
    if (order == "core_first") begin
      core_reset();
      run_traffic(400);
      reg_reset();
      run_traffic(600);
      core_reset();
      run_traffic(600);
      reg_reset();
      run_traffic(300);
      both_resets();
      run_traffic(600);
    end else if (order == "both_first") begin
      both_resets();
      run_traffic(600);
      reg_reset();
      run_traffic(600);
      core_reset();
      run_traffic(600);
    end else begin
      $display("FOURSTATE FAIL: unknown order %s", order);
      $finish;
    end

    // Report and judge
    $display("FOURSTATE judged %0d clk_core and %0d clk_reg cycles; %0d intakes, %0d squash cycles, %0d replay lanes, %0d acknowledges",
             core_cycles, reg_cycles, intake_taken, squash_seen, replay_seen, ack_seen);
    if (squash_seen == 0 || replay_seen == 0 || ack_seen == 0) begin
      $display("FOURSTATE FAIL: a squash, a replay and an acknowledge must each be seen, so that their data are judged");
    end else if (errors != 0) begin
      $display("FOURSTATE FAIL: %0d unknown values", errors);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
