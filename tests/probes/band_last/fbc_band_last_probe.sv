// =============================================================================
// fbc_band_last_probe.sv  Shadow tag of the inverted row-3 compare
// =============================================================================

package fbc_band_last_tally;

  int engines;
  int engine_cycles;
  int late_differ;
  int transfers;
  int load_differ;
  int tags_set;
  int overwritten;
  int pair_differ;
  int selects;
  int last_selects;
  int select_differ;
  int shadow_from_row [0:3];
  int row3_offset_min = 1 << 30;
  int row3_offset_max;
  int row1_margin_min = 1 << 30;

endpackage

// =============================================================================
// Engine side
// =============================================================================

module fbc_band_last_shadow (
  input logic       clk,
  input logic       done_clk,
  input logic       rst,
  input logic       row_capture,
  input logic [1:0] bus_index,
  input logic       cfg_band_last,
  input logic       band_last_late,
  input logic       transfer,
  input logic       pair_band_last,
  input logic       send_b
);

  import fbc_band_last_tally::*;

  logic       load;
  logic       shadow_late;
  logic       shadow_pair;
  logic [1:0] shadow_row;
  logic       select_seen;
  int         edge_number;
  int         row3_edge;
  int         transfer_edge;
  bit         transfer_open;

  // FBC_BAND_LAST_WRONG inverts the whole condition instead, so that the
  // tag follows cfg_band_last and a next row 0 reaches the transfer.
`ifdef FBC_BAND_LAST_WRONG
  assign load = !(row_capture && (bus_index == 2'd3));
`else
  assign load = row_capture && !(bus_index == 2'd3);
`endif

  // Mutant copies
  always_ff @(posedge clk) begin
    if (load) begin
      shadow_late <= cfg_band_last;
      shadow_row  <= bus_index;
    end
    select_seen <= send_b;
  end

  always_ff @(posedge done_clk) begin
    shadow_pair <= shadow_late;
  end

  initial begin
    engines++;
  end

  // Counts, from the values ahead of each edge
  always @(posedge clk) begin
    edge_number++;
    engine_cycles++;

    if (shadow_late !== band_last_late) begin
      late_differ++;
    end
    if (shadow_pair !== pair_band_last) begin
      pair_differ++;
    end

    if (transfer && !rst) begin
      transfers++;
      shadow_from_row[shadow_row]++;
      if (shadow_late !== band_last_late) begin
        load_differ++;
      end
      if (band_last_late === 1'b1) begin
        tags_set++;
      end
      if (cfg_band_last !== band_last_late) begin
        overwritten++;
      end
      if (edge_number - row3_edge < row3_offset_min) begin
        row3_offset_min = edge_number - row3_edge;
      end
      if (edge_number - row3_edge > row3_offset_max) begin
        row3_offset_max = edge_number - row3_edge;
      end
      transfer_edge = edge_number;
      transfer_open = 1'b1;
    end

    if (row_capture && !rst) begin
      if (bus_index == 2'd3) begin
        row3_edge = edge_number;
      end
      if ((bus_index == 2'd1) && transfer_open) begin
        if (edge_number - transfer_edge < row1_margin_min) begin
          row1_margin_min = edge_number - transfer_edge;
        end
        transfer_open = 1'b0;
      end
    end
    if (rst) begin
      transfer_open = 1'b0;
    end

    // The packer's group step samples the tag on the edge after send_b rises
    if (send_b && !select_seen && !rst) begin
      selects++;
      if (pair_band_last === 1'b1) begin
        last_selects++;
      end
      if (shadow_pair !== pair_band_last) begin
        select_differ++;
      end
    end
  end

endmodule

// =============================================================================
// Block side
// =============================================================================

module fbc_band_last_report;

  import fbc_band_last_tally::*;

  final begin
    $display("BAND_LAST engines %0d engine_cycles %0d late_differ %0d transfers %0d load_differ %0d pair_differ %0d selects %0d select_differ %0d tags_set %0d last_selects %0d overwritten %0d from_row %0d/%0d/%0d/%0d row3_offset %0d..%0d row1_margin %0d",
             engines, engine_cycles, late_differ, transfers, load_differ, pair_differ, selects, select_differ,
             tags_set, last_selects, overwritten,
             shadow_from_row[0], shadow_from_row[1], shadow_from_row[2], shadow_from_row[3],
             row3_offset_min, row3_offset_max, row1_margin_min);
  end

endmodule

bind fbc_engine fbc_band_last_shadow u_band_last_shadow (
  .clk            (clk),
  .done_clk       (done_clk),
  .rst            (rst),
  .row_capture    (row_capture),
  .bus_index      (bus_index),
  .cfg_band_last  (cfg_band_last),
  .band_last_late (band_last_late),
  .transfer       (transfer),
  .pair_band_last (pair_band_last),
  .send_b         (send_b)
);

bind fbc fbc_band_last_report u_band_last_report ();
