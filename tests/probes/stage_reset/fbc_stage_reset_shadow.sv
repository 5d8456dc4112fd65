// =============================================================================
// fbc_stage_reset_shadow.sv  Shadow of stage_last without its reset
// =============================================================================

package fbc_stage_reset_tally;

  localparam int ENGINES = fbc_pkg::ENGINES;

  int engines;
  int engine_cycles;
  int transfers;
  int reset_edges;
  int resets       [0:ENGINES-1];
  int mid_tile     [0:ENGINES-1];
  int in_flight    [0:ENGINES-1];
  int reset_moves  [0:ENGINES-1];
  int differ_reset [0:ENGINES-1];
  int stage_hit    [2:6];
  int differ_run;
  int flush_max;
  int reset_min = 1 << 30;

endpackage

// =============================================================================
// Engine side
// =============================================================================

module fbc_stage_reset_shadow (
  input logic       clk,
  input logic       rst,
  input logic       active,
  input logic [5:0] slot,
  input logic [6:2] stage_last
);

  import fbc_stage_reset_tally::*;

  logic [6:2] shadow_last;
  logic [6:2] mutant_last;
  logic       started;
  logic       rst_seen;
  int         engine;
  int         reset_length;
  int         flush_edges;
  bit         flushing;

  // Up to the first reset the mutant runs as the RTL, so the shadow takes
  // the tags there. A two-state start would otherwise draw it apart.
  assign mutant_last = (started === 1'b1) ? shadow_last : stage_last;

  always_ff @(posedge clk) begin
    shadow_last <= {mutant_last[5:2], active && (slot == 6'd63)};
    if (rst === 1'b1) begin
      started <= 1'b1;
    end
  end

  initial begin
    engine = fbc_stage_reset_pick::engine_of($sformatf("%m"));
    started = 1'b0;
    rst_seen = 1'b0;
    flushing = 1'b0;
    engines++;
  end

  // Counts, from the values ahead of each edge
  always @(posedge clk) begin
    engine_cycles++;

    if (rst === 1'b1) begin
      reset_edges++;
      if ((started === 1'b1) && (mutant_last !== stage_last)) begin
        differ_reset[engine]++;
      end

      // First reset edge: what the mutant keeps moving
      if (rst_seen !== 1'b1) begin
        resets[engine]++;
        reset_length = 0;
        flush_edges = 0;
        flushing = 1'b1;
        if (active === 1'b1) begin
          mid_tile[engine]++;
        end
        if ((|{mutant_last[5:2], active && (slot == 6'd63)}) === 1'b1) begin
          in_flight[engine]++;
          for (int s = 6; s >= 2; s--) begin
            if ((s == 2) ? ((active && (slot == 6'd63)) === 1'b1) : (mutant_last[s - 1] === 1'b1)) begin
              stage_hit[s]++;
            end
          end
        end
      end
      reset_length++;

      if ((reset_length > 1) && (mutant_last[6] === 1'b1)) begin
        reset_moves[engine]++;
      end
      if (flushing) begin
        flush_edges++;
        if ({mutant_last[5:2], active && (slot == 6'd63)} === 5'd0) begin
          flushing = 1'b0;
          if (flush_edges > flush_max) begin
            flush_max = flush_edges;
          end
        end
      end
    end else begin
      if (rst_seen === 1'b1) begin
        if (reset_length < reset_min) begin
          reset_min = reset_length;
        end
        if (flushing) begin
          flush_max = 1 << 30;
          flushing = 1'b0;
        end
      end
      if ((started === 1'b1) && (mutant_last !== stage_last)) begin
        differ_run++;
      end
      if (stage_last[6] === 1'b1) begin
        transfers++;
      end
    end

    rst_seen = rst;
  end

endmodule

// =============================================================================
// Block side
// =============================================================================

module fbc_stage_reset_report;

  import fbc_stage_reset_tally::*;

  final begin
    int all_resets;
    int all_flight;
    int all_moves;
    int all_differ;
    all_resets = 0;
    all_differ = 0;
    all_flight = 0;
    all_moves = 0;
    for (int e = 0; e < ENGINES; e++) begin
      all_resets += resets[e];
      all_flight += in_flight[e];
      all_moves += reset_moves[e];
      all_differ += differ_reset[e];
    end
    $display("STAGE_RESET engines %0d engine_cycles %0d transfers %0d reset_edges %0d resets %0d mid_tile %0d in_flight %0d reset_moves %0d e7_resets %0d e7_mid_tile %0d e7_in_flight %0d e7_reset_moves %0d at_stage %0d/%0d/%0d/%0d/%0d differ_reset %0d e7_differ_reset %0d differ_run %0d flush_max %0d reset_min %0d",
             engines, engine_cycles, transfers, reset_edges, all_resets, mid_tile.sum(), all_flight, all_moves,
             resets[7], mid_tile[7], in_flight[7], reset_moves[7],
             stage_hit[2], stage_hit[3], stage_hit[4], stage_hit[5], stage_hit[6],
             all_differ, differ_reset[7], differ_run, flush_max, reset_min);
  end

endmodule

bind fbc_engine fbc_stage_reset_shadow u_stage_reset_shadow (
  .clk        (clk),
  .rst        (rst),
  .active     (active),
  .slot       (slot),
  .stage_last (stage_last)
);

bind fbc fbc_stage_reset_report u_stage_reset_report ();
