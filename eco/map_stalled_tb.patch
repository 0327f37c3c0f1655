--- a/tb/clackamas_lde_tb.sv
+++ b/tb/clackamas_lde_tb.sv
@@ -16,11 +16,13 @@
   localparam logic [11:0] TOP_PARTIAL_FRAMES = 12'h012;
   localparam logic [11:0] TOP_MAP_STATUS = 12'h013;
   localparam logic [11:0] TOP_DRIVE_LIMIT = 12'h018;
+  localparam logic [11:0] TOP_MAP_STALLED = 12'h01A;
   localparam logic [11:0] ALL_STRIPS = 12'h100;
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
+  localparam int READY_FOLLOW = 3;
 
   localparam int LIMIT_COUNT = 0;
   localparam int LIMIT_LUMA = 1;
@@ -613,12 +615,18 @@
   int ready_mode = READY_HIGH;
   int unsigned ready_low_percent = 30;
 
+  // stall cycles set by a test
+  longint stall_at = -1;
+  int unsigned stall_length = 1;
+
   always @(posedge clk) begin
     case (ready_mode)
       READY_HIGH: map_ready <= 1'b1;
       READY_RANDOM: map_ready <= !rng_ready.chance(ready_low_percent);
+      READY_FOLLOW: map_ready <= map_valid;
       default: map_ready <= 1'b0;
     endcase
+    if (core_cycle + 1 >= stall_at && core_cycle + 1 < stall_at + stall_length) map_ready <= 1'b0;
   end
 
   // map checker
@@ -891,6 +899,42 @@
     cfg_rdata_prev = cfg_rdata;
   end
 
+  // stall monitor
+
+  // the model runs over this history from the last clear. the core reset counts from the edge
+  // that samples rst_n low, so a read in the few cycles before the core is in reset is not judged.
+  longint stall_total = 0;
+  longint last_stall_cycle = -1;
+  logic [3:0] history[$];
+  longint history_start = 0;
+
+  // last clear
+  bit clear_known = 0;
+  longint clear_first = 0;
+  longint clear_last = 0;
+
+  bit stall_exact = 0;
+  int unsigned stall_delay = 0;
+
+  longint cfg_ack_cycle = 0;
+
+  always @(posedge cfg_ack) cfg_ack_cycle = core_cycle;
+
+  always @(posedge clk) begin
+    int unsigned high_now;
+    bit in_reset;
+    bit entering;
+
+    high_now = rst_n ? core_high_edges + 1 : 0;
+    in_reset = high_now < 4;
+    entering = !rst_n && core_low_edges < 6;
+    history.push_back({map_valid === 1'b1, map_ready === 1'b1, in_reset, entering});
+    if (map_valid === 1'b1 && map_ready === 1'b0) begin
+      stall_total++;
+      last_stall_cycle = core_cycle;
+    end
+  end
+
   // register port master
 
   real cfg_master_edge_time = -1.0;
@@ -940,6 +984,57 @@
     cfg_master_edge_time = $realtime;
   endtask
 
+  function automatic void note_clear(longint request, longint ack);
+    clear_known = 1;
+    clear_first = stall_exact ? request + stall_delay : request;
+    clear_last = stall_exact ? request + stall_delay : ack;
+    while (history_start < clear_first - 8 && history.size() > 0) begin
+      void'(history.pop_front());
+      history_start++;
+    end
+  endfunction
+
+  // values a read in cycles first to last can return, 0 in bit 0 and 1 in bit 1
+  function automatic int unsigned stall_read_values(longint first, longint last);
+    int unsigned values;
+    longint from;
+    longint to;
+
+    values = 0;
+    from = clear_known ? clear_first : history_start;
+    to = clear_known ? clear_last : history_start;
+    for (longint w = from; w <= to; w++) begin
+      bit stalled;
+
+      stalled = 0;
+      for (longint c = w; c < last; c++) begin
+        logic [3:0] entry;
+
+        entry = history[c - history_start];
+        stalled = map_stalled_next(stalled, entry[1], entry[3], entry[2], clear_known && c == w);
+        if (c + 1 >= first) values |= 1 << stalled;
+      end
+    end
+    return values;
+  endfunction
+
+  // returns 0 when either value is allowed
+  function automatic bit stall_value(output logic [31:0] value);
+    longint first;
+    longint last;
+    int unsigned values;
+
+    value = 0;
+    first = cfg_request_cycle + (stall_exact ? stall_delay : 0);
+    last = stall_exact ? first : cfg_ack_cycle;
+    for (longint c = first - 1; c <= last; c++) begin
+      if (c >= history_start && c - history_start < history.size() && history[c - history_start][0]) return 0;
+    end
+    values = stall_read_values(first, last);
+    value = 32'(values == 2);
+    return values != 3;
+  endfunction
+
   // register image
 
   function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
