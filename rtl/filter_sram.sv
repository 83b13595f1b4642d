// Filter bank SRAM

module filter_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic         access,
  input  logic         write,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // Gate the macro clock by access
  // The macro's Liberty charges energy on every clock edge whatever ce_in says,
  // so an idle bank must see no edge. The gate is not forced on in reset
  // because the macro has no reset.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (access)
  );

  // Check write only with access
  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (!write || access);
    end
  end

endmodule
