// =============================================================================
// fbc_stage_reset_inject.sv  Bench resets timed on engine 7's slot
// =============================================================================

// +stage_reset_slot=S calls the testbench's own pulse_reset so that the
// first reset edge samples engine 7 at slot S of a pair. S from 64 on counts
// the edges behind slot 63, while the engine waits for its next row 0.
// +stage_resets=N resets (4 unless given) are made, each once the stream
// has resumed and a band has passed, as in the bench's reset test.
module fbc_stage_reset_inject (
  input logic       clk_core,
  input logic       rst,
  input logic       active,
  input logic [5:0] slot
);

  // rst_n passes two synchronizer flops and core_reset_q, so the first edge
  // that samples rst high is the fourth behind the call.
  localparam int LEAD = 3;

  int target;
  int count;
  int made;
  int since_last;
  int position;
  int edge_number;
  bit armed;
  bit rst_seen;

  function automatic int engine_position();
    if (active === 1'b1) begin
      since_last = (slot == 6'd63) ? 0 : -1;
      return int'(slot);
    end
    if (since_last >= 0) begin
      since_last++;
      return 64 + since_last - 1;
    end
    return -1;
  endfunction

  initial begin
    made = 0;
    armed = 1'b0;
    since_last = -1;
    if ($value$plusargs("stage_reset_slot=%d", target)) begin
      if (!$value$plusargs("stage_resets=%d", count)) begin
        count = 4;
      end
      wait (fbc_tb.setup_done);
      repeat (count) begin
        fbc_tb.wait_resumed();
        while (fbc_tb.bands_since_resume < 1 || !fbc_tb.all_high) begin
          fbc_tb.next_edge();
        end
        since_last = -1;
        position = engine_position();
        while (position != target - LEAD) begin
          fbc_tb.next_edge();
          position = engine_position();
        end
        if (fbc_tb.in_index + 64 >= fbc_tb.in_length) begin
          break;
        end
        made++;
        armed = 1'b1;
        fbc_tb.pulse_reset();
      end
      $display("STAGE_RESET_INJECT slot %0d resets %0d of %0d", target, made, count);
    end
  end

  // Engine 7 as the first reset edge samples it
  always @(posedge clk_core) begin
    edge_number++;
    if (armed && (rst === 1'b1) && (rst_seen !== 1'b1)) begin
      $display("STAGE_RESET_INJECT edge %0d engine 7 active %b slot %0d", edge_number, active, slot);
      armed = 1'b0;
    end
    rst_seen = rst;
  end

endmodule

bind fbc fbc_stage_reset_inject u_stage_reset_inject (
  .clk_core (clk_core),
  .rst      (core_reset),
  .active   (engine[7].u_engine.active),
  .slot     (engine[7].u_engine.slot)
);