@@ -955,6 +1050,7 @@
         TOP_MAPS_DONE: collector.maps_done = 0;
         TOP_MAPS_DROPPED: maps_dropped_seen = 0;
         TOP_PARTIAL_FRAMES: collector.partial_frames = 0;
+        TOP_MAP_STALLED: note_clear(cfg_request_cycle, cfg_ack_cycle);
         default: ;
       endcase
     end else if (addr < 12'h200) begin
@@ -985,6 +1081,7 @@
         TOP_RISE_GAIN: value = 32'(top_rise_gain);
         TOP_FALL_GAIN: value = 32'(top_fall_gain);
         TOP_DRIVE_LIMIT: value = 32'(top_drive_limit);
+        TOP_MAP_STALLED: return stall_value(value);
         TOP_MAPS_DONE: begin
           value = collector.maps_done;
           return maps_quiet();
@@ -2654,6 +2751,419 @@
     drive_limit_done = 1;
   end
 
+  // map stall flag
+
+  // expected -1 leaves it to the model
+  task automatic stall_read(int expected, string what);
+    logic [31:0] rdata;
+    logic [31:0] value;
+    bit certain;
+
+    read_reg(TOP_MAP_STALLED, rdata);
+    certain = expected_read(TOP_MAP_STALLED, value);
+    if (certain && rdata !== value)
+      fail($sformatf("%s: MAP_STALLED read %08h, the model gives %08h", what, rdata, value));
+    else if (!certain && rdata !== 32'd0 && rdata !== 32'd1)
+      fail($sformatf("%s: MAP_STALLED read %08h", what, rdata));
+    if (expected >= 0 && rdata !== 32'(expected))
+      fail($sformatf("%s: MAP_STALLED read %08h, expected %08h", what, rdata, expected));
+    if (expected >= 0 && (!certain || value != 32'(expected)))
+      fail($sformatf("model: %s: MAP_STALLED %s, expected %0d", what,
+                     certain ? $sformatf("%0d", value) : "either", expected));
+  endtask
+
+  longint stalls_before = 0;
+
+  task automatic schedule_stall(longint first, int unsigned length);
+    stalls_before = stall_total;
+    stall_length = length;
+    stall_at = first;
+  endtask
+
+  task automatic check_stall();
+    while (core_cycle <= stall_at + stall_length) @(negedge clk);
+    if (stall_total != stalls_before + stall_length || last_stall_cycle != stall_at + stall_length - 1)
+      fail($sformatf("stimulus: %0d stall cycles up to cycle %0d, aimed at %0d from cycle %0d",
+                     stall_total - stalls_before, last_stall_cycle, stall_length, stall_at));
+  endtask
+
+  task automatic stall_cycles(longint first, int unsigned length);
+    schedule_stall(first, length);
+    check_stall();
+  endtask
+
+  task automatic next_map_start(output longint first_word);
+    int unsigned started;
+
+    started = map_start_cycles.size();
+    while (map_start_cycles.size() == started) @(negedge clk);
+    first_word = map_start_cycles[$];
+  endtask
+
+  // reset value and cycles that are no stall
+  task automatic stall_registers();
+    longint stalls;
+
+    stall_read(0, "first read after a core reset");
+    read_expect(12'h019, 0);
+    read_expect(12'h01B, 0);
+    write_reg(TOP_MAP_STALLED, 32'hFFFF_FFFF);
+    stall_read(0, "after a write of all ones");
+    write_reg(TOP_MAP_STALLED, 32'h0000_0001);
+    stall_read(0, "after a write of 1");
+
+    stalls = stall_total;
+    ready_mode = READY_LOW;
+    wait_clk(300);
+    stall_read(0, "map_ready low with map_valid low");
+    ready_mode = READY_HIGH;
+
+    program_settings(4, 5, 1);
+    push_frames(1);
+    drain(20000);
+    if (stall_total != stalls) fail("stimulus: a stall cycle in a map streamed with map_ready high");
+    stall_read(0, "after a map streamed with map_ready high");
+  endtask
+
+  // set, held, cleared by any value
+  task automatic stall_hold();
+    longint first_word;
+    longint stalls;
+
+    ready_mode = READY_HIGH;
+    push_frames(6);
+
+    next_map_start(first_word);
+    stall_cycles(first_word + 40, 1);
+    stall_read(1, "after one stall cycle");
+    next_map_start(first_word);
+    while (in_map) @(negedge clk);
+    wait_clk(500);
+    stall_read(1, "held across a map streamed without a stall");
+    write_reg(TOP_MAP_STALLED, 32'h0000_0000);
+    stall_read(0, "after a write of 0");
+
+    // first word
+    stalls = stall_total;
+    ready_mode = READY_FOLLOW;
+    next_map_start(first_word);
+    while (in_map) @(negedge clk);
+    ready_mode = READY_HIGH;
+    if (stall_total != stalls + 1 || last_stall_cycle != first_word)
+      fail($sformatf("stimulus: %0d stall cycles with map_ready following map_valid, the last in cycle %0d",
+                     stall_total - stalls, last_stall_cycle));
+    stall_read(1, "after a stall on the first word");
+    write_reg(TOP_MAP_STALLED, 32'h0000_0001);
+    stall_read(0, "after a write of 1");
+
+    // last word
+    next_map_start(first_word);
+    stall_cycles(first_word + 143, 1);
+    stall_read(1, "after a stall on the last word");
+    write_reg(TOP_MAP_STALLED, 32'hFFFF_FFFF);
+    stall_read(0, "after a write of all ones");
+
+    next_map_start(first_word);
+    stall_cycles(first_word + 10, 40);
+    stall_read(1, "after 40 stall cycles");
+    write_reg(TOP_MAP_STALLED, 32'hFFFF_FFFE);
+    stall_read(0, "after a write of all ones but bit 0");
+
+    next_map_start(first_word);
+    stall_cycles(first_word + 5, 1);
+    stall_cycles(first_word + 100, 1);
+    stall_read(1, "after two stall cycles");
+    write_reg(TOP_MAP_STALLED, 32'h8000_0000);
+    stall_read(0, "after a write of bit 31");
+    drain(20000);
+  endtask
+
+  // neighbours and one-bit aliases
+  task automatic stall_neighbours();
+    logic [11:0] neighbours[$];
+    longint first_word;
+
+    neighbours = '{12'h019, 12'h01B, 12'h018, 12'h01E, 12'h012, 12'h00A, 12'h03A, 12'h05A, 12'h09A,
+                   12'h11A, 12'h21A, 12'h41A, 12'h81A};
+    foreach (neighbours[i]) read_check(neighbours[i]);
+    push_frames(1);
+    next_map_start(first_word);
+    stall_cycles(first_word + 60, 1);
+    drain(20000);
+    stall_read(1, "after one stall cycle");
+    foreach (neighbours[i])
+      write_reg(neighbours[i], (neighbours[i] == TOP_DRIVE_LIMIT) ? 32'(top_drive_limit) : 32'hFFFF_FFFF);
+    stall_read(1, "after writes to its neighbours");
+    foreach (neighbours[i]) read_check(neighbours[i]);
+    for (int a = 0; a < 'h20; a++) read_check(12'(a));
+    write_reg(TOP_MAP_STALLED, rng_test.next());
+    stall_read(0, "cleared after writes to its neighbours");
+    foreach (neighbours[i]) read_check(neighbours[i]);
+  endtask
+
+  // one stall around a read
+  task automatic stall_read_probe(int offset, int unsigned delay);
+    longint first_word;
+    longint request;
+    logic [31:0] rdata;
+    bit expected;
+
+    next_map_start(first_word);
+    write_reg(TOP_MAP_STALLED, rng_test.next());
+    repeat (2) @(negedge cfg_clk);
+    request = core_cycle + 5;
+    schedule_stall(request + offset, 1);
+    read_reg(TOP_MAP_STALLED, rdata);
+    if (cfg_request_cycle != request)
+      fail($sformatf("stimulus: read requested in cycle %0d, aimed at %0d", cfg_request_cycle, request));
+    check_stall();
+    expected = offset < int'(delay);
+    if (rdata !== 32'(expected))
+      fail($sformatf("read requested %0d cycles after a stall cycle returned %08h, expected %0d", -offset,
+                     rdata, expected));
+    if (offset < 0 && rdata !== 32'd1)
+      fail($sformatf("read whose cfg_req rose after the stall's edge (%0d cycles) returned %08h", -offset, rdata));
+    if (stall_at >= cfg_ack_cycle && rdata !== 32'd0)
+      fail($sformatf("read whose cfg_ack rose before the stall's edge returned %08h", rdata));
+    stall_read(1, "after the stall cycle");
+  endtask
+
+  // one stall around a clear, and a read requested as soon as the clear is done. the port takes
+  // that read only after the clear's acknowledge has returned low, a cycle of cfg_clk later than
+  // a read requested on an idle port, so the read is judged by its request and cfg_ack alone.
+  task automatic stall_clear_probe(int offset, int unsigned delay);
+    longint first_word;
+    longint request;
+    longint stall;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    bit kept;
+    bit certain;
+
+    next_map_start(first_word);
+    @(negedge clk);
+    stall_cycles(core_cycle + 2, 1);
+    repeat (2) @(negedge cfg_clk);
+    request = core_cycle + 5;
+    stall = request + offset;
+    schedule_stall(stall, 1);
+    write_reg(TOP_MAP_STALLED, rng_test.next());
+    if (cfg_request_cycle != request)
+      fail($sformatf("stimulus: clear requested in cycle %0d, aimed at %0d", cfg_request_cycle, request));
+    kept = offset >= int'(delay);
+    if ((stall >= cfg_ack_cycle && !kept) || (offset < 0 && kept))
+      fail($sformatf("model: a clear performed %0d cycles after its request is outside its request and cfg_ack",
+                     delay));
+    stall_exact = 0;
+    read_reg(TOP_MAP_STALLED, rdata);
+    check_stall();
+    certain = expected_read(TOP_MAP_STALLED, value);
+    if (certain && rdata !== value)
+      fail($sformatf("read after a clear with a stall %0d cycles after the clear's request returned %08h, the model gives %0d",
+                     offset, rdata, value));
+    if (kept && stall < cfg_request_cycle && rdata !== 32'd1)
+      fail($sformatf("read after a clear missed a stall %0d cycles after the clear's request, before its own request",
+                     offset));
+    if ((!kept || stall >= cfg_ack_cycle) && rdata !== 32'd0)
+      fail($sformatf("read after a clear saw a stall %0d cycles after the clear's request, which it cannot see",
+                     offset));
+    stall_exact = 1;
+    stall_read(kept, $sformatf("clear with a stall %0d cycles after its request", offset));
+  endtask
+
+  // The core's cycle of an access is found from MAP_STATUS bit 1, which rises at the swap. the
+  // swap is taken as the fourth edge before the edge where map_valid rises, so a read performed
+  // 4 cycles before the first word sees it. every request of the run has the same cfg_clk
+  // phase, so each access that an idle port takes is performed the same cycles after its request.
+  task automatic stall_timing();
+    int seen_offset;
+    int unseen_offset;
+    int unsigned delay;
+    int unsigned ack_cycles;
+    int unsigned gap;
+    int unsigned late_ack_cycles;
+    logic [31:0] rdata;
+    longint write_request;
+    int read_offsets[$];
+    int clear_offsets[$];
+
+    ready_mode = READY_HIGH;
+    lone_frame(0, lone_frame_cycles[0]);
+    lone_frame(1, lone_frame_cycles[1]);
+    read_reg(TOP_MAP_STATUS, rdata);
+    request_phase = cfg_request_cycle % 5;
+
+    seen_offset = -10;
+    unseen_offset = 40;
+    access_before_map(seen_offset, 0, 0, rdata);
+    if (!rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles after the first word was %03b", -seen_offset, rdata[2:0]));
+    access_before_map(unseen_offset, 0, 0, rdata);
+    if (rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles before the first word was %03b", unseen_offset, rdata[2:0]));
+    while (unseen_offset - seen_offset > 1) begin
+      int offset;
+
+      offset = (seen_offset + unseen_offset) / 2;
+      access_before_map(offset, 0, 0, rdata);
+      if (rdata[1]) seen_offset = offset;
+      else unseen_offset = offset;
+    end
+    delay = seen_offset - 4;
+
+    // back-to-back and idle reads
+    write_reg(TOP_MAP_STALLED, 0);
+    write_request = cfg_request_cycle;
+    read_reg(TOP_MAP_STALLED, rdata);
+    gap = cfg_request_cycle - write_request;
+    late_ack_cycles = cfg_ack_cycle - cfg_request_cycle;
+    repeat (2) @(negedge cfg_clk);
+    read_reg(TOP_MAP_STALLED, rdata);
+    ack_cycles = cfg_ack_cycle - cfg_request_cycle;
+    $display("MAP_STATUS read requested %0d cycles before a first word sees the swap, %0d not", seen_offset,
+             unseen_offset);
+    $display("an access requested in cycle r is performed in cycle r+%0d, cfg_ack rises in cycle r+%0d", delay,
+             ack_cycles);
+    $display("a read requested as soon as a write is done follows it by %0d cycles, cfg_ack %0d cycles after it",
+             gap, late_ack_cycles);
+    if (seen_offset < 4 || delay > ack_cycles)
+      fail($sformatf("access performed %0d cycles after its request, outside the %0d cycles to its acknowledge",
+                     delay, ack_cycles));
+    stall_exact = 1;
+    stall_delay = delay;
+
+    for (int offset = -3; offset <= int'(ack_cycles) + 1; offset++) begin
+      if (offset <= 1 || (offset >= int'(delay) - 2 && offset <= int'(delay) + 2) || offset >= int'(ack_cycles) - 1)
+        read_offsets.push_back(offset);
+    end
+    for (int offset = -3; offset <= int'(gap + late_ack_cycles) + 1; offset++) begin
+      if (offset <= 0 || (offset >= int'(delay) - 2 && offset <= int'(delay) + 2) || offset == int'(ack_cycles) ||
+          (offset >= int'(gap) - 2 && offset <= int'(gap) + 1) || offset >= int'(gap + late_ack_cycles) - 1)
+        clear_offsets.push_back(offset);
+    end
+    push_frames(read_offsets.size() + clear_offsets.size());
+    foreach (read_offsets[i]) stall_read_probe(read_offsets[i], delay);
+    foreach (clear_offsets[i]) stall_clear_probe(clear_offsets[i], delay);
+    $display("stall cycles swept from %0d to %0d cycles after a read's request and from %0d to %0d after a clear's",
+             read_offsets[0], read_offsets[$], clear_offsets[0], clear_offsets[$]);
+    drain(20000);
+    stall_exact = 0;
+  endtask
+
+  // random stalls
+  task automatic stall_traffic();
+    int unsigned streamed;
+    int unsigned outcomes[3];
+    int unsigned reads;
+
+    outcomes = '{0, 0, 0};
+    reads = 0;
+    ready_mode = READY_RANDOM;
+    ready_low_percent = 20;
+    streamed = maps_streamed;
+    push_frames(3);
+    while (maps_streamed < streamed + 3) begin
+      logic [31:0] rdata;
+      logic [31:0] value;
+
+      if (reads % 5 == 0) write_reg(TOP_MAP_STALLED, rng_test.next());
+      read_reg(TOP_MAP_STALLED, rdata);
+      reads++;
+      if (!expected_read(TOP_MAP_STALLED, value)) begin
+        outcomes[2]++;
+        if (rdata !== 32'd0 && rdata !== 32'd1) fail($sformatf("MAP_STALLED read %08h", rdata));
+      end else begin
+        outcomes[value]++;
+        if (rdata !== value) fail($sformatf("MAP_STALLED read %08h in random stalls, the model gives %08h", rdata,
+                                            value));
+      end
+    end
+    ready_mode = READY_HIGH;
+    drain(20000);
+    $display("reads in random stalls: %0d clear, %0d set, %0d either", outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0) fail("stimulus: random stalls gave no certain read of each value");
+  endtask
+
+  bit stall_reset_request = 0;
+  real stall_reset_rise = 0.0;
+
+  initial forever begin
+    wait (stall_reset_request);
+    pulse_core_reset(0.0, stall_reset_rise);
+    stall_reset_request = 0;
+  end
+
+  task automatic stall_core_reset(string what);
+    stall_reset_request = 1;
+    #(8.0);
+    stall_read(0, $sformatf("read requested in a core reset, %s", what));
+    if (cfg_ack_rise_time < stall_reset_rise) fail("read requested in a core reset acknowledged before it ended");
+    wait_core_ready();
+    stall_read(0, $sformatf("after a core reset, %s", what));
+    program_settings(4, 5, 1);
+  endtask
+
+  // port reset keeps, core reset clears
+  task automatic stall_resets();
+    longint first_word;
+    longint fall_cycle;
+    logic [31:0] rdata;
+    bit acked;
+
+    ready_mode = READY_HIGH;
+    push_frames(1);
+    next_map_start(first_word);
+    stall_cycles(first_word + 20, 1);
+    drain(20000);
+    pulse_port_reset(1.3);
+    stall_read(1, "after a register port reset");
+    pulse_offset = 3.6;
+    pulse_kind = PULSE_PORT;
+    cfg_access(0, TOP_MAP_STALLED, 0, rdata, acked);
+    wait (pulse_kind == PULSE_NONE);
+    stall_read(1, "after a register port reset during a read of it");
+    write_reg(TOP_MAP_STALLED, 32'h0000_0001);
+    pulse_port_reset(2.2);
+    stall_read(0, "cleared, after a register port reset");
+
+    push_frames(1);
+    next_map_start(first_word);
+    stall_cycles(first_word + 20, 1);
+    drain(20000);
+    stall_core_reset("with the flag set");
+
+    // stall cycles into the reset
+    push_frames(1);
+    next_map_start(first_word);
+    while (word_count < 20) @(negedge clk);
+    ready_mode = READY_LOW;
+    wait_clk(30);
+    @(negedge clk);
+    fall_cycle = core_cycle;
+    stall_core_reset("with stall cycles into it");
+    ready_mode = READY_HIGH;
+    $display("stall cycles ran on until %0d cycles after rst_n fell", last_stall_cycle - fall_cycle);
+    if (last_stall_cycle <= fall_cycle) fail("stimulus: no stall cycle after rst_n fell");
+  endtask
+
+  // with +map_stalled, after the run's own test and a core reset
+  bit map_stalled_started = 0;
+  bit map_stalled_done = 0;
+
+  initial begin
+    real rise_time;
+
+    wait (map_stalled_started);
+    wait_clk(300);
+    ready_mode = READY_HIGH;
+    pulse_core_reset(0.0, rise_time);
+    stall_registers();
+    stall_hold();
+    stall_neighbours();
+    stall_timing();
+    stall_traffic();
+    stall_resets();
+    map_stalled_done = 1;
+  end
+
   // test sequencer
   initial begin
     real watchdog_ns;
@@ -2703,6 +3213,10 @@
       drive_limit_started = 1;
       wait (drive_limit_done);
     end
+    if ($test$plusargs("map_stalled")) begin
+      map_stalled_started = 1;
+      wait (map_stalled_done);
+    end
     wait_clk(300);
     finish_bench();
   end
