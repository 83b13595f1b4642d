// Replay bank SRAM

module replay_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_word,
  input  logic [51:0] write_data,
  input  logic        read,
  input  logic        read_clock_enable,
  input  logic [5:0]  read_word,
  output logic [51:0] read_data
);

  logic write_clk;
  logic read_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gate each macro clock by its own port
  // The macro's Liberty charges energy on every clock edge whatever the
  // enables say, so each port's clock runs only when that port may be used.
  // The read clock takes a registered superset of the read, because the read
  // itself settles too late for the gate's enable.
  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Write the upper 12 bits as zeros
  fakeregfile_64x64 u_macro (
    .rdata_out (macro_read_data),
    .raddr_in  (read_word),
    .waddr_in  (write_word),
    .wdata_in  ({12'b0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write),
    .ren_in    (read),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

  assign read_data = macro_read_data[51:0];

endmodule
