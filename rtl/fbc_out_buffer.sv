// =============================================================================
// fbc_out_buffer.sv  Output tile buffer and band release
// =============================================================================

module fbc_out_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // Tiles from the packer, stable over the clk_quarter edge
  input  logic         tile_valid,
  input  logic         tile_last,
  input  logic [6:0]   tile_index,
  input  logic [7:0]   tile_count,
  input  logic [511:0] tile_data,

  // Band completions from the input port
  input  logic         band_toggle,
  input  logic [8:0]   band_toggle_release,
  input  logic         band_toggle_aligned,

  // Output port
  input  logic         read_accept,
  output logic         read_valid,
  output logic         read_last,
  output logic [511:0] read_data,
  output logic         release_band
);

  // Release margin over the worst natural count, in clk_quarter cycles
  localparam int RELEASE_MARGIN = 0;

  // Bands awaiting release
  localparam int PENDING_BANDS = 16;

  // ===========================================================================
  // Writes
  // ===========================================================================

  // The packer numbers the tiles, so that no count sits on the one core
  // period from its register to the buffer.
  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [127:0] last_tags;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 8'd0;
    end else if (tile_valid) begin
      write_ptr <= tile_count;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      last_tags[tile_index] <= tile_last;
    end
  end

  // Credits keep the buffer from overflowing
  always_ff @(posedge clk) begin
    if (!rst && !scan_mode && tile_valid) begin
      assert ((tile_count == write_ptr + 8'd1) && (write_ptr - read_ptr < 8'd128));
    end
  end

  // ===========================================================================
  // Set arbitration
  // ===========================================================================

  // A write has priority, and a read of the same set waits one cycle.
  logic       available;
  logic       write_blocks;
  logic       read_go;
  logic [1:0] set_read;
  logic [1:0] set_write;
  logic [1:0][5:0] set_addr;
  logic [1:0][511:0] set_data;
  logic       read_set_last;

  assign available    = (write_ptr != read_ptr);
  assign write_blocks = tile_valid && (tile_index[0] == read_ptr[0]);
  assign read_go      = available && read_accept && !write_blocks;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_read[s]  = read_go && (read_ptr[0] == 1'(s));
      set_write[s] = tile_valid && (tile_index[0] == 1'(s));
      set_addr[s]  = set_write[s] ? tile_index[6:1] : read_ptr[6:1];
    end
  end

  // Banks, bits 255:0 of a tile in bank 0
  fbc_sram_64x256 u_set0_bank0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[0]),
    .write_en  (set_write[0]),
    .addr      (set_addr[0]),
    .wdata     (tile_data[255:0]),
    .rdata     (set_data[0][255:0])
  );

  fbc_sram_64x256 u_set0_bank1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[0]),
    .write_en  (set_write[0]),
    .addr      (set_addr[0]),
    .wdata     (tile_data[511:256]),
    .rdata     (set_data[0][511:256])
  );

  fbc_sram_64x256 u_set1_bank0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[1]),
    .write_en  (set_write[1]),
    .addr      (set_addr[1]),
    .wdata     (tile_data[255:0]),
    .rdata     (set_data[1][255:0])
  );

  fbc_sram_64x256 u_set1_bank1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .read_en   (set_read[1]),
    .write_en  (set_write[1]),
    .addr      (set_addr[1]),
    .wdata     (tile_data[511:256]),
    .rdata     (set_data[1][511:256])
  );

  // ===========================================================================
  // Reads
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr   <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
      if (read_go) begin
        read_ptr <= read_ptr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_set_last <= read_ptr[0];
      read_last     <= last_tags[read_ptr[6:0]];
    end
  end

  assign read_data = set_data[read_set_last];

  // ===========================================================================
  // Band release
  // ===========================================================================

  logic       toggle_sample;
  logic [8:0] release_sample;
  logic       aligned_sample;
  logic       toggle_seen;
  logic       band_event;
  logic [9:0] now;
  logic [9:0] deadline;

  always_ff @(posedge clk) begin
    toggle_sample  <= band_toggle;
    release_sample <= band_toggle_release;
    aligned_sample <= band_toggle_aligned;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      now         <= 10'd0;
    end else begin
      toggle_seen <= toggle_sample;
      now         <= now + 10'd1;
    end
  end

  assign band_event = (toggle_sample != toggle_seen);

  // The sample sees a completion one clk_quarter edge after the completing
  // beat when that beat was taken on a clk_quarter edge, two otherwise. The
  // port raises out_valid one edge after the release and moves the beat on
  // the next.
  assign deadline = now + 10'(release_sample) + 10'(RELEASE_MARGIN) - (aligned_sample ? 10'd3 : 10'd4);

  logic [PENDING_BANDS-1:0][9:0] deadlines;
  logic [3:0]                    push_ptr;
  logic [3:0]                    pop_ptr;
  logic [4:0]                    pending;
  logic [9:0]                    head_wait;

  assign head_wait    = now - deadlines[pop_ptr];
  assign release_band = (pending != 5'd0) && !head_wait[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= 4'd0;
      pop_ptr  <= 4'd0;
      pending  <= 5'd0;
    end else begin
      if (band_event) begin
        push_ptr <= push_ptr + 4'd1;
      end
      if (release_band) begin
        pop_ptr <= pop_ptr + 4'd1;
      end
      pending <= pending + 5'(band_event) - 5'(release_band);
    end
  end

  always_ff @(posedge clk) begin
    if (band_event) begin
      deadlines[push_ptr] <= deadline;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !scan_mode && band_event) begin
      assert (pending < 5'(PENDING_BANDS));
    end
  end

endmodule
