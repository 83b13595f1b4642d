// Two-flop synchronizer

module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic capture_q;
  logic settle_q;

  // Sample the foreign signal
  always_ff @(posedge clk) begin
    capture_q <= d;
  end

  // Resolve and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= RESET_VALUE;
    end else begin
      settle_q <= capture_q;
    end
  end

  assign q = settle_q;

endmodule
