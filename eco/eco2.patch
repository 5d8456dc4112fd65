--- a/model/check_model.py
+++ b/model/check_model.py
@@ -149,7 +149,7 @@
     cfg2, p2, fs2 = fbc.parse_config(fbc.make_config(400, 300, 301, 302, [1, 2, 3, 7], 57, 1, reserved))
     expect((cfg2, p2, fs2) == (cfg, p, fs), "reserved bits change the packet")
 
-    for raw, want in [(0, 64), (1, 1), (63, 63), (64, 64), (65, 64), (127, 64)]:
+    for raw, want in [(0, None), (1, 1), (63, 63), (64, 64), (65, 64), (127, 64)]:
         got = fbc.parse_config(fbc.make_config(p=raw))[1]
         expect(got == want, f"P field {raw} gives {got}")
     for raw, want in [(0, 348), (347, 348), (348, 348), (400, 400), (512, 512), (513, 512), (1023, 512)]:
@@ -381,6 +381,114 @@
 
 
 # -----------------------------------------------------------------------------
+# Stripe width with P = 0
+# -----------------------------------------------------------------------------
+
+def stripe(stream):
+    """(frame, P, tables) of every band the model completes."""
+    trace = []
+    fbc.run_stream(stream, trace)
+    return [(entry["frame"], entry["p"], entry["cfg"]) for entry in trace if entry["tile"] == 0]
+
+
+def expect_stripe(label, stream, expected):
+    got = stripe(stream)
+    widths = [(frame, p) for frame, p, _ in got]
+    want = [(frame, p) for frame, p, _ in expected]
+    expect(widths == want, f"{label}: bands (frame, P) {widths}, expected {want}")
+    expect(got == expected, f"{label}: a band has the wrong tables")
+
+
+@check
+def stripe_reset(args):
+    rng = gen_cases.Rng(4001)
+
+    # FS with P = 0 as the first packet, then tables alone between bands
+    stream = [packet(CFG_A, p=0, fs=1)] + pixel_beats(rng, 256) + [packet(CFG_B, p=0)] + pixel_beats(rng, 256)
+    expect_stripe("P = 0 after reset", stream, [(0, 64, CFG_A), (0, 64, CFG_B)])
+
+    # P = 0 between bands keeps the width in force
+    stream = ([packet(CFG_A, p=3, fs=1)] + pixel_beats(rng, 12) + [packet(CFG_B, p=0)] + pixel_beats(rng, 12)
+              + [packet(CFG_C, p=0)] + pixel_beats(rng, 12))
+    expect_stripe("P = 0 after P = 3", stream, [(0, 3, CFG_A), (0, 3, CFG_B), (0, 3, CFG_C)])
+    return "64 after reset, then the width in force"
+
+
+@check
+def stripe_pending(args):
+    rng = gen_cases.Rng(4002)
+
+    # P = 32 and then P = 0 in the same gap between bands
+    stream = ([packet(CFG_A, p=4, fs=1)] + pixel_beats(rng, 16) + [packet(CFG_B, p=32), packet(CFG_C, p=0)]
+              + pixel_beats(rng, 128))
+    expect_stripe("P = 0 after pending P = 32", stream, [(0, 4, CFG_A), (0, 32, CFG_C)])
+    return "the pending P = 32 holds"
+
+
+@check
+def stripe_band_start(args):
+    rng = gen_cases.Rng(4003)
+
+    # P = 32 arrives inside a band, P = 0 at the start of the next one
+    stream = ([packet(CFG_A, p=2, fs=1)] + pixel_beats(rng, 3) + [packet(CFG_B, p=32)] + pixel_beats(rng, 5)
+              + [packet(CFG_C, p=0)] + pixel_beats(rng, 128) + pixel_beats(rng, 128))
+    expect_stripe("P = 0 at band start", stream, [(0, 2, CFG_A), (0, 32, CFG_C), (0, 32, CFG_C)])
+    return "the band counts 128 beats at P = 32"
+
+
+@check
+def stripe_frame_start(args):
+    rng = gen_cases.Rng(4004)
+
+    # FS with P = 0 inside a band, with P = 32 pending
+    stream = ([packet(CFG_A, p=2, fs=1)] + pixel_beats(rng, 8) + pixel_beats(rng, 3) + [packet(CFG_B, p=32)]
+              + pixel_beats(rng, 2) + [packet(CFG_C, p=0, fs=1)] + pixel_beats(rng, 128))
+    expect_stripe("FS with P = 0 and P = 32 pending", stream, [(0, 2, CFG_A), (1, 32, CFG_C)])
+
+    # FS with P = 0 between frames, the frame mark on its first band
+    stream = [packet(CFG_A, p=3, fs=1)] + pixel_beats(rng, 12) + [packet(CFG_B, p=0, fs=1)] + pixel_beats(rng, 24)
+    expect_stripe("FS with P = 0", stream, [(0, 3, CFG_A), (1, 3, CFG_B), (1, 3, CFG_B)])
+    marks = [tile >> fbc.FRAME_FIRST_BIT & 1 for _, _, tile in fbc.run_stream(stream)]
+    expect(marks == [1] + [0] * 5 + [1] + [0] * 11, f"frame-first marks {marks}")
+    return "FS restarts the frame, the width stays"
+
+
+@check
+def stripe_inside_band(args):
+    rng = gen_cases.Rng(4005)
+
+    # P = 0 inside a band, with no packet pending
+    stream = [packet(CFG_A, p=2, fs=1)] + pixel_beats(rng, 3) + [packet(CFG_B, p=0)] + pixel_beats(rng, 13)
+    expect_stripe("P = 0 inside band", stream, [(0, 2, CFG_A), (0, 2, CFG_B)])
+
+    # P = 5 and then P = 0 inside the same band
+    stream = ([packet(CFG_A, p=2, fs=1)] + pixel_beats(rng, 1) + [packet(CFG_B, p=5)] + pixel_beats(rng, 4)
+              + [packet(CFG_C, p=0)] + pixel_beats(rng, 3) + pixel_beats(rng, 20))
+    expect_stripe("P = 0 after P = 5 inside band", stream, [(0, 2, CFG_A), (0, 5, CFG_C)])
+    return "the running band and the next keep their widths"
+
+
+@check
+def stripe_back_to_back(args):
+    rng = gen_cases.Rng(4006)
+
+    # A run of packets, the last with P other than 0 sets the width
+    stream = ([packet(CFG_A, p=2, fs=1)] + pixel_beats(rng, 8)
+              + [packet(CFG_B, p=0), packet(CFG_C, p=32), packet(CFG_A, p=0), packet(CFG_B, p=0)]
+              + pixel_beats(rng, 128))
+    expect_stripe("P = 0, 32, 0, 0", stream, [(0, 2, CFG_A), (0, 32, CFG_B)])
+
+    stream = ([packet(CFG_A, p=2, fs=1)] + pixel_beats(rng, 8) + [packet(CFG_B, p=0), packet(CFG_C, p=6)]
+              + pixel_beats(rng, 24))
+    expect_stripe("P = 0, 6", stream, [(0, 2, CFG_A), (0, 6, CFG_C)])
+
+    # FS with P = 0 right behind FS with P = 7
+    stream = [packet(CFG_A, p=7, fs=1), packet(CFG_B, p=0, fs=1)] + pixel_beats(rng, 28)
+    expect_stripe("FS P = 7, FS P = 0", stream, [(1, 7, CFG_B)])
+    return "the last packet with P other than 0 sets the width"
+
+
+# -----------------------------------------------------------------------------
 # Case files
 # -----------------------------------------------------------------------------
 
