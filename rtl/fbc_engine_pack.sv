// =============================================================================
// fbc_engine_pack.sv  Pixel code packing into the working tile stores
// =============================================================================

module fbc_engine_pack (
  input  logic         clk,
  input  logic         store_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  codes,
  input  logic [15:0]  lengths,
  input  logic         valid,
  input  logic         first,
  input  logic         tile,
  output logic [511:0] store_a,
  output logic [511:0] store_b
);

  localparam logic [15:0] HEADER = 16'h0009;

  // ---------------------------------------------------------------------------
  // Stage 5: pixel code appended to the open 16-bit chunk of the tile
  // ---------------------------------------------------------------------------

  // Channel codes into one pixel code
  logic [23:0] pair_low;
  logic [23:0] pair_high;
  logic [4:0]  low_length;
  logic [47:0] pixel_code;
  logic [5:0]  pixel_length;

  assign pair_low     = {12'd0, codes[11:0]} | ({12'd0, codes[23:12]} << lengths[3:0]);
  assign pair_high    = {12'd0, codes[35:24]} | ({12'd0, codes[47:36]} << lengths[11:8]);
  assign low_length   = {1'b0, lengths[3:0]} + {1'b0, lengths[7:4]};
  assign pixel_code   = {24'd0, pair_low} | ({24'd0, pair_high} << low_length);
  assign pixel_length = {1'b0, low_length} + {2'b00, lengths[11:8]} + {2'b00, lengths[15:12]};

  // Open chunk, fill and chunk number of each tile
  logic [15:0] open_turn;
  logic [15:0] open_wait;
  logic [3:0]  fill_turn;
  logic [3:0]  fill_wait;
  logic [4:0]  chunk_turn;
  logic [4:0]  chunk_wait;

  logic [15:0] base_open;
  logic [3:0]  base_fill;
  logic [4:0]  base_chunk;
  logic [63:0] merged;
  logic [5:0]  total;
  logic [1:0]  step;

  // The tiles alternate, so the tile in this stage owns the *_wait state.
  assign base_open  = first ? HEADER : open_wait;
  assign base_fill  = first ? 4'd4 : fill_wait;
  assign base_chunk = first ? 5'd0 : chunk_wait;

  assign merged = {48'd0, base_open} | ({16'd0, pixel_code} << base_fill);
  assign total  = {2'b00, base_fill} + pixel_length;
  assign step   = total[5:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_turn  <= 4'd0;
      fill_wait  <= 4'd0;
      chunk_turn <= 5'd0;
      chunk_wait <= 5'd0;
    end else begin
      fill_turn  <= total[3:0];
      fill_wait  <= fill_turn;
      chunk_turn <= base_chunk + {3'd0, step};
      chunk_wait <= chunk_turn;
    end
  end

  always_ff @(posedge clk) begin
    open_turn <= merged[16*step +: 16];
    open_wait <= open_turn;
  end

  // ---------------------------------------------------------------------------
  // Store write: four chunks from the open one on, lane = chunk mod 4
  // ---------------------------------------------------------------------------

  logic [15:0] lane [4];
  logic [15:0] tail_lane [4];
  logic [31:0] window;

  // Pixel 0 writes chunks 0 to 3 and clears all others, which is what pads
  // the tile with zeros. Its header and code never pass chunk 3.
  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane[n]      = merged[{2'(n) - base_chunk[1:0], 4'd0} +: 16];
    assign tail_lane[n] = first ? 16'd0 : lane[n];
  end

  assign window = first ? 32'hFFFF_FFFF : 32'(35'h0_0000_000F << base_chunk);

  for (genvar j = 0; j < 32; j++) begin : g_chunk
    logic        clk_a;
    logic        clk_b;
    logic [15:0] chunk_a;
    logic [15:0] chunk_b;

    fbc_clock_gate u_gate_a (
      .clk         (store_clk),
      .enable      (valid && !tile && window[j]),
      .test_enable (scan_en),
      .gated_clk   (clk_a)
    );

    fbc_clock_gate u_gate_b (
      .clk         (store_clk),
      .enable      (valid && tile && window[j]),
      .test_enable (scan_en),
      .gated_clk   (clk_b)
    );

    always_ff @(posedge clk_a) begin
      chunk_a <= (j < 4) ? lane[j % 4] : tail_lane[j % 4];
    end

    always_ff @(posedge clk_b) begin
      chunk_b <= (j < 4) ? lane[j % 4] : tail_lane[j % 4];
    end

    assign store_a[16*j +: 16] = chunk_a;
    assign store_b[16*j +: 16] = chunk_b;
  end

  // Rate control keeps every tile within 512 bits
  always_ff @(posedge clk) begin
    if (!rst && !scan_mode && valid) begin
      assert ({1'b0, base_chunk, base_fill} + {4'd0, pixel_length} <= 10'd512);
    end
  end

endmodule
