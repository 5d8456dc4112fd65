// =============================================================================
// fbc_in_port.sv  Compositor input, pacing and configuration
// =============================================================================

module fbc_in_port
  import fbc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_mode,
  input  logic                          quarter_reset,
  input  logic                          reset_request,

  // Compositor
  input  logic                          in_valid,
  input  logic                          in_cfg,
  input  logic [511:0]                  in_data,
  output logic                          in_ready,

  // Line buffer writes
  output logic                          write_en,
  output logic                          write_set,
  output logic [7:0]                    write_addr,
  output logic [511:0]                  write_data,

  // Band records, one for each set
  output logic [1:0][6:0]               band_pairs,
  output logic [1:0][CFG_BITS-1:0]      band_cfg,
  output logic                          band_done,
  output logic                          band_done_set,

  // Read schedule
  input  logic                          slot_aligned,
  input  logic                          completion_window,
  input  logic [1:0]                    set_free,

  // Band completion for the output buffer
  output logic                          band_toggle,
  output logic [8:0]                    band_toggle_release,
  output logic                          band_toggle_aligned
);

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic         beat_valid;
  logic         beat_cfg;
  logic [511:0] beat_data;
  logic         beat_ready;

  always_ff @(posedge clk) begin
    beat_valid <= in_valid;
    beat_cfg   <= in_cfg;
    beat_data  <= in_data;
    beat_ready <= in_ready;
  end

  // ===========================================================================
  // Configuration decode
  // ===========================================================================

  logic [6:0]          packet_pairs;
  logic [9:0]          packet_budget;
  logic [CFG_BITS-1:0] packet_cfg;
  logic [6:0]          pending_band_pairs;
  logic [8:0]          pending_release;
  logic [CFG_BITS-1:0] pending_cfg;

  always_comb begin
    packet_pairs = beat_data[14:8];
    if ((packet_pairs == 7'd0) || (packet_pairs > 7'(MAX_PAIRS))) begin
      packet_pairs = 7'(MAX_PAIRS);
    end
  end

  always_comb begin
    packet_budget = beat_data[25:16];
    if (packet_budget < 10'(MIN_BUDGET)) begin
      packet_budget = 10'(MIN_BUDGET);
    end else if (packet_budget > 10'(TILE_BITS)) begin
      packet_budget = 10'(TILE_BITS);
    end
  end

  assign packet_cfg = {beat_data[94:92],
                       beat_data[90:88],
                       beat_data[86:84],
                       beat_data[82:80],
                       beat_data[72:64],
                       beat_data[56:48],
                       beat_data[40:32],
                       packet_budget};

  // ===========================================================================
  // Band position
  // ===========================================================================

  logic       framed;
  logic [1:0] row;
  logic [5:0] pair;
  logic       band_set;
  logic       taken;
  logic       packet;
  logic       frame_start;
  logic       pixel;
  logic       band_first;
  logic [6:0] band_width;
  logic       row_end;
  logic       completing;
  logic [2:0] completing_ahead;

  // Before the first frame start, packets without FS are dropped too
  assign taken       = beat_valid && beat_ready;
  assign packet      = taken && beat_cfg && (framed || beat_data[0]);
  assign frame_start = packet && beat_data[0];
  assign pixel       = taken && !beat_cfg && framed;

  assign band_first  = (row == 2'd0) && (pair == 6'd0);
  assign band_width  = band_first ? pending_band_pairs : band_pairs[band_set];
  assign row_end     = ({1'b0, pair} == band_width - 7'd1);
  assign completing  = pixel && completing_ahead[0];

  // The beat count and the position agree on the completing beat
  always_ff @(posedge clk) begin
    if (!rst && !scan_mode && pixel) begin
      assert (completing_ahead[0] == (row_end && (row == 2'd3)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framed             <= 1'b0;
      row                <= 2'd0;
      pair               <= 6'd0;
      band_set           <= 1'b0;
      pending_band_pairs <= 7'(MAX_PAIRS);
      pending_release    <= RELEASE_TABLE[(MAX_PAIRS - 1) * TABLE_BITS +: TABLE_BITS];
      pending_cfg        <= '0;
    end else if (packet) begin
      pending_band_pairs <= packet_pairs;
      pending_release    <= RELEASE_TABLE[int'(packet_pairs - 7'd1) * TABLE_BITS +: TABLE_BITS];
      pending_cfg        <= packet_cfg;
      if (frame_start) begin
        framed <= 1'b1;
        row    <= 2'd0;
        pair   <= 6'd0;
      end
    end else if (pixel) begin
      if (!row_end) begin
        pair <= pair + 6'd1;
      end else begin
        pair <= 6'd0;
        row  <= row + 2'd1;
        if (completing) begin
          band_set <= !band_set;
        end
      end
    end
  end

  // Band records, taken from the pending packet at beat 0, with the
  // band's release count
  logic [8:0] band_release;

  always_ff @(posedge clk) begin
    if (pixel && band_first) begin
      band_pairs[band_set] <= pending_band_pairs;
      band_cfg[band_set]   <= pending_cfg;
      band_release         <= pending_release;
    end
  end

  // Line buffer write, word m of the beat into bank m
  assign write_en   = pixel;
  assign write_set  = band_set;
  assign write_addr = {row, pair};
  assign write_data = beat_data;

  // Completion
  always_ff @(posedge clk) begin
    if (rst) begin
      band_done   <= 1'b0;
      band_toggle <= 1'b0;
    end else begin
      band_done   <= completing;
      band_toggle <= band_toggle ^ completing;
    end
  end

  // Completion record. The output buffer counts the latency from the
  // completing beat's edge, so it is told whether that was a clk_quarter
  // edge too.
  always_ff @(posedge clk) begin
    if (completing) begin
      band_done_set       <= band_set;
      band_toggle_release <= band_release;
      band_toggle_aligned <= slot_aligned;
    end
  end

  // ===========================================================================
  // Pacing
  // ===========================================================================

  // Whether the position after this cycle's beat is a band start
  logic       start_after;
  logic [6:0] pending_after;

  assign start_after   = frame_start || (pixel ? completing : band_first);
  assign pending_after = packet ? packet_pairs : pending_band_pairs;

  // Beats left in the band after the registered position, and flags for a
  // band start and for a completing beat at the position or one or two
  // beats after it. P = 64 drops bit 6, so 4 P - 1 wraps to 255.
  logic [7:0] beats_left;
  logic [7:0] left_after;
  logic       at_start;

  assign left_after = start_after ? {pending_after[5:0], 2'b00} - 8'd1
                    : pixel       ? beats_left - 8'd1
                    : beats_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left       <= 8'(4 * MAX_PAIRS - 1);
      at_start         <= 1'b1;
      completing_ahead <= 3'b000;
    end else begin
      beats_left <= left_after;
      at_start   <= start_after;
      for (int k = 0; k < 3; k++) begin
        completing_ahead[k] <= (framed || frame_start) && (left_after == 8'(k));
      end
    end
  end

  // A band narrower than the one before it has a smaller release count, and
  // its tiles leave after that band's last tile. It must then complete late
  // enough for its 2P tiles to follow that tile, with 2 clk_half cycles
  // more for each frame whose buffer writes can make a read wait.
  logic        prev_valid;
  logic [8:0]  prev_release;
  logic [10:0] since_done;
  logic [8:0]  release_after;
  logic        prev_valid_after;
  logic [8:0]  prev_release_after;
  logic [10:0] since_after;
  logic [6:0]  spacing_width;
  logic [5:0]  spacing_margin;
  logic        spacing_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
    end else begin
      prev_valid <= prev_valid_after;
    end
  end

  always_ff @(posedge clk) begin
    prev_release <= prev_release_after;
    since_done   <= since_after;
  end

  assign release_after      = (pixel && band_first) ? pending_release : band_release;
  assign prev_valid_after   = prev_valid || completing;
  assign prev_release_after = completing ? band_release : prev_release;
  assign since_after        = completing ? 11'd1 : (since_done == 11'h7ff) ? since_done : since_done + 11'd1;
  assign spacing_width      = (pixel && band_first) ? pending_band_pairs : band_pairs[band_set];
  assign spacing_margin     = {1'b0, spacing_width[5:3], 1'b0} + 6'd4;

  always_ff @(posedge clk) begin
    spacing_ok <= !prev_valid_after
               || (prev_release_after <= release_after)
               || ({1'b0, since_after} + 12'd2 + {2'b0, release_after, 1'b0}
                   >= {3'b0, spacing_width, 2'b0} + {2'b0, prev_release_after, 1'b0}
                    + {6'b0, spacing_margin});
  end

  // Whether the beat at the registered position, or one or two beats on,
  // may be taken on the edge after next
  logic completing_ok;
  logic ahead_ok [3];
  logic next_set;

  assign completing_ok = completion_window && spacing_ok;
  assign next_set      = !band_set;

  assign ahead_ok[0] = completing_ahead[0] ? completing_ok : at_start ? set_free[band_set] : 1'b1;
  assign ahead_ok[1] = completing_ahead[1] ? completing_ok : completing_ahead[0] ? set_free[next_set] : 1'b1;
  assign ahead_ok[2] = completing_ahead[2] ? completing_ok : completing_ahead[1] ? set_free[next_set] : 1'b1;

  // The beat in the input register moves the position by one, or a frame
  // start sets it to beat 0 of the set being written. A packet on the
  // coming edge may be a frame start, which needs that set free.
  logic stay_ok;
  logic pixel_ok;
  logic packet_ok;
  logic restart_ok;
  logic pace_ok;
  logic in_reset;

  assign restart_ok = set_free[completing_ahead[0] && pixel ? next_set : band_set];

  always_comb begin
    if (frame_start) begin
      stay_ok   = set_free[band_set];
      pixel_ok  = 1'b1;
      packet_ok = set_free[band_set];
    end else if (!framed) begin
      stay_ok   = set_free[band_set];
      pixel_ok  = set_free[band_set];
      packet_ok = set_free[band_set];
    end else if (pixel) begin
      stay_ok   = ahead_ok[1];
      pixel_ok  = ahead_ok[2];
      packet_ok = ahead_ok[1] && restart_ok;
    end else begin
      stay_ok   = ahead_ok[0];
      pixel_ok  = ahead_ok[1];
      packet_ok = ahead_ok[0] && restart_ok;
    end
  end

  // in_valid and in_cfg tell which beat, if any, moves on the coming edge,
  // so that a beat can follow a completing beat with no gap.
  always_comb begin
    if (!(in_valid && in_ready)) begin
      pace_ok = stay_ok;
    end else if (in_cfg) begin
      pace_ok = packet_ok;
    end else begin
      pace_ok = pixel_ok;
    end
  end

  assign in_reset = rst || quarter_reset || reset_request;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= pace_ok;
    end
  end

endmodule
