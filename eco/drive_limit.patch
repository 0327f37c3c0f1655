diff --git a/model/lde_ref_pkg.sv b/model/lde_ref_pkg.sv
index 5d6f594..1bd6175 100644
--- a/model/lde_ref_pkg.sv
+++ b/model/lde_ref_pkg.sv
@@ -246,6 +246,28 @@ package lde_ref_pkg;
     end
   endfunction
 
+  // The drive limit acts only on the words as they leave map_data, so the output buffers and the
+  // filter state keep the full levels and a raised limit needs no settling.
+  function automatic int unsigned limit_word(int unsigned word, int unsigned limit);
+    int unsigned limited;
+
+    limited = 0;
+    for (int i = 0; i < 4; i++) begin
+      int unsigned zone;
+
+      zone = (word >> (8 * i)) & 'hFF;
+      if (zone > limit) zone = limit;
+      limited |= zone << (8 * i);
+    end
+    return limited;
+  endfunction
+
+  // the words of one map as streamed, with the limit that the map took when it started streaming
+  function automatic void limit_words(input int unsigned words[144], input int unsigned limit,
+                                      output int unsigned limited[144]);
+    for (int k = 0; k < 144; k++) limited[k] = limit_word(words[k], limit);
+  endfunction
+
   // one map from raw levels, with the filter state carried by the caller
   function automatic void map_process(input int unsigned raw[18][32], input int unsigned step,
                                       input int unsigned rise_gain, input int unsigned fall_gain,
diff --git a/rtl/top/clackamas_lde.sv b/rtl/top/clackamas_lde.sv
index cb5c379..b040ac7 100644
--- a/rtl/top/clackamas_lde.sv
+++ b/rtl/top/clackamas_lde.sv
@@ -63,6 +63,7 @@ module clackamas_lde (
   logic [5:0]       spatial_step;
   logic [7:0]       rise_gain;
   logic [7:0]       fall_gain;
+  logic [7:0]       drive_limit;
   logic             frames_ready;
   logic [3:0]       partial_events;
   logic             raw_request;
@@ -292,6 +293,7 @@ module clackamas_lde (
     .spatial_step   (spatial_step),
     .rise_gain      (rise_gain),
     .fall_gain      (fall_gain),
+    .drive_limit    (drive_limit),
     .read_data      (top_read_data)
   );
 
@@ -426,6 +428,7 @@ module clackamas_lde (
     .out_address   (out_address),
     .out_data      (out_data),
     .map_ready     (map_ready),
+    .drive_limit   (drive_limit),
     .map_valid     (map_valid),
     .map_last      (map_last),
     .map_data      (map_data),
diff --git a/rtl/top/map_output.sv b/rtl/top/map_output.sv
index a7f1009..da9e579 100644
--- a/rtl/top/map_output.sv
+++ b/rtl/top/map_output.sv
@@ -8,6 +8,7 @@ module map_output (
   input  logic [6:0]  out_address,
   input  logic [63:0] out_data,
   input  logic        map_ready,
+  input  logic [7:0]  drive_limit,
   output logic        map_valid,
   output logic        map_last,
   output logic [31:0] map_data,
@@ -40,6 +41,8 @@ module map_output (
   logic             sram_last;
   logic             stage_valid;
   logic [31:0]      stage_data;
+  logic [7:0]       stream_limit;
+  logic [31:0]      limited_data;
   logic             stage_last;
   logic [63:0]      front_read;
   logic             stage_clk;
@@ -168,6 +171,21 @@ module map_output (
     stage_last <= sram_last;
   end
 
+  // The limit is taken when a map starts streaming, so every word of a map
+  // is limited alike. The clamp sits after the stage register, off the SRAM
+  // read path.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stream_limit <= 8'hFF;
+    end else if (swap) begin
+      stream_limit <= drive_limit;
+    end
+  end
+
+  for (genvar z = 0; z < 4; z++) begin : g_zone
+    assign limited_data[8*z+7:8*z] = (stage_data[8*z+7:8*z] > stream_limit) ? stream_limit : stage_data[8*z+7:8*z];
+  end
+
   // skid entries, written whenever a word arrives and kept only when pushed
   for (genvar i = 0; i < 4; i++) begin : g_skid
     clock_gate u_skid_gate (
@@ -181,7 +199,7 @@ module map_output (
     logic [32:0] entry;
 
     always_ff @(posedge skid_clk[i]) begin
-      entry <= {stage_last, stage_data};
+      entry <= {stage_last, limited_data};
     end
 
     assign skid[i] = entry;
@@ -218,7 +236,7 @@ module map_output (
 
   always_ff @(posedge clk) begin
     if (out_free) begin
-      map_data <= skid_empty ? stage_data : skid_head[31:0];
+      map_data <= skid_empty ? limited_data : skid_head[31:0];
     end
   end
 
diff --git a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
index 531a5f8..202c54e 100644
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -15,12 +15,14 @@ module top_registers (
   output logic [5:0]  spatial_step,
   output logic [7:0]  rise_gain,
   output logic [7:0]  fall_gain,
+  output logic [7:0]  drive_limit,
   output logic [31:0] read_data
 );
 
   localparam logic [7:0] AddrSpatialStep = 8'h00;
   localparam logic [7:0] AddrRiseGain = 8'h01;
   localparam logic [7:0] AddrFallGain = 8'h02;
+  localparam logic [7:0] AddrDriveLimit = 8'h18;
   localparam logic [7:0] AddrMapsDone = 8'h10;
   localparam logic [7:0] AddrMapsDropped = 8'h11;
   localparam logic [7:0] AddrPartialFrames = 8'h12;
@@ -53,11 +55,13 @@ module top_registers (
       spatial_step <= 6'd8;
       rise_gain <= 8'd128;
       fall_gain <= 8'd32;
+      drive_limit <= 8'hFF;
     end else begin
       case (bus_address)
         AddrSpatialStep: spatial_step <= bus_write_data[5:0];
         AddrRiseGain: rise_gain <= bus_write_data[7:0];
         AddrFallGain: fall_gain <= bus_write_data[7:0];
+        AddrDriveLimit: drive_limit <= bus_write_data[7:0];
         default: ;
       endcase
     end
@@ -110,6 +114,7 @@ module top_registers (
       AddrSpatialStep: read_data <= {26'd0, spatial_step};
       AddrRiseGain: read_data <= {24'd0, rise_gain};
       AddrFallGain: read_data <= {24'd0, fall_gain};
+      AddrDriveLimit: read_data <= {24'd0, drive_limit};
       AddrMapsDone: read_data <= {16'd0, maps_done};
       AddrMapsDropped: read_data <= {16'd0, maps_dropped};
       AddrPartialFrames: read_data <= {16'd0, partial_frames};
diff --git a/tb/clackamas_lde_tb.sv b/tb/clackamas_lde_tb.sv
index 0b7002c..91e0744 100644
--- a/tb/clackamas_lde_tb.sv
+++ b/tb/clackamas_lde_tb.sv
@@ -15,6 +15,7 @@ module clackamas_lde_tb;
   localparam logic [11:0] TOP_MAPS_DROPPED = 12'h011;
   localparam logic [11:0] TOP_PARTIAL_FRAMES = 12'h012;
   localparam logic [11:0] TOP_MAP_STATUS = 12'h013;
+  localparam logic [11:0] TOP_DRIVE_LIMIT = 12'h018;
   localparam logic [11:0] ALL_STRIPS = 12'h100;
 
   localparam int READY_HIGH = 0;
@@ -505,6 +506,22 @@ module clackamas_lde_tb;
   logic [5:0] top_spatial_step = 8;
   logic [7:0] top_rise_gain = 128;
   logic [7:0] top_fall_gain = 32;
+  logic [7:0] top_drive_limit = 255;
+
+  // A DRIVE_LIMIT write can act in any cycle from its request until the image below changes,
+  // after its acknowledge. A map takes the limit at its swap, at most SWAP_WINDOW cycles before
+  // its first word.
+  typedef struct {
+    int unsigned value;
+    longint from;
+    longint to;
+  } limit_write_t;
+
+  localparam int unsigned SWAP_WINDOW = 16;
+
+  limit_write_t limit_writes[$];
+  logic [7:0] limit_recorded = 255;
+  longint limit_request = 0;
 
   initial begin
     for (int s = 0; s < 4; s++) strips[s] = new();
@@ -549,7 +566,12 @@ module clackamas_lde_tb;
       top_spatial_step <= 8;
       top_rise_gain <= 128;
       top_fall_gain <= 32;
+      top_drive_limit <= 255;
+      limit_writes.delete();
+    end else if (top_drive_limit != limit_recorded) begin
+      limit_writes.push_back('{top_drive_limit, limit_request, core_cycle});
     end
+    limit_recorded = (!rst_n || high_now < 4) ? 8'd255 : top_drive_limit;
 
     // drivers
     if (reset_flush && rst_n && high_now >= 1) begin
@@ -619,26 +641,106 @@ module clackamas_lde_tb;
   int unsigned maps_streamed = 0;
   longint last_map_activity = -100000;
 
+  // each streamed map's limit, whether no other possible limit gives its words, its zones above
+  // the limit and its highest zone
+  int unsigned streamed_limit[$];
+  bit streamed_limit_known[$];
+  int unsigned streamed_clamped[$];
+  int unsigned streamed_peak[$];
+
+  // zones one below, at and one above a limit between 0 and 255, by position in the word
+  bit clamp_seen[4][3];
+  bit zero_clamp_seen[4];
+  bit limit_used[256];
+
+  // every value that DRIVE_LIMIT can hold from cycle first to cycle last, the certain one first
+  function automatic void limit_candidates(longint first, longint last, output int unsigned values[$]);
+    int unsigned held;
+
+    held = 255;
+    foreach (limit_writes[i]) begin
+      if (limit_writes[i].to < first) held = limit_writes[i].value;
+    end
+    values = '{held};
+    foreach (limit_writes[i]) begin
+      bit known;
+
+      known = 0;
+      foreach (values[j]) known |= values[j] == limit_writes[i].value;
+      if (limit_writes[i].to >= first && limit_writes[i].from <= last && !known)
+        values.push_back(limit_writes[i].value);
+    end
+  endfunction
+
+  function automatic void note_limit(int unsigned words[144], int unsigned limit, bit known);
+    int unsigned clamped;
+    int unsigned peak;
+
+    clamped = 0;
+    peak = 0;
+    for (int k = 0; k < 144; k++) begin
+      for (int i = 0; i < 4; i++) begin
+        int unsigned zone;
+
+        zone = (words[k] >> (8 * i)) & 'hFF;
+        if (zone > limit) clamped++;
+        if (zone > peak) peak = zone;
+        if (known && limit > 0 && limit < 255 && zone + 1 >= limit && zone <= limit + 1)
+          clamp_seen[i][zone + 1 - limit] = 1;
+        if (known && limit == 0 && zone > 0) zero_clamp_seen[i] = 1;
+      end
+    end
+    if (known) limit_used[limit] = 1;
+    streamed_limit.push_back(limit);
+    streamed_limit_known.push_back(known);
+    streamed_clamped.push_back(clamped);
+    streamed_peak.push_back(peak);
+  endfunction
+
   function automatic void map_finished();
     int match;
-
+    int unsigned limits[$];
+    int unsigned limit;
+    int unsigned matching;
+    int unsigned expected[144];
+
+    limit_candidates(first_word_cycle - SWAP_WINDOW, first_word_cycle, limits);
+    limit = limits[0];
+    matching = 0;
     match = -1;
     for (int i = 0; i < collector.maps.size() && match < 0; i++) begin
+      foreach (limits[j]) begin
+        bit same;
+
+        limit_words(collector.maps[i].words, limits[j], expected);
+        same = 1;
+        for (int k = 0; k < 144; k++) same &= (received[k] == expected[k]);
+        if (same && matching == 0) limit = limits[j];
+        matching += same;
+      end
+      if (matching > 0) match = i;
+    end
+
+    // a limit below most zones can make maps alike, and then the dropped ones are not known
+    for (int i = match + 1; match >= 0 && limit != 255 && i < collector.maps.size(); i++) begin
       bit same;
 
+      limit_words(collector.maps[i].words, limit, expected);
       same = 1;
-      for (int k = 0; k < 144; k++) same &= (received[k] == collector.maps[i].words[k]);
-      if (same) match = i;
+      for (int k = 0; k < 144; k++) same &= (received[k] == expected[k]);
+      if (same) fail($sformatf("stimulus: maps %0d and %0d give the same words at limit %0d",
+                               collector.maps[match].index, collector.maps[i].index, limit));
     end
     if (match < 0) begin
       if (collector.maps.size() == 0) begin
         fail("a map was streamed with no complete map expected");
       end else begin
+        limit_words(collector.maps[0].words, limit, expected);
         for (int k = 0; k < 144; k++) begin
-          if (received[k] != collector.maps[0].words[k]) begin
-            fail($sformatf("map %0d word %0d is %08h, expected %08h (first of %0d words that differ)",
-                           collector.maps[0].index, k, received[k], collector.maps[0].words[k],
-                           count_differences(received, collector.maps[0].words)));
+          if (received[k] != expected[k]) begin
+            fail($sformatf("map %0d word %0d is %08h, expected %08h at limit %0d (first of %0d words that differ)",
+                           collector.maps[0].index, k, received[k], expected[k], limit,
+                           count_differences(received, expected)));
             break;
           end
         end
@@ -652,6 +754,10 @@ module clackamas_lde_tb;
       end
       streamed_index.push_back(collector.maps[0].index);
       $display("map %0d streamed at %0.1f ns, words match", collector.maps[0].index, $realtime);
+      if (limits.size() > 1 || limit != 255)
+        $display("map %0d took limit %0d of %p%s", collector.maps[0].index, limit, limits,
+                 (matching > 1) ? ", which give the same words" : "");
+      note_limit(collector.maps[0].words, limit, matching == 1);
       void'(collector.maps.pop_front());
       maps_streamed++;
     end
@@ -842,6 +948,10 @@ module clackamas_lde_tb;
         TOP_SPATIAL_STEP: top_spatial_step = data[5:0];
         TOP_RISE_GAIN: top_rise_gain = data[7:0];
         TOP_FALL_GAIN: top_fall_gain = data[7:0];
+        TOP_DRIVE_LIMIT: begin
+          top_drive_limit = data[7:0];
+          limit_request = cfg_request_cycle;
+        end
         TOP_MAPS_DONE: collector.maps_done = 0;
         TOP_MAPS_DROPPED: maps_dropped_seen = 0;
         TOP_PARTIAL_FRAMES: collector.partial_frames = 0;
@@ -874,6 +984,7 @@ module clackamas_lde_tb;
         TOP_SPATIAL_STEP: value = 32'(top_spatial_step);
         TOP_RISE_GAIN: value = 32'(top_rise_gain);
         TOP_FALL_GAIN: value = 32'(top_fall_gain);
+        TOP_DRIVE_LIMIT: value = 32'(top_drive_limit);
         TOP_MAPS_DONE: begin
           value = collector.maps_done;
           return maps_quiet();
@@ -1975,6 +2086,574 @@ module clackamas_lde_tb;
     if (in_map || maps_streamed != 0) fail("a map was streamed with strip 1 never ending a frame");
   endtask
 
+  // drive limit
+
+  // A reset pulsed at an offset after the next request. The drive-limit tests use no fork,
+  // because Verilator splits their long process into functions and loses a join across them.
+  localparam int PULSE_NONE = 0;
+  localparam int PULSE_CORE = 1;
+  localparam int PULSE_PORT = 2;
+
+  int pulse_kind = PULSE_NONE;
+  real pulse_offset = 0.0;
+  real pulse_rise_time = 0.0;
+
+  initial forever begin
+    wait (pulse_kind != PULSE_NONE);
+    wait (cfg_req);
+    if (pulse_kind == PULSE_CORE) pulse_core_reset(pulse_offset, pulse_rise_time);
+    else pulse_port_reset(pulse_offset);
+    pulse_kind = PULSE_NONE;
+  end
+
+  // an access to DRIVE_LIMIT with a reset pulsed offset ns after its request
+  task automatic limit_access_reset(int kind, real offset, bit write, int unsigned value, output logic [31:0] rdata,
+                                    output bit acked);
+    pulse_offset = offset;
+    pulse_kind = kind;
+    cfg_access(write, TOP_DRIVE_LIMIT, value, rdata, acked);
+    wait (pulse_kind == PULSE_NONE);
+  endtask
+
+  // cycles from pushing a lone frame to its first map word, by the parity of the push cycle
+  longint lone_frame_cycles[2] = '{0, 0};
+  int unsigned request_phase = 0;
+
+  // the limit from 1 to 254 that puts the most zones not yet seen one below, at or one above it
+  function automatic int unsigned coverage_limit(int unsigned words[144]);
+    int unsigned best;
+    int unsigned best_score;
+
+    best = 1 + rng_test.below(254);
+    best_score = 0;
+    for (int limit = 1; limit < 255; limit++) begin
+      bit hit[4][3];
+      int unsigned score;
+
+      foreach (hit[i, r]) hit[i][r] = 0;
+      for (int k = 0; k < 144; k++) begin
+        for (int i = 0; i < 4; i++) begin
+          int unsigned zone;
+
+          zone = (words[k] >> (8 * i)) & 'hFF;
+          if (zone + 1 >= limit && zone <= limit + 1) hit[i][zone + 1 - limit] = 1;
+        end
+      end
+      score = 0;
+      foreach (hit[i, r]) score += hit[i][r] && !clamp_seen[i][r];
+      if (score > best_score) begin
+        best = limit;
+        best_score = score;
+      end
+    end
+    return best;
+  endfunction
+
+  // a limit that cuts some zones of a map like the last one and leaves others
+  function automatic int unsigned limit_below_peak(int unsigned depth);
+    int unsigned peak;
+
+    peak = (streamed_peak.size() > 0) ? streamed_peak[$] : 200;
+    return peak - 1 - rng_test.below(depth);
+  endfunction
+
+  function automatic int unsigned other_limit(int unsigned old_limit);
+    int unsigned limit;
+
+    do limit = limit_below_peak(70); while (limit + 15 > old_limit && limit < old_limit + 15);
+    return limit;
+  endfunction
+
+  // zones above a limit in the last streamed map, from one word on
+  function automatic int unsigned zones_above(int unsigned first, int unsigned limit);
+    int unsigned count;
+
+    count = 0;
+    for (int k = first; k < 144; k++) begin
+      for (int i = 0; i < 4; i++) count += ((received[k] >> (8 * i)) & 'hFF) > limit;
+    end
+    return count;
+  endfunction
+
+  function automatic int unsigned peak_level(int unsigned words[144]);
+    int unsigned peak;
+
+    peak = 0;
+    for (int k = 0; k < 144; k++) begin
+      for (int i = 0; i < 4; i++) begin
+        if (((words[k] >> (8 * i)) & 'hFF) > peak) peak = (words[k] >> (8 * i)) & 'hFF;
+      end
+    end
+    return peak;
+  endfunction
+
+  // the last streamed map took this limit, and no other limit gives its words
+  function automatic void check_streamed_limit(int unsigned limit, string what);
+    if (streamed_limit.size() == 0) begin
+      fail($sformatf("%s: no map streamed", what));
+    end else if (streamed_limit[$] != limit) begin
+      fail($sformatf("%s: map %0d took limit %0d, expected %0d", what, streamed_index[$], streamed_limit[$], limit));
+    end else if (!streamed_limit_known[$]) begin
+      fail($sformatf("stimulus: %s: map %0d gives the same words at another possible limit", what,
+                     streamed_index[$]));
+    end
+  endfunction
+
+  localparam int DRIVE_COVERAGE = -1;
+  localparam int DRIVE_PEAK = -2;
+  localparam int DRIVE_UNDER_PEAK = -3;
+
+  // A lone frame and its map, with a limit chosen from the map's own levels once the model has
+  // them. The processing lasts long enough for the write to land before the swap.
+  task automatic stream_lone_frame(int limit_choice, output int unsigned limit);
+    int unsigned streamed;
+    int unsigned computed;
+
+    streamed = maps_streamed;
+    computed = collector.next_index;
+    push_frames(1);
+    while (collector.next_index != computed + 1) @(posedge clk);
+    case (limit_choice)
+      DRIVE_COVERAGE: limit = coverage_limit(collector.maps[$].words);
+      DRIVE_PEAK: limit = peak_level(collector.maps[$].words);
+      DRIVE_UNDER_PEAK: limit = peak_level(collector.maps[$].words) - 1;
+      default: limit = limit_choice;
+    endcase
+    write_reg(TOP_DRIVE_LIMIT, limit);
+    wait (maps_streamed == streamed + 1);
+    check_streamed_limit(limit, "limit written while the map was processed");
+  endtask
+
+  // reset value, read-back of all bits, unmapped neighbours and aliases
+  task automatic limit_registers();
+    logic [11:0] unmapped[$];
+    logic [11:0] aliases[$];
+    logic [31:0] values[$];
+
+    read_expect(TOP_DRIVE_LIMIT, 255);
+    for (int a = 'h003; a <= 'h00F; a++) unmapped.push_back(12'(a));
+    for (int a = 'h014; a <= 'h017; a++) unmapped.push_back(12'(a));
+    unmapped.push_back(12'h019);
+    unmapped.push_back(12'h020);
+    unmapped.push_back(12'h0FF);
+    aliases = '{12'h118, 12'h218, 12'h518, 12'h618, 12'h818, 12'hF18};
+    foreach (unmapped[i]) read_expect(unmapped[i], 0);
+
+    values = '{32'hFFFF_FF00, 32'h1234_56A5, 32'h0000_005A, 32'h8000_0001, 32'h0000_0080, 32'hFFFF_FFFF};
+    foreach (values[i]) begin
+      write_reg(TOP_DRIVE_LIMIT, values[i]);
+      read_expect(TOP_DRIVE_LIMIT, values[i] & 'hFF);
+      for (int a = 0; a < 3; a++) read_check(12'(a));
+    end
+
+    // neighbours, other top registers and addresses that share the low byte leave it alone
+    write_reg(TOP_DRIVE_LIMIT, 32'h0000_00C3);
+    foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
+    foreach (aliases[i]) write_reg(aliases[i], 32'h0000_0011);
+    for (int a = 0; a < 3; a++) write_reg(12'(a), 32'hFFFF_FFFF);
+    read_expect(TOP_DRIVE_LIMIT, 32'hC3);
+    foreach (unmapped[i]) read_expect(unmapped[i], 0);
+    foreach (aliases[i]) read_check(aliases[i]);
+    for (int a = 0; a < 3; a++) read_check(12'(a));
+    write_reg(TOP_SPATIAL_STEP, 8);
+    write_reg(TOP_RISE_GAIN, 128);
+    write_reg(TOP_FALL_GAIN, 32);
+  endtask
+
+  // lone frames: the clamp at 255 and 0, then at limits chosen to put zones beside them
+  task automatic limit_clamp();
+    int unsigned limit;
+    int unsigned missing;
+
+    program_settings(4, 5, 1);
+    ready_mode = READY_HIGH;
+    stream_lone_frame(255, limit);
+    stream_lone_frame(0, limit);
+    stream_lone_frame(DRIVE_PEAK, limit);
+    stream_lone_frame(DRIVE_UNDER_PEAK, limit);
+    for (int f = 0; f < 6; f++) stream_lone_frame(DRIVE_COVERAGE, limit);
+
+    missing = 0;
+    foreach (clamp_seen[i, r]) missing += !clamp_seen[i][r];
+    foreach (zero_clamp_seen[i]) missing += !zero_clamp_seen[i];
+    if (missing != 0 || !limit_used[255])
+      fail($sformatf("stimulus: %0d zone positions not seen beside a limit", missing));
+    check_top_counters(collector.maps_done, maps_dropped_seen, collector.partial_frames);
+  endtask
+
+  // A write in mid-stream leaves the rest of the map alone, and a map that waits takes the limit
+  // when it starts streaming. The new limit is the lower, so that the words after the write show
+  // which limit they took.
+  task automatic limit_streaming();
+    int unsigned streamed;
+    int unsigned old_limit;
+    int unsigned new_limit;
+    int unsigned first_after;
+    logic [31:0] seen;
+
+    ready_mode = READY_HIGH;
+    write_reg(TOP_DRIVE_LIMIT, limit_below_peak(10));
+    for (int held = 0; held < 2; held++) begin
+      streamed = maps_streamed;
+      old_limit = top_drive_limit;
+      new_limit = old_limit - 15 - rng_test.below(30);
+      push_frames(1 + held);
+      wait (maps_streamed == streamed && in_map && word_count >= 4 + 26 * held);
+      if (held) begin
+        // the next map completes while this one is held, and waits
+        ready_mode = READY_LOW;
+        poll_until(TOP_MAP_STATUS, 3'b110, 400, seen);
+      end
+      write_reg(TOP_DRIVE_LIMIT, new_limit);
+      first_after = word_count;
+      if (!in_map || maps_streamed != streamed) fail("stimulus: the limit write outlasted the map");
+      if (held) read_expect(TOP_MAP_STATUS, 3'b110);
+      ready_mode = READY_HIGH;
+      wait (maps_streamed == streamed + 1);
+      check_streamed_limit(old_limit, held ? "limit written while the map was held"
+                                           : "limit written while the map streamed");
+      if (zones_above(first_after, new_limit) == 0)
+        fail($sformatf("stimulus: no zone after word %0d lies between limits %0d and %0d", first_after, new_limit,
+                       old_limit));
+      $display("limit written with %0d words of the map left", 144 - first_after);
+      if (held) begin
+        wait (maps_streamed == streamed + 2);
+        check_streamed_limit(new_limit, "limit written while the map waited");
+      end
+    end
+    drain(20000);
+  endtask
+
+  // A lone frame pushed between clock edges, so that its first beat never races the driver, in
+  // a cycle of the given parity. Returns the cycles from the push to the map's first word.
+  task automatic lone_frame(int unsigned parity, output longint cycles);
+    int unsigned streamed;
+    longint push_cycle;
+
+    streamed = maps_streamed;
+    @(negedge clk);
+    while (core_cycle % 2 != parity) @(negedge clk);
+    push_cycle = core_cycle;
+    push_frames(1);
+    wait (maps_streamed == streamed + 1);
+    cycles = map_start_cycles[$] - push_cycle;
+  endtask
+
+  // One lone frame, with a DRIVE_LIMIT write or a MAP_STATUS read requested offset cycles
+  // before the map's first word. Requests start on a cfg_clk edge, so the frame is pushed in a
+  // cycle that puts the first word offset cycles after one.
+  task automatic access_before_map(int offset, bit write, int unsigned value, output logic [31:0] rdata);
+    int unsigned streamed;
+    longint push_cycle;
+    longint first_word;
+    longint request;
+
+    streamed = maps_streamed;
+    @(negedge clk);
+    while ((core_cycle + lone_frame_cycles[core_cycle % 2] - offset - request_phase) % 5 != 0) @(negedge clk);
+    push_cycle = core_cycle;
+    first_word = push_cycle + lone_frame_cycles[push_cycle % 2];
+    push_frames(1);
+    wait (core_cycle >= first_word - offset - 4);
+    if (write) write_reg(TOP_DRIVE_LIMIT, value);
+    else read_reg(TOP_MAP_STATUS, rdata);
+    request = cfg_request_cycle;
+    wait (maps_streamed == streamed + 1);
+    if (map_start_cycles[$] - request != offset)
+      fail($sformatf("stimulus: access %0d cycles before the first word of a map, aimed at %0d",
+                     map_start_cycles[$] - request, offset));
+  endtask
+
+  // whether the map took the limit written offset cycles before its first word
+  task automatic limit_edge_probe(int offset, output bit taken);
+    int unsigned old_limit;
+    int unsigned new_limit;
+    logic [31:0] rdata;
+
+    old_limit = top_drive_limit;
+    new_limit = other_limit(old_limit);
+    access_before_map(offset, 1, new_limit, rdata);
+    taken = streamed_limit[$] == new_limit;
+    if (!streamed_limit_known[$])
+      fail($sformatf("stimulus: map %0d gives the same words at limits %0d and %0d", streamed_index[$],
+                     old_limit, new_limit));
+    else if (!taken && streamed_limit[$] != old_limit)
+      fail($sformatf("map %0d took limit %0d, neither %0d nor %0d", streamed_index[$], streamed_limit[$],
+                     old_limit, new_limit));
+    $display("limit written %0d cycles before the first word: the map took the %s limit", offset,
+             taken ? "new" : "old");
+  endtask
+
+  // Bisection on lone frames finds the latest write that its map still takes and the write one
+  // cycle later. A MAP_STATUS read requested like the later write must still see bit 1 low, and
+  // one a cycle later must see it high, so the later write lands on the swap itself. This holds
+  // when a read and a write requested in the same cycle are performed in the same core cycle.
+  task automatic limit_edge();
+    int later;
+    int earlier;
+    bit taken;
+    logic [31:0] rdata;
+
+    ready_mode = READY_HIGH;
+    lone_frame(0, lone_frame_cycles[0]);
+    lone_frame(1, lone_frame_cycles[1]);
+    read_reg(TOP_DRIVE_LIMIT, rdata);
+    request_phase = cfg_request_cycle % 5;
+    $display("a lone frame gives its first map word %0d or %0d cycles after it is pushed", lone_frame_cycles[0],
+             lone_frame_cycles[1]);
+
+    later = -10;
+    earlier = 60;
+    limit_edge_probe(later, taken);
+    if (taken) fail($sformatf("limit written %0d cycles after the first word acted on that map", -later));
+    limit_edge_probe(earlier, taken);
+    if (!taken) fail($sformatf("limit written %0d cycles before the first word did not act on that map", earlier));
+    while (earlier - later > 1) begin
+      int offset;
+
+      offset = (later + earlier) / 2;
+      limit_edge_probe(offset, taken);
+      if (taken) earlier = offset;
+      else later = offset;
+    end
+    $display("the swap takes a limit written %0d cycles before the first word, not %0d", earlier, later);
+
+    // both sides again, then the swap seen in MAP_STATUS
+    limit_edge_probe(later, taken);
+    if (taken) fail($sformatf("limit written %0d cycles before the first word acted on that map", later));
+    limit_edge_probe(earlier, taken);
+    if (!taken) fail($sformatf("limit written %0d cycles before the first word did not act on that map", earlier));
+    access_before_map(later, 0, 0, rdata);
+    if (rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles before the first word was %03b", later, rdata[2:0]));
+    access_before_map(later - 1, 0, 0, rdata);
+    if (!rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles before the first word was %03b", later - 1, rdata[2:0]));
+  endtask
+
+  // map_ready low across two completions with the limit changed at each step. The held map keeps
+  // its limit, and the map streamed after the two drops takes the last one.
+  task automatic limit_drop();
+    logic [31:0] seen;
+    int unsigned streamed;
+    int unsigned done;
+    int unsigned dropped;
+    int unsigned values[5];
+    int first;
+
+    for (int i = 0; i < 5; i++) values[i] = limit_below_peak(10) - 20 * i;
+    ready_mode = READY_HIGH;
+    streamed = maps_streamed;
+    done = collector.maps_done;
+    dropped = maps_dropped_seen;
+    write_reg(TOP_DRIVE_LIMIT, values[0]);
+    push_frames(7);
+
+    wait (maps_streamed == streamed + 1 && in_map && word_count >= 20);
+    ready_mode = READY_LOW;
+    write_reg(TOP_DRIVE_LIMIT, values[1]);
+    poll_until(TOP_MAPS_DONE, done + 3, 400, seen);
+    read_expect(TOP_MAP_STATUS, 3'b110);
+    write_reg(TOP_DRIVE_LIMIT, values[2]);
+    poll_while(TOP_MAP_STATUS, 3'b110, 400, seen);
+    if (seen != 3'b011) fail($sformatf("MAP_STATUS %03b when the fourth map starts", seen));
+    write_reg(TOP_DRIVE_LIMIT, values[3]);
+    read_expect(TOP_MAPS_DROPPED, dropped + 1);
+    poll_until(TOP_MAPS_DONE, done + 4, 400, seen);
+    read_expect(TOP_MAP_STATUS, 3'b110);
+    write_reg(TOP_DRIVE_LIMIT, values[4]);
+    poll_while(TOP_MAP_STATUS, 3'b110, 400, seen);
+    if (seen != 3'b011) fail($sformatf("MAP_STATUS %03b when the fifth map starts", seen));
+    ready_mode = READY_HIGH;
+    read_expect(TOP_MAPS_DROPPED, dropped + 2);
+
+    wait (maps_streamed == streamed + 2);
+    check_streamed_limit(values[0], "map held across two drops");
+    if (zones_above(20, values[1]) == 0) fail("stimulus: the held map shows no later limit");
+    wait (maps_streamed == streamed + 3);
+    check_streamed_limit(values[4], "first map after two drops");
+    drain(20000);
+    check_streamed_limit(values[4], "last map after two drops");
+    first = streamed_index[streamed];
+    if (maps_streamed != streamed + 5 || streamed_index[streamed + 1] != first + 1 ||
+        streamed_index[streamed + 2] != first + 4 || streamed_index[streamed + 3] != first + 5 ||
+        streamed_index[streamed + 4] != first + 6)
+      fail($sformatf("maps streamed %p, expected %0d %0d %0d %0d %0d", streamed_index[streamed:$], first,
+                     first + 1, first + 4, first + 5, first + 6));
+    check_top_counters(collector.maps_done, maps_dropped_seen, collector.partial_frames);
+  endtask
+
+  // frames back to back with random map_ready, the limit below the peak drive and changed in
+  // every frame
+  task automatic limit_workload();
+    int unsigned streamed;
+    int unsigned sofs;
+    int unsigned frames;
+    longint spacing;
+
+    program_settings(4, 5, 1);
+    ready_mode = READY_RANDOM;
+    ready_low_percent = 30;
+    write_reg(TOP_DRIVE_LIMIT, limit_below_peak(80));
+    frames = 6;
+    streamed = maps_streamed;
+    sofs = sof_driven;
+    push_frames(frames);
+    for (int f = 1; f < frames; f++) begin
+      wait_sof(sofs + f, 100 + rng_test.below(2400));
+      write_reg(TOP_DRIVE_LIMIT, limit_below_peak(80));
+    end
+    drain(20000);
+
+    if (maps_streamed != streamed + frames) fail($sformatf("%0d maps streamed, expected %0d",
+                                                           maps_streamed - streamed, frames));
+    for (int m = streamed; m < maps_streamed; m++) begin
+      if (streamed_clamped[m] == 0) fail($sformatf("stimulus: map %0d has no zone above its limit %0d",
+                                                   streamed_index[m], streamed_limit[m]));
+    end
+    spacing = map_start_cycles[map_start_cycles.size() - 1] - map_start_cycles[map_start_cycles.size() - 2];
+    $display("maps with the limit %0d cycles apart", spacing);
+    if (spacing > frame_cycles() + 8 || spacing + 8 < frame_cycles())
+      fail($sformatf("maps %0d cycles apart with frames %0d cycles apart", spacing, frame_cycles()));
+    check_top_counters(collector.maps_done, maps_dropped_seen, collector.partial_frames);
+  endtask
+
+  // a port reset alone in mid-stream leaves the limit, and a write cut by one may or may not act
+  task automatic limit_port_reset();
+    logic [31:0] rdata;
+    bit acked;
+    int unsigned streamed;
+    int unsigned limit;
+    int unsigned performed;
+
+    limit = limit_below_peak(60);
+    write_reg(TOP_DRIVE_LIMIT, limit);
+    ready_mode = READY_RANDOM;
+    ready_low_percent = 20;
+    streamed = maps_streamed;
+    push_frames(3);
+    wait (maps_streamed == streamed && in_map && word_count >= 10);
+    limit_access_reset(PULSE_PORT, 7.1, 0, 0, rdata, acked);
+    read_expect(TOP_DRIVE_LIMIT, limit);
+    drain(20000);
+    for (int m = streamed; m < maps_streamed; m++) begin
+      if (streamed_limit[m] != limit || streamed_clamped[m] == 0)
+        fail($sformatf("map %0d took limit %0d with %0d zones above it, across a port reset of limit %0d",
+                       streamed_index[m], streamed_limit[m], streamed_clamped[m], limit));
+    end
+    if (maps_streamed != streamed + 3) fail($sformatf("%0d maps streamed, expected 3", maps_streamed - streamed));
+
+    performed = 0;
+    for (int cycle = 0; cycle < 10; cycle++) begin
+      logic [31:0] old_value;
+      int unsigned value;
+
+      value = limit_below_peak(60) - cycle % 2;
+      read_reg(TOP_DRIVE_LIMIT, old_value);
+      limit_access_reset(PULSE_PORT, CFG_PERIOD * cycle + 1.3, 1, value, rdata, acked);
+      read_reg(TOP_DRIVE_LIMIT, rdata);
+      if (rdata !== old_value && rdata !== value)
+        fail($sformatf("limit write cut by a port reset in cycle %0d left %0d (old %0d, written %0d)", cycle,
+                       rdata, old_value, value));
+      if (rdata === value) begin
+        apply_write(TOP_DRIVE_LIMIT, value);
+        performed++;
+      end
+    end
+    $display("limit writes cut by a port reset: %0d performed, %0d not", performed, 10 - performed);
+
+    // the value read back is the one that the next map takes
+    streamed = maps_streamed;
+    push_frames(1);
+    drain(20000);
+    check_streamed_limit(top_drive_limit, "map after limit writes cut by port resets");
+  endtask
+
+  // A core reset in mid-stream returns the limit to 255 for the maps after it. A write held
+  // across a core reset is performed after it, and the maps then take the written value.
+  task automatic limit_core_reset();
+    real rise_time;
+    logic [31:0] rdata;
+    bit acked;
+    int unsigned streamed;
+    int unsigned limit;
+    int unsigned performed;
+
+    limit = limit_below_peak(60);
+    write_reg(TOP_DRIVE_LIMIT, limit);
+    ready_mode = READY_RANDOM;
+    ready_low_percent = 20;
+    streamed = maps_streamed;
+    push_frames(3);
+    wait (maps_streamed == streamed + 1 && in_map && word_count >= 30);
+    check_streamed_limit(limit, "map before a core reset");
+    reset_flush = 1;
+    pulse_core_reset(3.3, rise_time);
+    wait_core_ready();
+    read_expect(TOP_DRIVE_LIMIT, 255);
+    program_settings(4, 5, 1);
+    streamed = maps_streamed;
+    push_frames(2);
+    drain(20000);
+    if (maps_streamed != streamed + 2) fail($sformatf("%0d maps streamed after a core reset, expected 2",
+                                                      maps_streamed - streamed));
+    for (int m = streamed; m < maps_streamed; m++) begin
+      if (streamed_limit[m] != 255) fail($sformatf("map %0d after a core reset took limit %0d", streamed_index[m],
+                                                   streamed_limit[m]));
+      if (streamed_peak[m] <= limit) fail($sformatf("stimulus: map %0d after a core reset peaks at %0d",
+                                                    streamed_index[m], streamed_peak[m]));
+    end
+
+    performed = 0;
+    for (int offset = 0; offset <= 48; offset++) begin
+      int unsigned value;
+      bit after_reset;
+
+      // the last write is held from before the reset starts
+      value = (offset < 48) ? 1 + 5 * offset : limit_below_peak(60);
+      limit_access_reset(PULSE_CORE, (offset < 48) ? offset + 0.3 : 0.3, 1, value, rdata, acked);
+      if (!acked) fail("limit write across a core reset was not acknowledged");
+      after_reset = cfg_ack_rise_time > pulse_rise_time;
+      wait_core_ready();
+      if (after_reset) apply_write(TOP_DRIVE_LIMIT, value);
+      read_expect(TOP_DRIVE_LIMIT, after_reset ? value : 255);
+      if (offset < 48) performed += after_reset;
+      else if (!after_reset) fail("stimulus: the last limit write was not held across the core reset");
+    end
+    $display("limit writes across a core reset: %0d performed after it, %0d cleared by it", performed, 48 - performed);
+
+    program_settings(4, 5, 1);
+    streamed = maps_streamed;
+    push_frames(2);
+    drain(20000);
+    if (maps_streamed != streamed + 2) fail($sformatf("%0d maps streamed, expected 2", maps_streamed - streamed));
+    check_streamed_limit(top_drive_limit, "map after a limit write held across a core reset");
+    if (streamed_clamped[$] == 0) fail($sformatf("stimulus: map %0d has no zone above limit %0d", streamed_index[$],
+                                                 top_drive_limit));
+  endtask
+
+  // With +drive_limit the drive-limit tests follow the run's own test, from a core reset. They run
+  // in a process of their own, because Verilator builds each process as one function with every
+  // task inlined at each call, and the build time of a function grows much faster than its size.
+  bit drive_limit_started = 0;
+  bit drive_limit_done = 0;
+
+  initial begin
+    real rise_time;
+
+    wait (drive_limit_started);
+    wait_clk(300);
+    pulse_core_reset(0.0, rise_time);
+    wait_core_ready();
+    limit_registers();
+    limit_clamp();
+    limit_streaming();
+    limit_edge();
+    limit_drop();
+    limit_workload();
+    limit_port_reset();
+    limit_core_reset();
+    drive_limit_done = 1;
+  end
+
   // test sequencer
   initial begin
     real watchdog_ns;
@@ -2020,6 +2699,10 @@ module clackamas_lde_tb;
       "counters": test_counters();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("drive_limit")) begin
+      drive_limit_started = 1;
+      wait (drive_limit_done);
+    end
     wait_clk(300);
     finish_bench();
   end
