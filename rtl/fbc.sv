// =============================================================================
// fbc.sv  Hagondange-FBC framebuffer compressor top level
// =============================================================================

module fbc
  import fbc_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_n,
  input  logic         div_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         in_valid,
  input  logic         in_cfg,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [511:0] out_data,
  input  logic         out_ready
);

  // The chains are stitched in the layout
  assign scan_out = 16'd0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic       core_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic [1:0] quarter_phase;
  logic       sync_apply;
  logic       sync_off_phase;
  logic       core_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       half_request;

  fbc_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .quarter_clk    (quarter_clk),
    .quarter_phase  (quarter_phase),
    .sync_apply     (sync_apply),
    .sync_off_phase (sync_off_phase)
  );

  fbc_resets u_resets (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .quarter_clk    (quarter_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .quarter_phase  (quarter_phase),
    .sync_apply     (sync_apply),
    .sync_off_phase (sync_off_phase),
    .core_reset     (core_reset),
    .half_reset     (half_reset),
    .quarter_reset  (quarter_reset),
    .half_request   (half_request)
  );

  // ===========================================================================
  // Input port and line buffer (clk_half)
  // ===========================================================================

  logic                     write_en;
  logic                     write_set;
  logic [7:0]               write_addr;
  logic [511:0]             write_data;
  logic [1:0][6:0]          band_pairs;
  logic [1:0][CFG_BITS-1:0] band_cfg;
  logic                     band_done;
  logic                     band_done_set;
  logic                     slot_aligned;
  logic                     completion_window;
  logic [1:0]               set_free;
  logic                     band_toggle;
  logic [8:0]               band_toggle_release;
  logic                     band_toggle_aligned;

  fbc_in_port u_in_port (
    .clk                 (half_clk),
    .rst                 (half_reset),
    .scan_mode           (scan_mode),
    .quarter_reset       (quarter_reset),
    .reset_request       (half_request),
    .in_valid            (in_valid),
    .in_cfg              (in_cfg),
    .in_data             (in_data),
    .in_ready            (in_ready),
    .write_en            (write_en),
    .write_set           (write_set),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .band_pairs          (band_pairs),
    .band_cfg            (band_cfg),
    .band_done           (band_done),
    .band_done_set       (band_done_set),
    .slot_aligned        (slot_aligned),
    .completion_window   (completion_window),
    .set_free            (set_free),
    .band_toggle         (band_toggle),
    .band_toggle_release (band_toggle_release),
    .band_toggle_aligned (band_toggle_aligned)
  );

  logic         read_en;
  logic         read_set;
  logic [7:0]   read_addr;
  logic [511:0] read_data;

  fbc_line_buffer u_line_buffer (
    .clk        (half_clk),
    .scan_mode  (scan_mode),
    .write_en   (write_en),
    .write_set  (write_set),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_set   (read_set),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // ===========================================================================
  // Distributor (clk_half) and engines (clk_core)
  // ===========================================================================

  logic [ENGINES-1:0]        row_load;
  logic [1:0]                row_index;
  logic [511:0]              row_data;
  logic                      row_band_last;
  logic [CFG_BITS-1:0]       row_cfg;
  logic [7:0]                tiles_sent;
  logic [ENGINES-1:0]        pair_valid;
  logic [ENGINES-1:0]        send_a;
  logic [ENGINES-1:0]        send_b;
  logic [ENGINES-1:0][511:0] pair_tile;
  logic [ENGINES-1:0]        pair_band_last;
  logic [ENGINES-1:0]        pair_take;

  fbc_distributor u_distributor (
    .clk               (half_clk),
    .rst               (half_reset),
    .band_pairs        (band_pairs),
    .band_cfg          (band_cfg),
    .band_done         (band_done),
    .band_done_set     (band_done_set),
    .slot_aligned      (slot_aligned),
    .completion_window (completion_window),
    .set_free          (set_free),
    .read_en           (read_en),
    .read_set          (read_set),
    .read_addr         (read_addr),
    .read_data         (read_data),
    .row_load          (row_load),
    .row_index         (row_index),
    .row_data          (row_data),
    .row_band_last     (row_band_last),
    .row_cfg           (row_cfg),
    .tiles_sent        (tiles_sent)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    fbc_engine u_engine (
      .clk            (core_clk),
      .rst            (core_reset),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .row_load       (row_load[e]),
      .row_index      (row_index),
      .row_data       (row_data),
      .row_band_last  (row_band_last),
      .row_cfg        (row_cfg),
      .pair_valid     (pair_valid[e]),
      .send_a         (send_a[e]),
      .send_b         (send_b[e]),
      .pair_tile      (pair_tile[e]),
      .pair_band_last (pair_band_last[e]),
      .pair_take      (pair_take[e])
    );
  end

  // ===========================================================================
  // Packer (clk_core)
  // ===========================================================================

  logic         tile_valid;
  logic         tile_last;
  logic [6:0]   tile_index;
  logic [7:0]   tile_count;
  logic [511:0] tile_data;

  fbc_packer u_packer (
    .clk            (core_clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .quarter_phase  (quarter_phase),
    .pair_valid     (pair_valid),
    .send_a         (send_a),
    .send_b         (send_b),
    .pair_tile      (pair_tile),
    .pair_band_last (pair_band_last),
    .pair_take      (pair_take),
    .tile_valid     (tile_valid),
    .tile_last      (tile_last),
    .tile_index     (tile_index),
    .tile_count     (tile_count),
    .tile_data      (tile_data)
  );

  // ===========================================================================
  // Output buffer and port (clk_quarter)
  // ===========================================================================

  logic         buffer_valid;
  logic         buffer_last;
  logic [511:0] buffer_data;
  logic         buffer_accept;
  logic         release_band;

  fbc_out_buffer u_out_buffer (
    .clk                 (quarter_clk),
    .rst                 (quarter_reset),
    .scan_mode           (scan_mode),
    .tile_valid          (tile_valid),
    .tile_last           (tile_last),
    .tile_index          (tile_index),
    .tile_count          (tile_count),
    .tile_data           (tile_data),
    .band_toggle         (band_toggle),
    .band_toggle_release (band_toggle_release),
    .band_toggle_aligned (band_toggle_aligned),
    .read_accept         (buffer_accept),
    .read_valid          (buffer_valid),
    .read_last           (buffer_last),
    .read_data           (buffer_data),
    .release_band        (release_band)
  );

  fbc_out_port u_out_port (
    .clk          (quarter_clk),
    .rst          (quarter_reset),
    .scan_en      (scan_en),
    .read_valid   (buffer_valid),
    .read_last    (buffer_last),
    .read_data    (buffer_data),
    .read_accept  (buffer_accept),
    .release_band (release_band),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .tiles_sent   (tiles_sent)
  );

endmodule
