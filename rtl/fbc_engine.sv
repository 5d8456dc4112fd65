// =============================================================================
// fbc_engine.sv  DPCM tile pair coder
// =============================================================================

module fbc_engine (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic                          row_load,
  input  logic [1:0]                    row_index,
  input  logic [511:0]                  row_data,
  input  logic                          row_band_last,
  input  logic [fbc_pkg::CFG_BITS-1:0]  row_cfg,
  output logic                          pair_valid,
  input  logic                          send_a,
  input  logic                          send_b,
  output logic [511:0]                  pair_tile,
  output logic                          pair_band_last,
  input  logic                          pair_take
);

  // ===========================================================================
  // Row bus
  // ===========================================================================

  logic       bus_load;
  logic [1:0] bus_index;
  logic       bus_load_late;
  logic       row_capture;
  logic       pair_start;

  // No reset on these two, so that nothing sits between the row bus and them.
  // The distributor leaves reset after the core domain, so row_load is low
  // whenever rst falls.
  always_ff @(posedge clk) begin
    bus_load  <= row_load;
    bus_index <= row_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_load_late <= 1'b0;
    end else begin
      bus_load_late <= bus_load;
    end
  end

  // Rows are taken on the second edge of their two-cycle strobe.
  assign row_capture = bus_load && !bus_load_late;
  assign pair_start  = row_capture && (bus_index == 2'd0);

  // Row buffer
  logic         row_clk;
  logic [511:0] row_pixels;

  fbc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_capture),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_pixels <= row_data;
  end

  // Configuration of the pair
  logic                         cfg_clk;
  logic [fbc_pkg::CFG_BITS-1:0] cfg;
  logic                         cfg_band_last;
  logic                         band_last_late;

  fbc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (pair_start),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg           <= row_cfg;
    cfg_band_last <= row_band_last;
  end

  // The next pair's row 0 can overwrite cfg_band_last before this pair is
  // finished, so the tag moves on with row 3.
  always_ff @(posedge clk) begin
    if (row_capture && (bus_index == 2'd3)) begin
      band_last_late <= cfg_band_last;
    end
  end

  logic [9:0]  budget;
  logic [8:0]  threshold_1;
  logic [8:0]  threshold_2;
  logic [8:0]  threshold_3;
  logic [11:0] kmap;

  assign budget      = cfg[9:0];
  assign threshold_1 = cfg[18:10];
  assign threshold_2 = cfg[27:19];
  assign threshold_3 = cfg[36:28];
  assign kmap        = cfg[48:37];

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Slot n of a pair is the stage 1 cycle of pixel n/2 of tile A (n even) or
  // tile B (n odd). Row r is taken in the cycle before slot 16r.
  logic       active;
  logic [5:0] slot;
  logic [5:0] slot_next;
  logic       keep_left;
  logic       keep_upper;
  logic       keep_corner;
  logic       first_pixel;
  logic       early_pixel;

  assign slot_next = pair_start ? 6'd0 : slot + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      slot        <= 6'd0;
      keep_left   <= 1'b0;
      keep_upper  <= 1'b0;
      keep_corner <= 1'b0;
      first_pixel <= 1'b0;
      early_pixel <= 1'b0;
    end else begin
      active      <= pair_start || (active && (slot != 6'd63));
      slot        <= (pair_start || active) ? slot_next : slot;
      keep_left   <= slot_next[3:1] != 3'd0;
      keep_upper  <= slot_next[5:4] != 2'd0;
      keep_corner <= (slot_next[3:1] != 3'd0) && (slot_next[5:4] != 2'd0);
      first_pixel <= slot_next[5:1] == 5'd0;
      early_pixel <= slot_next[5:2] == 4'd0;
    end
  end

  // Stage tags, index = stage
  logic [5:2] stage_valid;
  logic [5:2] stage_first;
  logic [5:2] stage_tile;
  logic [6:2] stage_last;
  logic [4:3] stage_coarse;
  logic       coarse;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= '0;
      stage_first  <= '0;
      stage_tile   <= '0;
      stage_last   <= '0;
      stage_coarse <= '0;
    end else begin
      stage_valid  <= {stage_valid[4:2], active};
      stage_first  <= {stage_first[4:2], active && first_pixel};
      stage_tile   <= {stage_tile[4:2], slot[0]};
      stage_last   <= {stage_last[5:2], active && (slot == 6'd63)};
      stage_coarse <= {stage_coarse[3], coarse};
    end
  end

  // Datapath clock, stopped while the engine is idle
  logic pipe_clk;

  fbc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst || active || (stage_valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================

  logic [31:0] sample;
  logic [31:0] recon;
  logic [31:0] history [1:16];
  logic [31:0] upper;
  logic [31:0] upper_left;
  logic [31:0] upper_right;

  assign sample = row_pixels[32*{slot[0], slot[3:1]} +: 32];

  // history[n] is the reconstructed pixel of n cycles ago, so taps 14 and 16
  // are b and c, and taps 10, 12 and 14 are the row above two slots ahead.
  // The kit's scan flops have an inverted output only, so even stages hold
  // the complement and the chain needs no inverter between stages.
  always_ff @(posedge pipe_clk) begin
    history[1] <= recon;
    for (int n = 2; n <= 16; n++) begin
      history[n] <= ~history[n-1];
    end
  end

  assign upper_right = ~history[12];
  assign upper       = ~history[14];
  assign upper_left  = ~history[16];

  logic [2:0]  exponent;
  logic [6:0]  half;
  logic [31:0] magnitude;
  logic [3:0]  negative;
  logic [27:0] theta;
  logic [47:0] codes;
  logic [15:0] lengths;

  fbc_engine_activity u_activity (
    .clk         (pipe_clk),
    .west        (upper),
    .center      (upper_right),
    .east        (~history[10]),
    .clamp_west  (slot[3:1] == 3'd7),
    .clamp_east  (slot[3:1] == 3'd6),
    .first_row   (!keep_upper),
    .threshold_1 (threshold_1),
    .threshold_2 (threshold_2),
    .threshold_3 (threshold_3),
    .kmap        (kmap),
    .exponent    (exponent),
    .half        (half)
  );

  fbc_engine_rate u_rate (
    .clk         (pipe_clk),
    .rst         (rst),
    .budget      (budget),
    .first_pixel (first_pixel),
    .early_pixel (early_pixel),
    .lengths     (lengths),
    .coarse      (coarse)
  );

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    fbc_engine_loop u_loop (
      .clk          (pipe_clk),
      .sample       (sample[8*ch +: 8]),
      .upper        (upper[8*ch +: 8]),
      .upper_left   (upper_left[8*ch +: 8]),
      .keep_left    (keep_left),
      .keep_upper   (keep_upper),
      .keep_corner  (keep_corner),
      .origin       (first_pixel),
      .exponent     (exponent),
      .half         (half),
      .coarse       (coarse),
      .recon        (recon[8*ch +: 8]),
      .magnitude    (magnitude[8*ch +: 8]),
      .negative     (negative[ch]),
      .theta        (theta[7*ch +: 7])
    );

    fbc_engine_coder u_coder (
      .clk       (pipe_clk),
      .rst       (rst),
      .magnitude (magnitude[8*ch +: 8]),
      .negative  (negative[ch]),
      .theta     (theta[7*ch +: 7]),
      .first     (stage_first[4]),
      .coarse    (stage_coarse[4]),
      .code      (codes[12*ch +: 12]),
      .length    (lengths[4*ch +: 4])
    );
  end

  logic [511:0] store_a;
  logic [511:0] store_b;

  fbc_engine_pack u_pack (
    .clk       (pipe_clk),
    .store_clk (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .codes     (codes),
    .lengths   (lengths),
    .valid     (stage_valid[5]),
    .first     (stage_first[5]),
    .tile      (stage_tile[5]),
    .store_a   (store_a),
    .store_b   (store_b)
  );

  // ===========================================================================
  // Finished-pair store
  // ===========================================================================

  logic transfer;
  logic done_clk;

  assign transfer = stage_last[6];

  fbc_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  logic [511:0] tile_a_n;
  logic [511:0] tile_b_n;

  // Held as the complement for the same reason as the history chain
  always_ff @(posedge done_clk) begin
    tile_a_n       <= ~store_a;
    tile_b_n       <= ~store_b;
    pair_band_last <= band_last_late;
  end

  // The packer's selects pick the tile here, so that 512 wires leave the
  // engine instead of 1,024. The tile is zero unless the packer takes it.
  assign pair_tile = ({512{send_a}} & ~tile_a_n) | ({512{send_b}} & ~tile_b_n);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (transfer) begin
      pair_valid <= 1'b1;
    end else if (pair_take) begin
      pair_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst && !scan_mode) begin
      // The finished-pair store is free when a pair finishes
      if (transfer) begin
        assert (!pair_valid || pair_take);
      end

      // Row 0 only between pairs, rows 1 to 3 each 16 cycles after the last
      if (row_capture && (bus_index == 2'd0)) begin
        assert (!active || (slot == 6'd63));
      end
      if (row_capture && (bus_index != 2'd0)) begin
        assert (active && (slot == {bus_index, 4'd0} - 6'd1));
      end
      if (active && (slot[3:0] == 4'hF) && (slot[5:4] != 2'd3)) begin
        assert (row_capture && (bus_index == slot[5:4] + 2'd1));
      end

      // The input port clamps the budget
      if (active && (slot == 6'd0)) begin
        assert ((budget >= 10'(fbc_pkg::MIN_BUDGET)) && (budget <= 10'(fbc_pkg::TILE_BITS)));
      end
    end
  end

endmodule
