// Register port

module register_port (
  // Request side
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Request side state
  logic        req_pin_q;
  logic        write_pin_q;
  logic [7:0]  addr_pin_q;
  logic [31:0] wdata_pin_q;
  logic        held_write_q;
  logic [7:0]  held_addr_q;
  logic [31:0] held_wdata_q;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        core_running;
  logic        core_ack_sync;
  logic        request_start;
  logic        request_end;

  // Core side state
  logic        core_request;
  logic        access_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic        core_ack_q;
  logic [31:0] read_data_q;
  logic        capture;

  // Register the pins
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      req_pin_q <= 1'b0;
    end else begin
      req_pin_q <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_pin_q <= reg_write;
    addr_pin_q <= reg_addr;
    wdata_pin_q <= reg_wdata;
  end

  // Sample the core reset on the falling edge
  // The core reset is asserted asynchronously, so it reaches the handshake
  // only through this stage, which settles before the rising edge. A reset
  // asserted in the first half of a cycle still holds off the end of a
  // request at the end of that cycle.
  sync_cell #(
    .RESET_VALUE  (1'b0),
    .FALLING_EDGE (1'b1)
  ) u_core_reset_sample (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_rst_reg_n),
    .q     (core_running)
  );

  // Bring the core acknowledge over
  // The sampled core reset clears the synchronizer and holds off the end of
  // a request, so that a request open during a core reset ends only on an
  // acknowledge given after it. The reset of this side leaves the
  // synchronizer running, so that no request starts before the core has
  // lowered the acknowledge of an abandoned one.
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (core_running),
    .d     (core_ack_q),
    .q     (core_ack_sync)
  );

  // Start a request once the last one is fully closed
  assign request_start = req_pin_q & ~request_q & ~ack_q & ~core_ack_sync;
  assign request_end = request_q & core_ack_sync & core_running;

  // Hold the request for the core
  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      held_write_q <= write_pin_q;
      held_addr_q <= addr_pin_q;
      held_wdata_q <= wdata_pin_q;
    end
  end

  // Raise the request until the core acknowledges it
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else if (request_start) begin
      request_q <= 1'b1;
    end else if (request_end) begin
      request_q <= 1'b0;
    end
  end

  // Acknowledge until the requester lowers its request
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
    end else if (request_end) begin
      ack_q <= 1'b1;
    end else if (!req_pin_q) begin
      ack_q <= 1'b0;
    end
  end

  // Take the read data with the acknowledge
  // The core loads its read register at the edge that raises its acknowledge
  // and keeps it until the next request, so the word is stable here.
  always_ff @(posedge clk_reg) begin
    if (request_end) begin
      rdata_q <= read_data_q;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // Bring the request over
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (core_request)
  );

  // Capture the held request once per request
  // The held fields load at the edge that raises the request, which then takes
  // two edges to arrive here, so they have settled when they are sampled.
  assign capture = core_request & ~core_ack_q & ~access_q;

  always_ff @(posedge clk_core) begin
    if (capture) begin
      access_write_q <= held_write_q;
      access_addr_q <= held_addr_q;
      access_wdata_q <= held_wdata_q;
    end
  end

  // Perform the access for one cycle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= capture;
    end
  end

  // Keep the read word for the request side
  // A write returns 0.
  always_ff @(posedge clk_core) begin
    if (access_q) begin
      if (access_write_q) begin
        read_data_q <= 32'b0;
      end else begin
        read_data_q <= access_rdata;
      end
    end
  end

  // Acknowledge after the access until the request falls
  // A core reset clears the acknowledge, so a request that the request side
  // has not yet closed is performed again after the reset, on the reset
  // values.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ack_q <= 1'b0;
    end else if (access_q) begin
      core_ack_q <= 1'b1;
    end else if (!core_request) begin
      core_ack_q <= 1'b0;
    end
  end

  assign access_valid = access_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
