// Stand-in whose intake ready is never reset

module load_order_checker (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [3:0]   lsu_ld_valid,
  output logic [3:0]   lsu_ld_ready,
  input  logic [207:0] lsu_ld_addr,
  input  logic [31:0]  lsu_ld_slot,
  output logic         lsu_squash_valid,
  output logic [7:0]   lsu_squash_slot,
  output logic [3:0]   lsu_replay_valid,
  input  logic         lsu_replay_ready,
  output logic [207:0] lsu_replay_addr,
  output logic [31:0]  lsu_replay_slot,
  input  logic         snoop_l2_valid,
  output logic         snoop_l2_ready,
  input  logic [45:0]  snoop_l2_line,
  input  logic         snoop_l1_valid,
  output logic         snoop_l1_ready,
  input  logic [45:0]  snoop_l1_line,
  input  logic         rob_retire_valid,
  input  logic [2:0]   rob_retire_count,
  input  logic         rob_flush_valid,
  input  logic [7:0]   rob_flush_slot,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic [7:0] count_q;
  logic       ready_q;
  logic [1:0] request_q;

  // Count cycles and pulse the valids
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_q <= '0;
      ready_q <= ready_q;
    end else begin
      count_q <= count_q + 8'd1;
      ready_q <= ready_q;
    end
  end

  assign lsu_ld_ready = {4{ready_q & rst_core_n}};
  assign snoop_l2_ready = ready_q & rst_core_n;
  assign snoop_l1_ready = ready_q & rst_core_n;
  assign lsu_squash_valid = (count_q[3:0] == 4'd5) & rst_core_n;
  assign lsu_squash_slot = count_q;
  assign lsu_replay_valid = {4{count_q[3:0] == 4'd9}} & {4{rst_core_n}};
  assign lsu_replay_addr = {4{44'd0, count_q}};
  assign lsu_replay_slot = {4{count_q}};

  // Acknowledge two edges after a request
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_q <= '0;
    end else begin
      request_q <= {request_q[0], reg_req};
    end
  end

  assign reg_ack = request_q[1] & rst_reg_n;
  assign reg_rdata = {24'd0, reg_addr};
  assign scan_out = '0;

endmodule
