// Synchronizer

module sync_cell #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   FALLING_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic capture_q;
  logic settle_q;

  if (FALLING_EDGE) begin : gen_falling
    // Sample on the falling edge
    // The single stage has half a period to settle before the rising edge
    // that uses it, for a signal that must act within one cycle. It holds
    // the sample inverted, so that its flop drives a net of this wrapper
    // alone and keeps the wrapper's name, by which the scan swap leaves it
    // a plain flop.
    always_ff @(negedge clk) begin
      capture_q <= ~d;
    end

    assign settle_q = ~capture_q;
  end else begin : gen_rising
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
  end

  assign q = settle_q;

endmodule
