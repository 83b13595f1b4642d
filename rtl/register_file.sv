// Register file

module register_file #(
  parameter int WINDOW_DEPTH = 256
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // Events
  input  logic [2:0]  event_intake,
  input  logic [1:0]  event_snoop,
  input  logic        event_squash,
  input  logic [2:0]  event_replay,
  input  logic [2:0]  event_full_set,
  input  logic [2:0]  event_untracked,
  input  logic [2:0]  event_retire,
  input  logic        event_flush,

  // Errors
  input  logic        error_intake,
  input  logic        error_parity,
  input  logic        error_retire,

  // Status and control
  input  logic        sweep_done,
  input  logic [23:0] retire_ptr,
  output logic        parity_inject,
  input  logic        parity_inject_done
);

  localparam int COUNTERS = 8;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_ERROR = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PARAMETERS = 8'h03;
  localparam logic [7:0] ADDR_COUNTER_BASE = 8'h10;

  logic        write_control;
  logic        write_error;
  logic        count_en_q;
  logic        parity_inject_q;
  logic [2:0]  error_q;
  logic [2:0]  error_set;
  logic [2:0]  error_clear;
  logic [2:0]  event_count [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [31:0] status;
  logic [31:0] parameters;

  // Decode writes
  assign write_control = access_valid & access_write & (access_addr == ADDR_CONTROL);
  assign write_error = access_valid & access_write & (access_addr == ADDR_ERROR);

  // Control
  // A write wins over the self-clear of PARITY_INJECT in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count_en_q <= 1'b1;
      parity_inject_q <= 1'b0;
    end else if (write_control) begin
      count_en_q <= access_wdata[0];
      parity_inject_q <= access_wdata[1];
    end else if (parity_inject_done) begin
      parity_inject_q <= 1'b0;
    end
  end

  assign parity_inject = parity_inject_q;

  // Sticky errors
  // An error in the cycle of a clearing write leaves its bit set.
  assign error_set = {error_retire, error_parity, error_intake};
  assign error_clear = write_error ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      error_q <= 3'b000;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // Event counts by counter address
  assign event_count[0] = event_intake;
  assign event_count[1] = {1'b0, event_snoop};
  assign event_count[2] = {2'b00, event_squash};
  assign event_count[3] = event_replay;
  assign event_count[4] = event_full_set;
  assign event_count[5] = event_untracked;
  assign event_count[6] = event_retire;
  assign event_count[7] = {2'b00, event_flush};

  // Event counters
  // Register each event in front of its counter, so that the long wires from
  // the event sources never reach the 32-bit increment. A write drops the
  // event of its own cycle and the one still registered, so the loaded value
  // stands exactly as if every count had landed at once. A read sees each
  // count one cycle late, which the request's synchronizer already hides.
  // Each counter has its own clock gate, open while it counts, while it is
  // written and while the core is in reset.
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        write_counter;
    logic        counting;
    logic        counter_clk;
    logic [2:0]  pending_q;
    logic [31:0] count_q;

    assign write_counter = access_valid & access_write & (access_addr == ADDR_COUNTER_BASE + 8'(index));

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        pending_q <= 3'b000;
      end else if (count_en_q && !write_counter) begin
        pending_q <= event_count[index];
      end else begin
        pending_q <= 3'b000;
      end
    end

    assign counting = |pending_q;

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (counting | write_counter | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Load on a write, else count
    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        count_q <= 32'b0;
      end else if (write_counter) begin
        count_q <= access_wdata;
      end else if (counting) begin
        count_q <= count_q + 32'(pending_q);
      end
    end

    assign counter[index] = count_q;
  end

  // Read-only words
  assign status = {retire_ptr, 7'b0, sweep_done};
  assign parameters = 32'(WINDOW_DEPTH);

  // Read the addressed register
  always_comb begin
    access_rdata = 32'b0;
    if (access_addr == ADDR_CONTROL) begin
      access_rdata = {30'b0, parity_inject_q, count_en_q};
    end else if (access_addr == ADDR_ERROR) begin
      access_rdata = {29'b0, error_q};
    end else if (access_addr == ADDR_STATUS) begin
      access_rdata = status;
    end else if (access_addr == ADDR_PARAMETERS) begin
      access_rdata = parameters;
    end else if (access_addr[7:3] == ADDR_COUNTER_BASE[7:3]) begin
      access_rdata = counter[access_addr[2:0]];
    end
  end

endmodule
