// =============================================================================
// fbc_scan_en_pulse.sv  One-cycle scan_en pulses ahead of a row 0
// =============================================================================

// scan_en is raised over exactly one clk_core rising edge, the one before
// an engine takes row 0 of a pair that follows a band's last pair. That
// edge is no clk_half or clk_quarter edge, so only the core-domain clock
// gates pass it, and the engine's cfg_band_last takes the new pair's tag
// one edge early. The edge is read off the row bus for convenience only,
// because the port stimulus alone fixes it.
module fbc_scan_en_pulse #(
  parameter int ENGINES = fbc_pkg::ENGINES
) (
  input logic               clk_core,
  input logic [ENGINES-1:0] row_load,
  input logic [1:0]         row_index,
  input logic               row_band_last
);

  logic [ENGINES-1:0] load_seen;
  logic [ENGINES-1:0] tag_seen;
  bit                 raised;
  int                 pulses;

  initial begin
    load_seen = '0;
    tag_seen  = '0;
    raised    = 1'b0;
    pulses    = 0;
  end

  always @(negedge clk_core) begin
    if (raised) begin
      release fbc.scan_en;
      raised = 1'b0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (row_load[e] && !load_seen[e] && (row_index == 2'd0)) begin
        if ((tag_seen[e] === 1'b1) && (row_band_last === 1'b0)) begin
          force fbc.scan_en = 1'b1;
          raised = 1'b1;
          pulses++;
        end
        tag_seen[e] = row_band_last;
      end
    end
    load_seen = row_load;
  end

  final begin
    $display("SCAN_EN pulses %0d", pulses);
  end

endmodule

bind fbc fbc_scan_en_pulse u_scan_en_pulse (
  .clk_core      (clk_core),
  .row_load      (row_load),
  .row_index     (row_index),
  .row_band_last (row_band_last)
);
