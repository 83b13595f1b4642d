// Snoop port

module snoop_port
  import checker_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        core_rst_n,
  input  logic                                        sweep_done,
  input  logic [BANKS-1:0]                            bank_starved,

  input  logic                                        snoop_l2_valid,
  output logic                                        snoop_l2_ready,
  input  logic [LINE_BITS-1:0]                        snoop_l2_line,
  input  logic                                        snoop_l1_valid,
  output logic                                        snoop_l1_ready,
  input  logic [LINE_BITS-1:0]                        snoop_l1_line,

  input  slot_t                                       oldest_unperformed,
  input  logic                                        all_performed,

  output logic [BANKS-1:0][SNOOP_CHANNELS-1:0]        bank_snoop_request,
  output logic [SNOOP_CHANNELS-1:0][LINE_BITS-3:0]    bank_snoop_line,
  input  logic [BANKS-1:0][SNOOP_CHANNELS-1:0]        bank_snoop_grant,
  input  logic [BANKS-1:0][WAYS-1:0]                  bank_snoop_ways,
  input  logic [BANKS-1:0]                            bank_snoop_pending,

  output logic [SNOOP_CHANNELS-1:0][LINE_BITS-1:0]    compare_line,
  input  logic [LANES-1:0][SNOOP_CHANNELS-1:0]        lane_snoop_match,

  output logic [SNOOP_CHANNELS-1:0]                   hit_valid,
  output logic [SNOOP_CHANNELS-1:0][BANKSET_BITS-1:0] hit_bankset,
  output logic [SNOOP_CHANNELS-1:0][WAYS-1:0]         hit_ways,
  output logic [SNOOP_CHANNELS-1:0]                   hit_pending,
  output slot_t [SNOOP_CHANNELS-1:0]                  hit_start,
  output logic [SNOOP_CHANNELS-1:0]                   hit_start_all,
  output logic [1:0]                                  event_snoop
);

  // Channel pins, L2 first
  logic [SNOOP_CHANNELS-1:0]                pin_valid;
  logic [SNOOP_CHANNELS-1:0][LINE_BITS-1:0] pin_line;
  logic [SNOOP_CHANNELS-1:0]                ready_q;

  assign pin_valid = {snoop_l1_valid, snoop_l2_valid};
  assign pin_line = {snoop_l1_line, snoop_l2_line};
  assign snoop_l2_ready = ready_q[0];
  assign snoop_l1_ready = ready_q[1];

  // Buffer at the pins, with the oldest unperformed slot of the accepting edge
  logic [SNOOP_CHANNELS-1:0]                wait_valid_q;
  logic [SNOOP_CHANNELS-1:0][LINE_BITS-1:0] wait_line_q;
  slot_t [SNOOP_CHANNELS-1:0]               wait_start_q;
  logic [SNOOP_CHANNELS-1:0]                wait_start_all_q;
  logic [SNOOP_CHANNELS-1:0]                accepted_q;
  logic [SNOOP_CHANNELS-1:0]                granted;
  logic [SNOOP_CHANNELS-1:0]                wait_valid_next;

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted = granted | bank_snoop_grant[bank];
    end
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      wait_valid_next[channel] = ready_q[channel] ? pin_valid[channel] : (wait_valid_q[channel] & ~granted[channel]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ready_q <= '0;
      wait_valid_q <= '0;
      accepted_q <= '0;
    end else begin
      ready_q <= {SNOOP_CHANNELS{sweep_done & ~|bank_starved}} & ~wait_valid_next;
      wait_valid_q <= wait_valid_next;
      accepted_q <= ready_q & pin_valid;
    end
  end

  // Load on an empty buffer rather than on ready, which is the same once the
  // sweep has ended, so that the ready flop drives little besides its pin
  always_ff @(posedge clk_core) begin
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      if (!wait_valid_q[channel]) begin
        wait_line_q[channel] <= pin_line[channel];
        wait_start_q[channel] <= oldest_unperformed;
        wait_start_all_q[channel] <= all_performed;
      end
    end
  end

  assign event_snoop = 2'(accepted_q[0]) + 2'(accepted_q[1]);

  // Ask the bank of the line for a read
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [SNOOP_CHANNELS-1:0] request;
      for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
        logic [LINE_BITS-1:0] line;
        line = wait_line_q[channel];
        request[channel] = wait_valid_q[channel] & (line[1:0] == 2'(bank));
      end
      bank_snoop_request[bank] = request;
    end
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      logic [LINE_BITS-1:0] line;
      line = wait_line_q[channel];
      bank_snoop_line[channel] = line[LINE_BITS-1:2];
    end
  end

  // Move a granted snoop to its compare cycle
  logic [SNOOP_CHANNELS-1:0]                compare_valid_q;
  logic [SNOOP_CHANNELS-1:0][LINE_BITS-1:0] compare_line_q;
  slot_t [SNOOP_CHANNELS-1:0]               compare_start_q;
  logic [SNOOP_CHANNELS-1:0]                compare_start_all_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      compare_valid_q <= '0;
    end else begin
      compare_valid_q <= granted;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      if (granted[channel]) begin
        compare_line_q[channel] <= wait_line_q[channel];
        compare_start_q[channel] <= wait_start_q[channel];
        compare_start_all_q[channel] <= wait_start_all_q[channel];
      end
    end
  end

  assign compare_line = compare_line_q;

  // Combine the bank's ways with the lines still in flight
  logic [SNOOP_CHANNELS-1:0][WAYS-1:0]         ways;
  logic [SNOOP_CHANNELS-1:0]                   pending;
  logic [SNOOP_CHANNELS-1:0][BANKSET_BITS-1:0] compare_bankset;

  always_comb begin
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      logic [LINE_BITS-1:0] line;
      logic [1:0] bank;
      line = compare_line_q[channel];
      bank = line[1:0];
      compare_bankset[channel] = line[BANKSET_BITS-1:0];
      ways[channel] = bank_snoop_ways[bank];
      pending[channel] = bank_snoop_pending[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        logic [SNOOP_CHANNELS-1:0] lane_match;
        lane_match = lane_snoop_match[lane];
        pending[channel] = pending[channel] | lane_match[channel];
      end
    end
  end

  // Broadcast the hit
  logic [SNOOP_CHANNELS-1:0]                   hit_valid_q;
  logic [SNOOP_CHANNELS-1:0][BANKSET_BITS-1:0] hit_bankset_q;
  logic [SNOOP_CHANNELS-1:0][WAYS-1:0]         hit_ways_q;
  logic [SNOOP_CHANNELS-1:0]                   hit_pending_q;
  slot_t [SNOOP_CHANNELS-1:0]                  hit_start_q;
  logic [SNOOP_CHANNELS-1:0]                   hit_start_all_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hit_valid_q <= '0;
    end else begin
      hit_valid_q <= compare_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int channel = 0; channel < SNOOP_CHANNELS; channel++) begin
      if (compare_valid_q[channel]) begin
        hit_bankset_q[channel] <= compare_bankset[channel];
        hit_ways_q[channel] <= ways[channel];
        hit_pending_q[channel] <= pending[channel];
        hit_start_q[channel] <= compare_start_q[channel];
        hit_start_all_q[channel] <= compare_start_all_q[channel];
      end
    end
  end

  assign hit_valid = hit_valid_q;
  assign hit_bankset = hit_bankset_q;
  assign hit_ways = hit_ways_q;
  assign hit_pending = hit_pending_q;
  assign hit_start = hit_start_q;
  assign hit_start_all = hit_start_all_q;

  // Check that only the requested bank grants
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      assert ((bank_snoop_grant & ~bank_snoop_request) == '0);
    end
  end

endmodule
