// Replay SRAM model

// Bench state for the write clock check
// The testbench sets this bit while neither a core reset nor scan shift
// forces the clock gates on. Other simulations leave it clear.
package replay_macro_check;
  bit write_clock_checked = 1'b0;
endpackage

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Check the write clock gating
  // The write clock is gated by the write, so every edge that reaches wclk
  // outside reset and scan shift must come with wen_in.
  always @(posedge wclk) begin
    if (replay_macro_check::write_clock_checked && !wen_in) begin
      $error("%m: write clock edge without a write");
    end
  end

  // Read the word
  // A read and a write of one word at one edge return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
