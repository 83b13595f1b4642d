// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic capture_q;
  logic settle_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture_q <= 1'b0;
      settle_q <= 1'b0;
    end else begin
      capture_q <= 1'b1;
      settle_q <= capture_q;
    end
  end

  assign rst_out_n = settle_q;

endmodule
