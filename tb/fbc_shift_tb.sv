// =============================================================================
// fbc_shift_tb.sv  Shift mode entered with a band in flight
// =============================================================================

`timescale 1ns/1ps

module fbc_shift_tb;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  localparam int  WIDTH          = 8;
  localparam int  BAND_BEATS     = 4 * WIDTH;
  localparam int  TILE_BEATS     = 2 * WIDTH;
  localparam int  BUDGET         = 512;
  localparam int  NEVER          = 32'h3fffffff;

  localparam int  RESET_EDGES    = 8;
  localparam int  SYNC_DELAY     = 8;
  localparam int  RELEASE_EDGES  = 34;
  localparam int  QUIET_EDGES    = 16;
  localparam int  READY_SLACK    = 10;
  localparam int  FLIGHT_EDGES   = 150;
  localparam int  MODE_PERIODS   = 4;
  localparam int  SHIFT_CYCLES   = 256;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Scan test with capture, each count drawn from the seed
  localparam int  HOLD_MIN       = 100;
  localparam int  HOLD_SPAN      = 101;
  localparam int  LOAD_MIN       = 20;
  localparam int  LOAD_SPAN      = 41;
  localparam int  CAPTURE_MAX    = 4;
  localparam int  RESET_MIN      = 4;

  localparam int  SEND_LIMIT     = 400;
  localparam int  TILE_LIMIT     = 2000;
  localparam int  TAIL_EDGES     = 400;
  localparam real TIME_LIMIT_NS  = 50000.0;
  localparam int  MAX_ERRORS     = 8;

  // Output capture
  localparam int  CAPTURE_NONE      = 0;
  localparam int  CAPTURE_REFERENCE = 1;
  localparam int  CAPTURE_FLIGHT    = 2;
  localparam int  CAPTURE_RESULT    = 3;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk_core;
  logic         clk_scan;
  logic         rst_n;
  logic         div_sync;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         in_valid;
  logic         in_cfg;
  logic [511:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [511:0] out_data;
  logic         out_ready;

  fbc dut (
    .clk_core  (clk_core),
    .clk_scan  (clk_scan),
    .rst_n     (rst_n),
    .div_sync  (div_sync),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  real         period_ns = 0.9;
  int          seed;
  int          core_runs;
  int          capture;
  int unsigned random_state;
  bit          core_enable = 1'b1;
  bit          settings_done = 1'b0;

  // Bench divided clocks, counted from the last sync
  int   edge_count = 0;
  int   e0 = NEVER;
  int   quiet_from = NEVER;
  int   sequence_end = NEVER;
  bit   ports_live = 1'b0;
  bit   half_edge;
  bit   quarter_edge;
  bit   beat_moved;
  bit   ready_seen;
  event edge_done;

  // Output beats
  int           capture_mode = CAPTURE_NONE;
  logic [511:0] reference_data [0:TILE_BEATS-1];
  logic         reference_last [0:TILE_BEATS-1];
  int           reference_count;
  logic [511:0] result_data [0:TILE_BEATS-1];
  logic         result_last [0:TILE_BEATS-1];
  int           result_count;
  int           flight_beats;
  bit           flight_last_seen;

  // Run control
  int    error_count = 0;
  string first_error;
  int    scan_ones;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void report_error(input string text);
    error_count = error_count + 1;
    if (error_count == 1) begin
      first_error = text;
    end
    $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s", first_error);
      $fatal(1, "too many errors");
    end
  endfunction

  task automatic stop_fail(input string text);
    $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
    if (error_count == 0) begin
      first_error = text;
    end
    $display("BENCH FAIL: %s", first_error);
    $fatal(1, "bench stopped");
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ===========================================================================
  // Band contents
  // ===========================================================================

  // FS packet with P = 8, a full budget and a spread of exponents
  function automatic logic [511:0] packet_beat();
    logic [511:0] data;
    data        = '0;
    data[0]     = 1'b1;
    data[14:8]  = 7'(WIDTH);
    data[25:16] = 10'(BUDGET);
    data[40:32] = 9'd6;
    data[56:48] = 9'd24;
    data[72:64] = 9'd80;
    data[82:80] = 3'd0;
    data[86:84] = 3'd1;
    data[90:88] = 3'd2;
    data[94:92] = 3'd4;
    return data;
  endfunction

  // Gradients with a little hashed noise, and a step in blue inside each
  // tile of the right half that lifts its activity to class 2 or 3
  function automatic logic [511:0] pixel_beat(input int index);
    logic [511:0] data;
    int unsigned  hash;
    int           row;
    int           column;
    int           step;
    row = index / WIDTH;
    for (int word = 0; word < 16; word++) begin
      column = 16 * (index % WIDTH) + word;
      hash = (column * 32'h9e3779b1) ^ (row * 32'h85ebca6b) ^ 32'h27d4eb2f;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2c1b3c6d;
      hash = hash ^ (hash >> 12);
      step = (column < 64 || column % 8 < 4) ? 0 : (column < 96) ? 30 : 100;
      data[32*word +: 8]      = 8'(3 * column + 5 * row + (hash & 32'h03));
      data[32*word + 8 +: 8]  = 8'(200 - 2 * column + ((hash >> 8) & 32'h01));
      data[32*word + 16 +: 8] = 8'(40 + row + step);
      data[32*word + 24 +: 8] = 8'(255);
    end
    return data;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk_core rises only in its own slots. A stop or a restart then never
  // shortens a high or a low phase.
  initial begin
    clk_core = 1'b0;
    wait (settings_done);
    forever begin
      #(period_ns / 2.0);
      clk_core = core_enable;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ===========================================================================
  // Port sampling on every core edge
  // ===========================================================================

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    half_edge = ports_live && (((edge_count - e0) & 1) == 0);
    quarter_edge = ports_live && (((edge_count - e0) & 3) == 0);
    beat_moved = 1'b0;

    // Quiet through the reset sequence
    if (edge_count >= quiet_from && edge_count <= sequence_end) begin
      if (in_ready === 1'b1) begin
        report_error("in_ready is high during the reset sequence");
      end
      if (out_valid === 1'b1) begin
        report_error("out_valid is high during the reset sequence");
      end
    end

    if (ports_live) begin
      if ($isunknown(in_ready)) begin
        report_error("in_ready is unknown after the reset sequence");
      end
      if ($isunknown(out_valid)) begin
        report_error("out_valid is unknown after the reset sequence");
      end

      // Compositor
      if (half_edge) begin
        if (in_ready === 1'b1) begin
          ready_seen = 1'b1;
        end
        beat_moved = in_valid && (in_ready === 1'b1);
      end
      if (!ready_seen && edge_count == sequence_end + READY_SLACK) begin
        report_error($sformatf("in_ready did not rise by edge %0d", edge_count));
      end

      // Memory port
      if (quarter_edge && out_valid === 1'b1 && out_ready) begin
        take_beat();
      end
    end

    -> edge_done;
  end

  task automatic take_beat();
    int index;
    if ($isunknown(out_last) || $isunknown(out_data)) begin
      report_error("an output beat holds unknown bits");
    end
    case (capture_mode)
      CAPTURE_REFERENCE: begin
        index = reference_count;
        reference_count = reference_count + 1;
        if (index >= TILE_BEATS) begin
          report_error($sformatf("reference band: output beat %0d beyond its %0d tiles", index, TILE_BEATS));
        end else begin
          reference_data[index] = out_data;
          reference_last[index] = out_last;
        end
      end
      CAPTURE_FLIGHT: begin
        flight_beats = flight_beats + 1;
        if (out_last === 1'b1) begin
          flight_last_seen = 1'b1;
        end
      end
      CAPTURE_RESULT: begin
        index = result_count;
        result_count = result_count + 1;
        if (index >= TILE_BEATS) begin
          report_error($sformatf("resent band: output beat %0d beyond its %0d tiles", index, TILE_BEATS));
        end else begin
          result_data[index] = out_data;
          result_last[index] = out_last;
        end
      end
      default: begin
        report_error("output beat with no band sent");
      end
    endcase
  endtask

  // ===========================================================================
  // Scenario steps
  // ===========================================================================

  task automatic next_edge();
    @(edge_done);
    #(period_ns / 4.0);
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target) begin
      next_edge();
    end
  endtask

  task automatic next_half_edge();
    do begin
      next_edge();
    end while (!half_edge);
  endtask

  // Mode pins change only in the low phase of clk_core, so a running core
  // clock leaves the clock muxes without a partial pulse.
  task automatic wait_periods(input int periods);
    #(periods * period_ns);
    if (core_enable) begin
      @(negedge clk_core);
      #(period_ns / 4.0);
    end
  endtask

  // rst_n low from now for the given core edges, then the release and a
  // sync at E0
  task automatic reset_and_sync(input int reset_edges);
    int fall;
    ports_live = 1'b0;
    ready_seen = 1'b0;
    rst_n = 1'b0;
    fall = edge_count;
    quiet_from = fall + QUIET_EDGES;
    sequence_end = NEVER;
    wait_edge(fall + reset_edges);
    rst_n = 1'b1;
    e0 = edge_count + SYNC_DELAY;
    sequence_end = e0 + RELEASE_EDGES;
    wait_edge(e0 - 1);
    div_sync = 1'b1;
    wait_edge(e0 + 1);
    div_sync = 1'b0;
    wait_edge(sequence_end);
    ports_live = 1'b1;
    $display("rst_n low after edge %0d, sync at edge %0d, sequence ends at %0d", fall, e0, sequence_end);
  endtask

  // FS packet and the band's pixel beats at full rate
  task automatic send_band(input string name, output int packet_edge, output int complete_edge);
    int index;
    int start;
    index = 0;
    start = edge_count;
    packet_edge = NEVER;
    complete_edge = NEVER;
    next_half_edge();
    while (index <= BAND_BEATS) begin
      in_valid = 1'b1;
      in_cfg = index == 0;
      in_data = (index == 0) ? packet_beat() : pixel_beat(index - 1);
      next_half_edge();
      if (beat_moved) begin
        if (index == 0) begin
          packet_edge = edge_count;
        end
        index = index + 1;
      end
      if (edge_count - start > SEND_LIMIT) begin
        stop_fail($sformatf("%s: %0d of %0d beats taken in %0d core cycles", name, index, BAND_BEATS + 1, SEND_LIMIT));
      end
    end
    complete_edge = edge_count;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_data = '0;
    $display("%s: packet taken at edge %0d, completing beat at %0d", name, packet_edge, complete_edge);
  endtask

  // Waits for the band's tiles, then a tail in which no further beat may come
  task automatic wait_tiles(input string name, input int complete_edge, ref int count);
    while (count < TILE_BEATS) begin
      next_edge();
      if (edge_count - complete_edge > TILE_LIMIT) begin
        stop_fail($sformatf("%s: %0d of %0d output beats within %0d core cycles", name, count, TILE_BEATS, TILE_LIMIT));
      end
    end
    $display("%s: last output beat by edge %0d", name, edge_count);
    repeat (TAIL_EDGES) begin
      next_edge();
    end
  endtask

  task automatic pulse_scan(input int cycles);
    scan_ones = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 16'(next_random());
      scan_ones = scan_ones + $countones(scan_in);
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      clk_scan = 1'b0;
    end
  endtask

  // Shift mode with rst_n high, clk_core stopped or running
  task automatic shift();
    #(period_ns / 2.0);
    ports_live = 1'b0;
    capture_mode = CAPTURE_NONE;
    clk_scan = 1'b0;
    rst_n = 1'b1;
    if (core_runs == 0) begin
      core_enable = 1'b0;
    end
    $display("shift entry at %0.3f ns after edge %0d, clk_core %s", $realtime, edge_count, core_runs ? "running" : "stopped");

    wait_periods(MODE_PERIODS);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    wait_periods(MODE_PERIODS);

    pulse_scan(SHIFT_CYCLES);
    $display("shifted %0d clk_scan cycles, %0d ones on scan_in", SHIFT_CYCLES, scan_ones);

    wait_periods(MODE_PERIODS);
    scan_en = 1'b0;
    wait_periods(MODE_PERIODS);
    scan_mode = 1'b0;
    wait_periods(MODE_PERIODS);
    core_enable = 1'b1;
    next_edge();
    $display("shift exit, clk_core on from edge %0d", edge_count);
  endtask

  // Shift, capture and shift again with rst_n high. Both clocks are stopped
  // at every change of a mode pin, and clk_core runs only beside clk_scan
  // when +core_runs=1 asks for it.
  task automatic scan_test(input int load, input int pulses, input int unload);
    #(period_ns / 2.0);
    ports_live = 1'b0;
    capture_mode = CAPTURE_NONE;
    clk_scan = 1'b0;
    rst_n = 1'b1;
    core_enable = 1'b0;
    $display("scan test entry at %0.3f ns after edge %0d, clk_core %s beside clk_scan", $realtime, edge_count, core_runs ? "running" : "stopped");

    // Load
    wait_periods(MODE_PERIODS);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    wait_periods(MODE_PERIODS);
    scan_burst(load);
    $display("shifted %0d clk_scan cycles, %0d ones on scan_in", load, scan_ones);

    // Capture
    wait_periods(MODE_PERIODS);
    scan_en = 1'b0;
    wait_periods(MODE_PERIODS);
    scan_burst(pulses);
    $display("captured on %0d clk_scan cycles", pulses);

    // Unload
    wait_periods(MODE_PERIODS);
    scan_en = 1'b1;
    wait_periods(MODE_PERIODS);
    scan_burst(unload);
    $display("shifted %0d clk_scan cycles, %0d ones on scan_in", unload, scan_ones);

    // Back to function mode
    wait_periods(MODE_PERIODS);
    scan_en = 1'b0;
    wait_periods(MODE_PERIODS);
    scan_mode = 1'b0;
    wait_periods(MODE_PERIODS);
    core_enable = 1'b1;
    next_edge();
    $display("scan test exit, clk_core on from edge %0d", edge_count);
  endtask

  task automatic scan_burst(input int cycles);
    core_enable = core_runs != 0;
    pulse_scan(cycles);
    core_enable = 1'b0;
  endtask

  // ===========================================================================
  // Scenario
  // ===========================================================================

  task automatic read_settings();
    string text;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_runs=%s", text) || !(text == "0" || text == "1")) begin
      $display("BENCH FAIL: +core_runs=0 or +core_runs=1 must be given");
      $fatal(1, "no core_runs");
    end
    core_runs = (text == "1") ? 1 : 0;
    if (!$value$plusargs("capture=%s", text)) begin
      text = "0";
    end
    if (!(text == "0" || text == "1")) begin
      $display("BENCH FAIL: +capture=%s, 0 or 1 expected", text);
      $fatal(1, "bad capture");
    end
    capture = (text == "1") ? 1 : 0;
    if (period_ns < 0.1 || period_ns > 100.0) begin
      $display("BENCH FAIL: +period_ns=%f is out of range", period_ns);
      $fatal(1, "bad period");
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 32'h1234567;
    end
    $display("run core_runs %0d capture %0d seed %0d period %0.3f ns engines %0d", core_runs, capture, seed, period_ns, fbc_pkg::ENGINES);
  endtask

  task automatic check_reference();
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      if (reference_last[beat] !== (beat == TILE_BEATS - 1)) begin
        report_error($sformatf("reference band: beat %0d has out_last %b", beat, reference_last[beat]));
      end
      if (reference_data[beat][0] !== 1'b1 || reference_data[beat][3:2] !== 2'b10) begin
        report_error($sformatf("reference band: beat %0d header %b is not a tile", beat, reference_data[beat][3:0]));
      end
    end
  endtask

  task automatic compare_result();
    int differ;
    differ = 0;
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      if (result_data[beat] !== reference_data[beat] || result_last[beat] !== reference_last[beat]) begin
        differ = differ + 1;
        if (differ <= 3) begin
          report_error($sformatf("resent band: beat %0d differs from the reference (out_last %b, %b)", beat, result_last[beat], reference_last[beat]));
        end
      end
    end
    $display("resent band: %0d of %0d beats equal to the reference", TILE_BEATS - differ, TILE_BEATS);
  endtask

  initial begin
    int packet_edge;
    int complete_edge;
    int hold;
    int load;
    int pulses;
    int unload;

    rst_n = 1'b0;
    div_sync = 1'b0;
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    read_settings();
    settings_done = 1'b1;

    // Reference band in function mode
    next_edge();
    reset_and_sync(RESET_EDGES);
    reference_count = 0;
    capture_mode = CAPTURE_REFERENCE;
    send_band("reference band", packet_edge, complete_edge);
    wait_tiles("reference band", complete_edge, reference_count);
    check_reference();

    // Band in flight, then shift or a whole scan test
    flight_beats = 0;
    flight_last_seen = 1'b0;
    capture_mode = CAPTURE_FLIGHT;
    send_band("band in flight", packet_edge, complete_edge);
    if (capture) begin
      hold = HOLD_MIN + int'(next_random() % HOLD_SPAN);
      load = LOAD_MIN + int'(next_random() % LOAD_SPAN);
      pulses = 1 + int'(next_random() % CAPTURE_MAX);
      unload = LOAD_MIN + int'(next_random() % LOAD_SPAN);
      $display("scan test: %0d core cycles after the packet, shift %0d, capture %0d, shift %0d", hold, load, pulses, unload);
      // The band completes about 104 core cycles after its packet, so the
      // shortest holds start the test right after the completing beat.
      wait_edge(packet_edge + hold);
    end else begin
      if (complete_edge >= packet_edge + FLIGHT_EDGES) begin
        stop_fail($sformatf("band in flight: not complete %0d core cycles after its packet", FLIGHT_EDGES));
      end
      wait_edge(packet_edge + FLIGHT_EDGES);
    end
    if (flight_last_seen) begin
      stop_fail("the band in flight left the block before the shift");
    end
    $display("band in flight: %0d of %0d tiles out before the shift", flight_beats, TILE_BEATS);
    if (capture) begin
      scan_test(load, pulses, unload);
      reset_and_sync(RESET_MIN);
    end else begin
      shift();
      reset_and_sync(RESET_EDGES);
    end

    // Back in function mode, the same band again
    result_count = 0;
    capture_mode = CAPTURE_RESULT;
    send_band("resent band", packet_edge, complete_edge);
    wait_tiles("resent band", complete_edge, result_count);
    compare_result();

    $display("FIGURE tiles_out_before_shift %0d", flight_beats);
    if (error_count > 0) begin
      $display("BENCH FAIL: %s", first_error);
      $fatal(1, "%0d errors", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    stop_fail($sformatf("time-out at %0.1f ns", TIME_LIMIT_NS));
  end

endmodule
