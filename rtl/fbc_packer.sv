// =============================================================================
// fbc_packer.sv  Gather of finished tiles in tile order
// =============================================================================

module fbc_packer
  import fbc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [1:0]                    quarter_phase,

  // Engines
  input  logic [ENGINES-1:0]            pair_valid,
  output logic [ENGINES-1:0]            send_a,
  output logic [ENGINES-1:0]            send_b,
  input  logic [ENGINES-1:0][511:0]     pair_tile,
  input  logic [ENGINES-1:0]            pair_band_last,
  output logic [ENGINES-1:0]            pair_take,

  // Output buffer, stable from the core edge before each clk_quarter edge
  output logic                          tile_valid,
  output logic                          tile_last,
  output logic [6:0]                    tile_index,
  output logic [7:0]                    tile_count,
  output logic [511:0]                  tile_data
);

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = (ENGINES + GROUP_SIZE - 1) / GROUP_SIZE;

  // One step of the gather in each core cycle of a clk_quarter period:
  // choose, gather within a group, gather the groups, write.
  logic choose_step;
  logic group_step;
  logic packer_step;

  assign choose_step = (quarter_phase == 2'd0);
  assign group_step  = (quarter_phase == 2'd1);
  assign packer_step = (quarter_phase == 2'd2);

  // ===========================================================================
  // Tile order
  // ===========================================================================

  logic [2:0] engine_ptr;
  logic       second;
  logic       chosen;
  logic [2:0] chosen_engine;
  logic       chosen_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_ptr <= 3'd0;
      second     <= 1'b0;
      chosen     <= 1'b0;
      pair_take  <= '0;
    end else begin
      pair_take <= '0;
      if (choose_step) begin
        chosen <= pair_valid[engine_ptr];
        if (pair_valid[engine_ptr]) begin
          second <= !second;
          if (second) begin
            engine_ptr            <= (engine_ptr == 3'(ENGINES - 1)) ? 3'd0 : engine_ptr + 3'd1;
            pair_take[engine_ptr] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose_step) begin
      chosen_engine <= engine_ptr;
      chosen_second <= second;
    end
  end

  // One select for each tile, all low in a period with no tile. The engines
  // apply them, so each sends zero unless its tile is chosen.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_a <= '0;
      send_b <= '0;
    end else if (choose_step) begin
      for (int e = 0; e < ENGINES; e++) begin
        send_a[e] <= pair_valid[engine_ptr] && (engine_ptr == 3'(e)) && !second;
        send_b[e] <= pair_valid[engine_ptr] && (engine_ptr == 3'(e)) && second;
      end
    end
  end

  // ===========================================================================
  // Stage 1, one register for each group of engines
  // ===========================================================================

  // A group register loads zero when the tile comes from another group, so
  // that both stages are an OR with no select.
  logic [GROUPS-1:0][511:0] group_tile;
  logic                     group_valid;
  logic                     group_last;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int SIZE  = (ENGINES - FIRST < GROUP_SIZE) ? ENGINES - FIRST : GROUP_SIZE;

    logic         group_clk;
    logic [511:0] group_next;
    logic [511:0] group_q;

    always_comb begin
      group_next = '0;
      for (int i = 0; i < SIZE; i++) begin
        group_next = group_next | pair_tile[FIRST + i];
      end
    end

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_step && chosen),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= group_next;
    end

    assign group_tile[g] = group_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (group_step) begin
      group_valid <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (group_step) begin
      group_last <= chosen_second && pair_band_last[chosen_engine];
    end
  end

  // ===========================================================================
  // Stage 2, the packer register
  // ===========================================================================

  logic         packer_clk;
  logic [511:0] packer_next;

  always_comb begin
    packer_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      packer_next = packer_next | group_tile[g];
    end
  end

  fbc_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_step && group_valid),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    tile_data <= packer_next;
  end

  // Buffer slot of the tile, and the tiles written once it is in
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
      tile_last  <= 1'b0;
      tile_index <= 7'd0;
      tile_count <= 8'd0;
    end else if (packer_step) begin
      tile_valid <= group_valid;
      tile_last  <= group_last;
      if (group_valid) begin
        tile_index <= tile_count[6:0];
        tile_count <= tile_count + 8'd1;
      end
    end
  end

endmodule