--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -359,9 +359,13 @@
 
 
 def parse_config(beat_int):
-    """Decode a configuration packet. Returns (cfg, p, fs)."""
+    """Decode a configuration packet. Returns (cfg, p, fs).
+
+    p is None for a P field of 0, which leaves the stripe width as it stands."""
     p = _field(beat_int, "p")
-    if p == 0 or p > MAX_P:
+    if p == 0:
+        p = None
+    elif p > MAX_P:
         p = MAX_P
     cfg = {
         "budget": clamp_budget(_field(beat_int, "budget")),
@@ -455,6 +459,7 @@
     frame = -1
     band_in_frame = 0
     pending = None
+    width = MAX_P
     frame_pending = False
     frame_first = False
     band = []
@@ -470,7 +475,9 @@
                 frame_pending = True
                 band = []
             if started:
-                pending = (cfg, p)
+                if p is not None:
+                    width = p
+                pending = (cfg, width)
             continue
 
         # Pixels and packets ahead of the first FS are dropped
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -370,7 +370,8 @@
     stream.pixels(band[2][101:])
     stream.pixels(band[3])
 
-    # Raw budget 1000 clamps to 512, P field 0 means 64, reserved bits are set
+    # Raw budget 1000 clamps to 512, P field 0 keeps the width of 64, reserved
+    # bits are set
     stream.packet(tables[3], p=0, fs=0, reserved=Rng(12).bits(512), raw_budget=1000)
     stream.pixels(band[4][:30])
     stream.packet(tables[4], fs=0)
@@ -528,6 +529,116 @@
     return stream.beats
 
 
+def case_stripe():
+    tables = [
+        config(440, 6, 20, 72, [0, 1, 2, 3]),
+        config(400, 9, 27, 81, [1, 2, 3, 4]),
+        config(512, 16, 40, 120, [0, 0, 1, 2]),
+        config(380, 4, 12, 48, [0, 2, 3, 5]),
+        config(470, 10, 30, 80, [1, 1, 2, 3]),
+        config(356, 8, 24, 64, [2, 3, 4, 6]),
+    ]
+    table = iter(tables * 8)
+    seed = iter(range(301, 400))
+    stream = Stream()
+
+    def band(p):
+        return fbc.band_beats(make_image(next(seed), 16 * p, 4), 0, p)
+
+    def packet(p, fs=0):
+        stream.packet(next(table), p=p, fs=fs)
+
+    # After reset
+    packet(0, fs=1)
+    stream.pixels(band(64))
+
+    # Bands of 32 and 16 with explicit P, the 16 pending from inside the 32
+    packet(32)
+    beats = band(32)
+    stream.pixels(beats[:50])
+    packet(16)
+    stream.pixels(beats[50:])
+    stream.pixels(band(16))
+
+    # P = 32 pending from the same gap, with 16 in force
+    packet(32)
+    packet(0)
+    beats = band(32)
+    stream.pixels(beats[:70])
+    packet(16)
+    stream.pixels(beats[70:])
+
+    # P = 32 pending from inside a band of 16, P = 0 as the next beat after
+    # its completing beat
+    beats = band(16)
+    stream.pixels(beats[:20])
+    packet(32)
+    stream.pixels(beats[20:])
+    packet(0)
+    stream.pixels(band(32))
+
+    # Inside a band, alone, behind a pending P = 8, and next to the
+    # completing beat
+    beats = band(32)
+    stream.pixels(beats[:40])
+    packet(0)
+    stream.pixels(beats[40:])
+    beats = band(32)
+    stream.pixels(beats[:10])
+    packet(8)
+    stream.pixels(beats[10:100])
+    packet(0)
+    stream.pixels(beats[100:127])
+    packet(0)
+    stream.pixels(beats[127:])
+    stream.pixels(band(8))
+    packet(8)
+    stream.pixels(band(8))
+
+    # Back to back, in a gap and inside a band
+    packet(0)
+    packet(0)
+    packet(0)
+    beats = band(8)
+    stream.pixels(beats[:5])
+    packet(24)
+    packet(0)
+    packet(0)
+    stream.pixels(beats[5:])
+    stream.pixels(band(24))
+    packet(24)
+    stream.pixels(band(24))
+
+    # FS keeps the width of the frame before it, then of a pending packet
+    packet(0, fs=1)
+    stream.pixels(band(24))
+    packet(12)
+    packet(0, fs=1)
+    stream.pixels(band(12))
+    packet(12)
+    stream.pixels(band(12))
+
+    # FS inside a band behind a pending P = 4, which drops the partial band
+    beats = band(12)
+    stream.pixels(beats[:7])
+    packet(4)
+    stream.pixels(beats[7:20])
+    packet(0, fs=1)
+    stream.pixels(band(4))
+    packet(4)
+    stream.pixels(band(4))
+
+    # P over 64, kept by P = 0
+    packet(100)
+    stream.pixels(band(64))
+    packet(0)
+    packet(127, fs=1)
+    stream.pixels(band(64))
+    packet(0)
+    stream.pixels(band(64))
+    return stream.beats
+
+
 CASES = {
     "workload":     lambda: single_frame(1, 8),
     "pace":         lambda: single_frame(2, 6),
@@ -541,6 +652,7 @@
     "nostart":      case_nostart,
     "resume":       case_resume,
     "frames":       case_frames,
+    "stripe":       case_stripe,
 }
 
 
--- a/rtl/fbc_in_port.sv
+++ b/rtl/fbc_in_port.sv
@@ -61,6 +61,7 @@
   // ===========================================================================
 
   logic [6:0]          packet_pairs;
+  logic                packet_sets_width;
   logic [9:0]          packet_budget;
   logic [CFG_BITS-1:0] packet_cfg;
   logic [6:0]          pending_band_pairs;
@@ -74,6 +75,10 @@
     end
   end
 
+  // A packet with P = 0 keeps the pending width and its release count, and a
+  // band that starts in the packet's cycle counts beats at that width.
+  assign packet_sets_width = (beat_data[14:8] != 7'd0);
+
   always_comb begin
     packet_budget = beat_data[25:16];
     if (packet_budget < 10'(MIN_BUDGET)) begin
@@ -138,8 +143,10 @@
       pending_release    <= RELEASE_TABLE[(MAX_PAIRS - 1) * TABLE_BITS +: TABLE_BITS];
       pending_cfg        <= '0;
     end else if (packet) begin
-      pending_band_pairs <= packet_pairs;
-      pending_release    <= RELEASE_TABLE[int'(packet_pairs - 7'd1) * TABLE_BITS +: TABLE_BITS];
+      if (packet_sets_width) begin
+        pending_band_pairs <= packet_pairs;
+        pending_release    <= RELEASE_TABLE[int'(packet_pairs - 7'd1) * TABLE_BITS +: TABLE_BITS];
+      end
       pending_cfg        <= packet_cfg;
       if (frame_start) begin
         framed <= 1'b1;
@@ -222,7 +229,7 @@
   logic [6:0] pending_after;
 
   assign start_after   = frame_start || (pixel ? completing : band_first);
-  assign pending_after = packet ? packet_pairs : pending_band_pairs;
+  assign pending_after = (packet && packet_sets_width) ? packet_pairs : pending_band_pairs;
 
   // Beats left in the band after the registered position, and flags for a
   // band start and for a completing beat at the position or one or two
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -45,6 +45,16 @@
   localparam int PACE_NARROW  = 3;
   localparam int PACE_LIGHT   = 4;
 
+  // Stripe cases, one tag bit each
+  localparam int CASE_RESET   = 0;
+  localparam int CASE_GAP     = 1;
+  localparam int CASE_START   = 2;
+  localparam int CASE_FRAME   = 3;
+  localparam int CASE_INSIDE  = 4;
+  localparam int CASE_REPEAT  = 5;
+  localparam int CASE_WIDE    = 6;
+  localparam int STRIPE_CASES = 7;
+
   // ===========================================================================
   // Design under test
   // ===========================================================================
@@ -184,6 +194,18 @@
   int  pending_complete_q [$];
   int  pending_width      [$];
   int  pending_frame      [$];
+  bit [STRIPE_CASES-1:0] pending_cases [$];
+
+  // Stripe cases, tagged on the band after the packet
+  bit [STRIPE_CASES-1:0] next_cases;
+  bit [STRIPE_CASES-1:0] band_cases;
+  int  stripe_count [0:STRIPE_CASES-1];
+  bit  width_from_reset;
+  bit  gap_packet;
+  bit  inside_packet;
+  bit  last_completed;
+  bit  last_zero;
+  int  idle_edges;
 
   // Reset windows
   bit  reset_active;
@@ -201,6 +223,7 @@
 
   // Band results
   int  band_count;
+  int  band_tiles;
   int  band_width_seen [0:MAX_BANDS-1];
   int  band_latency    [0:MAX_BANDS-1];
   int  band_complete_q [0:MAX_BANDS-1];
@@ -290,10 +313,13 @@
     return line[512];
   endfunction
 
-  function automatic int width_field(input logic [511:0] data);
+  // P = 0 leaves the width as it stands, P over 64 means 64
+  function automatic int width_field(input logic [511:0] data, input int width_now);
     int width;
     width = int'(data[14:8]);
-    if (width == 0 || width > 64) begin
+    if (width == 0) begin
+      width = width_now;
+    end else if (width > 64) begin
       width = 64;
     end
     return width;
@@ -395,10 +421,10 @@
         frame_start = 1'b1;
         in_frame = 1'b1;
         band_beats = 0;
-        next_width = width_field(line[511:0]);
+        next_width = width_field(line[511:0], next_width);
         mark_pending = 1'b1;
       end else if (in_frame) begin
-        next_width = width_field(line[511:0]);
+        next_width = width_field(line[511:0], next_width);
       end
     end else if (in_frame) begin
       if (band_beats == 0) begin
@@ -422,6 +448,77 @@
     next_width = 64;
     mark_pending = 1'b0;
     band_marked = 1'b0;
+
+    // Stripe cases
+    next_cases = '0;
+    band_cases = '0;
+    width_from_reset = 1'b1;
+    gap_packet = 1'b0;
+    inside_packet = 1'b0;
+    last_completed = 1'b0;
+    last_zero = 1'b0;
+  endfunction
+
+  // Tags the band that a kept packet sets up, from the parse state ahead of
+  // the beat. A P = 0 packet counts as back to back, or as the first beat
+  // of a band start, only when taken on the compositor edge right after the
+  // beat before it.
+  function automatic void classify_beat(input logic [523:0] line);
+    int field;
+    bit start;
+    bit in_band;
+    bit gap;
+    bit adjacent;
+    if (!flag_of(line) || !(in_frame || line[0])) begin
+      last_zero = 1'b0;
+      return;
+    end
+    field = int'(line[14:8]);
+    start = line[0];
+    in_band = in_frame && band_beats > 0;
+    gap = in_frame && !start && !in_band;
+    adjacent = idle_edges == 0;
+    if (field == 0) begin
+      next_cases[CASE_RESET]  = next_cases[CASE_RESET]  | width_from_reset;
+      next_cases[CASE_FRAME]  = next_cases[CASE_FRAME]  | (start && in_frame);
+      next_cases[CASE_INSIDE] = next_cases[CASE_INSIDE] | in_band;
+      next_cases[CASE_GAP]    = next_cases[CASE_GAP]    | (gap && gap_packet);
+      next_cases[CASE_START]  = next_cases[CASE_START]  | (gap && adjacent && last_completed && inside_packet);
+      next_cases[CASE_REPEAT] = next_cases[CASE_REPEAT] | (adjacent && last_zero);
+    end else begin
+      width_from_reset = 1'b0;
+      next_cases[CASE_WIDE] = next_cases[CASE_WIDE] | (field > 64);
+      if (in_band && !start) begin
+        inside_packet = 1'b1;
+      end else begin
+        gap_packet = 1'b1;
+      end
+    end
+    last_zero = field == 0;
+  endfunction
+
+  function automatic string case_name(input int index);
+    case (index)
+      CASE_RESET:  return "P = 0 after reset";
+      CASE_GAP:    return "P = 0 behind a packet in the same gap";
+      CASE_START:  return "P = 0 at a band start with a packet pending";
+      CASE_FRAME:  return "P = 0 with FS";
+      CASE_INSIDE: return "P = 0 inside a band";
+      CASE_REPEAT: return "P = 0 back to back";
+      default:     return "P over 64";
+    endcase
+  endfunction
+
+  function automatic string case_label(input int index);
+    case (index)
+      CASE_RESET:  return "reset";
+      CASE_GAP:    return "gap";
+      CASE_START:  return "start";
+      CASE_FRAME:  return "frame";
+      CASE_INSIDE: return "inside";
+      CASE_REPEAT: return "repeat";
+      default:     return "wide";
+    endcase
   endfunction
 
   // The whole stream without resets must give the bands of the out file.
@@ -524,7 +621,7 @@
         pace_mode = PACE_FULL;
         plan_stalls();
       end
-      "config", "worst", "nostart", "resume": begin
+      "config", "worst", "nostart", "resume", "stripe": begin
         pace_mode = PACE_FULL;
       end
       "narrow": begin
@@ -616,6 +713,8 @@
     pending_complete_q.delete();
     pending_width.delete();
     pending_frame.delete();
+    pending_cases.delete();
+    band_tiles = 0;
     clear_parse();
     resets_seen = resets_seen + 1;
     first_band_open = 1'b1;
@@ -896,9 +995,15 @@
       if (reset_active) begin
         dropped_beats = dropped_beats + 1;
       end else begin
+        classify_beat(line);
         completed = parse_beat(line, frame_start);
+        last_completed = completed;
         if (!flag_of(line) && in_frame && band_beats == 1) begin
           band_behind = pending_complete_q.size() > 0;
+          band_cases = next_cases;
+          next_cases = '0;
+          gap_packet = 1'b0;
+          inside_packet = 1'b0;
         end
         if (completed && band_marked && band_behind) begin
           ff_behind = ff_behind + 1;
@@ -913,11 +1018,15 @@
           pending_complete_q.push_back(quarter_count);
           pending_width.push_back(band_width);
           pending_frame.push_back(frame_of(line));
+          pending_cases.push_back(band_cases);
           bands_since_resume = bands_since_resume + 1;
         end
       end
       in_index = in_index + 1;
+      idle_edges = 0;
       draw_gap();
+    end else begin
+      idle_edges = idle_edges + 1;
     end
 
     if (in_valid && !moved) begin
@@ -976,6 +1085,7 @@
       $display("stream resumes at frame %0d, output beat %0d (%0d beats dropped)", frame, target, target - out_index);
     end
     out_index = target;
+    band_tiles = 0;
     stream_live = 1'b1;
     bands_since_resume = 0;
     restarts = restarts + 1;
@@ -1009,6 +1119,7 @@
       end else begin
         line = out_beats[out_index];
         moved_beats = moved_beats + 1;
+        band_tiles = band_tiles + 1;
         if (sample_out_data === (line[511:0] ^ (512'd1 << FF_BIT)) && sample_out_last === flag_of(line)) begin
           report_error($sformatf("output beat %0d (frame %0d) differs in FF alone: %b expected %b", out_index, frame_of(line), sample_out_data[FF_BIT], line[FF_BIT]));
         end else if (sample_out_data !== line[511:0] || sample_out_last !== flag_of(line)) begin
@@ -1023,10 +1134,15 @@
           if (pending_frame[0] != frame_of(line)) begin
             report_error($sformatf("band of frame %0d ended in the place of frame %0d", pending_frame[0], frame_of(line)));
           end
+          check_band_tiles(pending_width[0], pending_cases[0]);
           record_band(pending_width[0], latency, pending_complete_q[0]);
           void'(pending_complete_q.pop_front());
           void'(pending_width.pop_front());
           void'(pending_frame.pop_front());
+          void'(pending_cases.pop_front());
+        end
+        if (sample_out_last === 1'b1) begin
+          band_tiles = 0;
         end
         out_index = out_index + 1;
       end
@@ -1092,6 +1208,18 @@
     end
   endfunction
 
+  // A band must leave as 2 P tiles of its input width. Its stripe cases
+  // count only then.
+  function automatic void check_band_tiles(input int width, input bit [STRIPE_CASES-1:0] cases);
+    if (band_tiles != 2 * width) begin
+      report_error($sformatf("band %0d: %0d tiles out, P %0d in gives %0d", band_count, band_tiles, width, 2 * width));
+      return;
+    end
+    for (int k = 0; k < STRIPE_CASES; k++) begin
+      stripe_count[k] = stripe_count[k] + cases[k];
+    end
+  endfunction
+
   function automatic void record_band(input int width, input int latency, input int complete_q);
     if (band_count >= MAX_BANDS) begin
       return;
@@ -1276,6 +1404,9 @@
       check_uniform_latency();
     end
     check_marks();
+    if (test_name == "stripe") begin
+      check_stripe();
+    end
 
     $display("FIGURE engines %0d", ENGINES);
     if (test_name == "workload") begin
@@ -1340,6 +1471,16 @@
     $display("restarts: %0d, %0d with a marked first tile, %0d lost to a reset", restarts, restarts_checked, restarts_lost);
   endtask
 
+  // Every stripe case must set up at least one band that left whole.
+  task automatic check_stripe();
+    for (int k = 0; k < STRIPE_CASES; k++) begin
+      $display("FIGURE stripe_%s %0d", case_label(k), stripe_count[k]);
+      if (stripe_count[k] == 0) begin
+        report_error($sformatf("stripe case %s was not exercised", case_name(k)));
+      end
+    end
+  endtask
+
   // Every band of one width takes the same time, within the limit.
   task automatic check_uniform_latency();
     int first [1:64];
@@ -1521,6 +1662,11 @@
     first_band_hold = 0;
 
     band_count = 0;
+    band_tiles = 0;
+    idle_edges = 1;
+    for (int k = 0; k < STRIPE_CASES; k++) begin
+      stripe_count[k] = 0;
+    end
     stall_count = 0;
     stall_next = 0;
     stall_left = 0;
