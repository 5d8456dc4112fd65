// =============================================================================
// fbc_sram_64x256.sv  Output buffer bank, 64 x 256 single port
// =============================================================================

module fbc_sram_64x256 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // One port only. Enables still unknown before the first sync and reset
  // are not taken for a collision, and those of a scan test are not functional.
  always_ff @(posedge clk) begin
    if (scan_mode !== 1'b1) begin
      assert (!((read_en === 1'b1) && (write_en === 1'b1)));
    end
  end

endmodule
