`timescale 1ns / 1ps

module lde_strip_tb;

  import lde_ref_pkg::*;

  typedef struct {
    bit write;
    int unsigned address;
    int unsigned data;
  } reg_op_t;

  // the last decision of zone row r is due before row r+2 can end, 272 cycles
  // at the minimum zone size, so the first one within 272 - 7 * 16
  localparam longint LATENCY_LIMIT = 160;
  localparam int unsigned ERROR_PRINTS = 20;

  logic clk;

  lde_strip_pins strip_pins (.clk(clk));

  lde_strip dut (
    .clk       (clk),
    .rst_n     (strip_pins.rst_n),
    .pix_valid (strip_pins.pix_valid),
    .pix_data  (strip_pins.pix_data),
    .reg_valid (strip_pins.reg_valid),
    .reg_write (strip_pins.reg_write),
    .reg_addr  (strip_pins.reg_addr),
    .reg_wdata (strip_pins.reg_wdata),
    .reg_rdata (strip_pins.reg_rdata),
    .dec_valid (strip_pins.dec_valid),
    .dec_first (strip_pins.dec_first),
    .dec_row   (strip_pins.dec_row),
    .dec_col   (strip_pins.dec_col),
    .dec_level (strip_pins.dec_level),
    .scan_en   (strip_pins.scan_en),
    .scan_in   (strip_pins.scan_in),
    .scan_out  (strip_pins.scan_out)
  );

  // clock
  real clock_period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) clock_period_ns = 1.0;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  class strip_bench;

    virtual lde_strip_pins pins;
    real period_ns;

    // random numbers
    int unsigned random_state;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int unsigned random_range(int unsigned low, int unsigned high);
      return low + random32() % (high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return random32() % 100 < percent;
    endfunction

    // bench state
    strip_model model;
    longint cycle;
    int unsigned errors;
    int unsigned checked_decisions;
    int unsigned checked_marks;
    int unsigned moved_marks;
    int unsigned mark_rows[$];
    int unsigned checked_reads;
    string test_name;

    bit next_rst_n;
    bit next_valid;
    bit [61:0] next_data;
    reg_op_t reg_ops[$];
    bit previous_rst_n;
    bit counter_checks_off;

    // decisions seen while the search delay is measured, as row * 8 + column
    bit measuring;
    int unsigned measured[$];

    // reads in flight, by cycle modulo 4
    bit read_issued[4];
    int unsigned read_expected[4];
    bit read_known[4];
    int unsigned rdata_expected;
    bit rdata_known;

    // decision timing
    longint latency;
    bit latency_known;
    decision_t grace_queue[$];
    longint grace_cycle;
    int unsigned last_search_id;
    int unsigned last_col;
    longint last_decision_cycle;
    longint spacing_max;
    longint spacing_min;

    function new(virtual lde_strip_pins bus);
      pins = bus;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINTS) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void accept_decision(decision_t expected);
      if (pins.dec_row !== 5'(expected.row) || pins.dec_col !== 3'(expected.col) || pins.dec_level !== 6'(expected.level) ||
          pins.dec_first !== expected.first) begin
        fail($sformatf("decision row %0d col %0d level %0d first %b, expected row %0d col %0d level %0d first %b",
                       pins.dec_row, pins.dec_col, pins.dec_level, pins.dec_first, expected.row, expected.col,
                       expected.level, expected.first));
      end
      if (expected.first) begin
        checked_marks++;
        if (expected.row != 0) moved_marks++;
        mark_rows.push_back(expected.row);
      end
      if (expected.search_id == last_search_id && expected.col == last_col + 1) begin
        if (cycle - last_decision_cycle > spacing_max) spacing_max = cycle - last_decision_cycle;
        if (cycle - last_decision_cycle < spacing_min) spacing_min = cycle - last_decision_cycle;
      end
      last_search_id = expected.search_id;
      last_col = expected.col;
      last_decision_cycle = cycle;
      checked_decisions++;
    endfunction

    function longint due_cycle(decision_t expected);
      return expected.row_end + latency + ZONE_CYCLES * expected.col;
    endfunction

    function void check_decisions();
      decision_t head;

      // the cycle after rst_n falls may still carry a decision that was due
      if (cycle == grace_cycle) begin
        if (pins.dec_valid === 1'b1) begin
          if (grace_queue.size() == 0) begin
            fail("dec_valid in the cycle after reset with no decision due");
          end else begin
            head = grace_queue.pop_front();
            if (latency_known && cycle != due_cycle(head)) fail("decision out of time in the cycle after reset");
            accept_decision(head);
          end
        end
        grace_queue.delete();
        return;
      end

      if (model.expected.size() == 0) begin
        if (pins.dec_valid !== 1'b0) fail("dec_valid high with no decision due");
        return;
      end

      head = model.expected[0];
      if (latency_known) begin
        if (pins.dec_valid === 1'b1) begin
          if (cycle != due_cycle(head)) begin
            fail($sformatf("decision row %0d col %0d at cycle %0d, due at %0d", head.row, head.col, cycle,
                           due_cycle(head)));
          end
          accept_decision(head);
          void'(model.expected.pop_front());
        end else if (pins.dec_valid !== 1'b0) begin
          fail("dec_valid unknown");
        end else if (cycle >= due_cycle(head)) begin
          fail($sformatf("decision row %0d col %0d missing at cycle %0d", head.row, head.col, due_cycle(head)));
          void'(model.expected.pop_front());
        end
      end else begin
        if (pins.dec_valid === 1'b1) begin
          latency = cycle - head.row_end - ZONE_CYCLES * head.col;
          latency_known = 1;
          if (latency <= ZONE_CYCLES || latency > LATENCY_LIMIT) begin
            fail($sformatf("first decision %0d cycles after its zone row ended", latency));
          end
          $display("decision latency %0d cycles after the last beat of a zone row", latency);
          accept_decision(head);
          void'(model.expected.pop_front());
        end else if (pins.dec_valid !== 1'b0) begin
          fail("dec_valid unknown");
        end else if (cycle > head.row_end + LATENCY_LIMIT + ZONE_CYCLES * head.col) begin
          fail($sformatf("decision row %0d col %0d missing", head.row, head.col));
          void'(model.expected.pop_front());
        end
      end
    endfunction

    function void check_rdata();
      int slot;

      slot = int'((cycle - 2) % 4);
      if (cycle >= 2 && read_issued[slot]) begin
        rdata_expected = read_expected[slot];
        rdata_known = read_known[slot];
        read_issued[slot] = 0;
        if (rdata_known) checked_reads++;
      end
      if (rdata_known && pins.reg_rdata !== rdata_expected) begin
        fail($sformatf("reg_rdata %08h, expected %08h", pins.reg_rdata, rdata_expected));
        rdata_known = 0;
      end
    endfunction

    // One cycle: check the outputs of this cycle, then drive its inputs and
    // give the same inputs to the model.
    task tick();
      reg_op_t op;
      bit have_op;
      int slot;

      @(negedge pins.clk);
      cycle++;

      // outputs are judged once the first reset has acted
      if (cycle >= 3) begin
        if (measuring) begin
          if (pins.dec_valid === 1'b1) measured.push_back(8 * pins.dec_row + pins.dec_col);
        end else begin
          check_decisions();
        end
        check_rdata();
      end

      have_op = 0;
      if (reg_ops.size() != 0 && !(next_rst_n && !previous_rst_n)) begin
        op = reg_ops.pop_front();
        have_op = 1;
      end
      if (next_rst_n && !previous_rst_n && next_valid) fail("bench drives a beat as rst_n rises");

      pins.rst_n = next_rst_n;
      pins.pix_valid = next_valid;
      pins.pix_data = next_valid ? next_data : 62'(random32()) << 30 | 62'(random32());
      pins.reg_valid = have_op;
      pins.reg_write = have_op ? op.write : 1'(random32());
      pins.reg_addr = have_op ? 8'(op.address) : 8'(random32());
      pins.reg_wdata = have_op ? op.data : random32();

      slot = int'(cycle % 4);
      read_issued[slot] = 0;
      if (next_rst_n) begin
        model.step(next_valid, next_data);
        if (have_op && op.write) model.write(op.address, op.data);
        if (have_op && !op.write) begin
          read_issued[slot] = 1;
          read_expected[slot] = model.read(op.address);
          read_known[slot] = model.settled(op.address) &&
                             !(counter_checks_off && op.address >= ADDR_LINE_ERRORS && op.address <= ADDR_OVERRUNS);
        end
      end else begin
        if (previous_rst_n) begin
          grace_queue = model.expected;
          grace_cycle = cycle + 1;
          foreach (read_issued[i]) read_issued[i] = 0;
          rdata_known = 0;
        end
        model.reset();
      end
      if (model.ambiguous) begin
        if (!measuring) fail($sformatf("stimulus leaves the outcome open: %s", model.ambiguity));
        model.ambiguous = 0;
      end

      previous_rst_n = next_rst_n;
      next_valid = 0;
    endtask

    task idle(int unsigned cycles);
      repeat (cycles) tick();
    endtask

    task flush_ops();
      while (reg_ops.size() != 0) tick();
      idle(3);
    endtask

    function void push_write(int unsigned address, int unsigned data);
      reg_op_t op;

      op.write = 1;
      op.address = address;
      op.data = data;
      reg_ops.push_back(op);
    endfunction

    function void push_read(int unsigned address);
      reg_op_t op;

      op.write = 0;
      op.address = address;
      op.data = random32();
      reg_ops.push_back(op);
    endfunction

    task write_reg(int unsigned address, int unsigned data);
      push_write(address, data);
      while (reg_ops.size() != 0) tick();
    endtask

    // read with the value returned to the caller
    task read_reg(int unsigned address, output int unsigned value);
      push_read(address);
      while (reg_ops.size() != 0) tick();
      idle(2);
      value = pins.reg_rdata;
    endtask

    task read_all();
      for (int address = 0; address < 256; address++) push_read(address);
      flush_ops();
    endtask

    task read_counters();
      for (int address = ADDR_LINE_ERRORS; address <= ADDR_OVERRUNS; address++) push_read(address);
      flush_ops();
    endtask

    // reset at the specified minimum length of 20 ns
    task reset_pulse();
      next_rst_n = 0;
      idle(int'($ceil(20.0 / period_ns)));
      next_rst_n = 1;
      tick();
    endtask

    task drain();
      int unsigned waited;

      waited = 0;
      while (model.pending() != 0 && waited < 4000) begin
        tick();
        waited++;
      end
      idle(60);
    endtask

    // pixels
    int unsigned zone_kind[8];
    int unsigned zone_center[8];
    int unsigned zone_spread[8];

    function void new_profiles();
      for (int c = 0; c < 8; c++) begin
        zone_kind[c] = random_range(0, 4);
        zone_center[c] = random_range(0, 1023);
        zone_spread[c] = random_range(0, 3) == 0 ? random_range(0, 8) : random_range(0, 300);
      end
    endfunction

    function bit [29:0] make_pixel(int unsigned col);
      int value;
      int unsigned red;
      int unsigned green;
      int unsigned blue;

      case (zone_kind[col % 8])
        0: value = zone_center[col % 8];
        1: value = int'(zone_center[col % 8]) + int'(random_range(0, 2 * zone_spread[col % 8])) -
                   int'(zone_spread[col % 8]);
        2: value = int'(random_range(0, 1023));
        3: value = chance(70) ? int'(zone_center[col % 8]) : int'(zone_spread[col % 8]);
        default: value = chance(50) ? int'(random_range(0, 40)) : int'(random_range(900, 1023));
      endcase
      if (value < 0) value = 0;
      if (value > 1023) value = 1023;

      red = random_range(0, value);
      green = random_range(0, value);
      blue = random_range(0, value);
      case (random_range(0, 2))
        0: red = value;
        1: green = value;
        default: blue = value;
      endcase
      return {10'(red), 10'(green), 10'(blue)};
    endfunction

    // settings
    function void random_thresholds(output int unsigned thresholds[64], input int unsigned kind);
      thresholds[0] = 0;
      for (int i = 1; i < 64; i++) thresholds[i] = random_range(0, 1023);
      case (kind)
        0: begin
          for (int i = 2; i < 64; i++) begin
            for (int j = i; j > 1 && thresholds[j - 1] > thresholds[j]; j--) begin
              int unsigned swap;

              swap = thresholds[j];
              thresholds[j] = thresholds[j - 1];
              thresholds[j - 1] = swap;
            end
          end
        end
        1: begin
          int unsigned offset;

          offset = random_range(0, 15);
          for (int i = 1; i < 64; i++) thresholds[i] = 16 * i + offset;
        end
        2: ;
        default: begin
          for (int i = 1; i < 64; i++) thresholds[i] = (i < 20) ? 0 : (i > 50) ? 1023 : 32 + 20 * (i - 20);
        end
      endcase
    endfunction

    function void push_thresholds(int unsigned thresholds[64]);
      for (int i = 1; i < 64; i++) push_write(i, thresholds[i] | (random32() & 'hFFFFFC00));
    endfunction

    function void push_budgets(int unsigned pixels);
      int unsigned clip_count;
      int unsigned clip_luma;
      int unsigned leak;
      int unsigned dark;

      clip_count = chance(10) ? 'hFFFF : random_range(0, pixels / 2);
      clip_luma = chance(10) ? 'h3FFFFFF : random_range(0, pixels * 500);
      leak = chance(10) ? 'h3FFFFF : chance(10) ? 0 : random_range(0, 63 * pixels);
      dark = chance(10) ? random_range(0, 63) : random_range(0, 24);
      push_write(ADDR_CLIP_COUNT_BUDGET, clip_count | (random32() & 'hFFFF0000));
      push_write(ADDR_CLIP_LUMA_BUDGET, clip_luma | (random32() & 'hFC000000));
      push_write(ADDR_LEAK_BUDGET, leak | (random32() & 'hFFC00000));
      push_write(ADDR_DARK_BIN, dark | (random32() & 'hFFFFFFC0));
    endfunction

    function void push_geometry(int unsigned width, int unsigned height);
      push_write(ADDR_ZONE_WIDTH, width);
      push_write(ADDR_ZONE_HEIGHT, height);
    endfunction

    function void push_random_settings(int unsigned width, int unsigned height);
      int unsigned thresholds[64];

      random_thresholds(thresholds, random_range(0, 3));
      push_thresholds(thresholds);
      push_budgets(2 * width * height);
    endfunction

    // pixel stream
    int unsigned stream_width;
    int unsigned stream_height;
    int unsigned stream_line;
    bit stream_sof;
    int unsigned gap_percent;
    int unsigned gap_max;
    int unsigned read_percent;

    task send_beat(bit sof, bit eol, int unsigned col);
      if (gap_percent != 0 && chance(gap_percent)) idle(random_range(1, gap_max));
      if (read_percent != 0 && reg_ops.size() == 0 && chance(read_percent)) begin
        push_read(chance(50) ? random_range(0, 'h4F) : random_range(0, 255));
      end
      next_valid = 1;
      next_data = {eol, sof, make_pixel(col), make_pixel(col)};
      tick();
    endtask

    // setting writes are kept at least 7 cycles ahead of a SOF
    task start_frame();
      while (reg_ops.size() != 0) tick();
      while (cycle - model.last_setting_write <= 6) tick();
      stream_width = model.programmed.zone_width;
      stream_height = model.programmed.zone_height;
      stream_line = 0;
      stream_sof = 1;
      new_profiles();
    endtask

    function void next_line();
      stream_sof = 0;
      stream_line++;
      if (stream_line == stream_height) begin
        stream_line = 0;
        new_profiles();
      end
    endfunction

    // a line of the given length with EOL on beat eol_beat (none when out of range)
    task send_line(int unsigned beats, int eol_beat);
      for (int b = 0; b < beats; b++) begin
        send_beat(stream_sof && b == 0, b == eol_beat, b / stream_width);
      end
      next_line();
    endtask

    task send_lines(int unsigned count);
      repeat (count) send_line(8 * stream_width, 8 * stream_width - 1);
    endtask

    task send_rows(int unsigned count);
      send_lines(count * stream_height - stream_line);
    endtask

    task send_frame();
      start_frame();
      send_rows(ZONE_ROWS);
    endtask

    // tests

    task test_workload();
      int unsigned width;
      int unsigned height;

      width = 2;
      height = 12;
      push_geometry(width, height);
      push_random_settings(width, height);
      flush_ops();
      read_percent = 10;

      start_frame();
      send_rows(9);
      push_random_settings(width, height);
      send_rows(9);
      send_frame();
      drain();
      read_counters();

      for (int c = 0; c < 4; c++) begin
        if (model.counter[c] != 0) fail("workload counted an error");
      end
      $display("FIGURE zone_cycles %0d", spacing_max);
    endtask

    task test_min_zone();
      int unsigned passing[2][2] = '{'{1, 17}, '{17, 1}};
      int unsigned failing[4][2] = '{'{2, 8}, '{16, 1}, '{1, 16}, '{4, 4}};
      int unsigned overruns_before;

      // at the minimum, no overrun
      foreach (passing[i]) begin
        push_geometry(passing[i][0], passing[i][1]);
        push_random_settings(passing[i][0], passing[i][1]);
        flush_ops();
        overruns_before = model.counter[OVERRUNS];
        send_frame();
        drain();
        read_counters();
        if (model.counter[OVERRUNS] != overruns_before) fail("model counts an overrun at the minimum zone size");
      end

      // one step below, an overrun in each zone row but the last
      foreach (failing[i]) begin
        push_geometry(failing[i][0], failing[i][1]);
        push_random_settings(failing[i][0], failing[i][1]);
        flush_ops();
        overruns_before = model.counter[OVERRUNS];
        send_frame();
        drain();
        read_counters();
        if (model.counter[OVERRUNS] != overruns_before + 17) fail("model misses the overruns below the minimum zone size");
      end

      // back-to-back frames at the minimum, each with its own settings
      foreach (passing[i]) begin
        push_geometry(passing[i][0], passing[i][1]);
        push_random_settings(passing[i][0], passing[i][1]);
        flush_ops();
        overruns_before = model.counter[OVERRUNS];
        for (int frame = 0; frame < 3; frame++) begin
          start_frame();
          send_rows(9);
          push_random_settings(passing[i][0], passing[i][1]);
          send_rows(9);
        end
        drain();
        read_counters();
        if (model.counter[OVERRUNS] != overruns_before) fail("model counts an overrun between frames");
      end

      // swaps in the middle of each zone of a running search
      push_geometry(1, 1);
      push_random_settings(1, 1);
      flush_ops();
      for (int frame = 0; frame < 2; frame++) begin
        int unsigned durations[18] = '{140, 12, 28, 44, 60, 76, 92, 108, 124, 140, 124, 108, 92, 76, 60, 44, 28, 12};

        overruns_before = model.counter[OVERRUNS];
        start_frame();
        foreach (durations[row]) begin
          send_lines(1);
          if (row < 17) idle(durations[row + 1] - 8);
        end
        drain();
        read_counters();
        if (model.counter[OVERRUNS] != overruns_before + 16) fail("model misses overruns within a search");
        push_random_settings(1, 1);
      end

      // gaps lengthen the zone rows
      gap_percent = 20;
      gap_max = 3;
      push_geometry(2, 8);
      push_random_settings(2, 8);
      flush_ops();
      overruns_before = model.counter[OVERRUNS];
      send_frame();
      drain();
      read_counters();
      if (model.counter[OVERRUNS] != overruns_before) fail("model counts an overrun with gaps");

      gap_percent = 0;
      measure_search_delay();
      sweep_overruns();
      sweep_frame_overruns();
    endtask

    // The delay from a swap to the first search read is found as the shortest
    // zone row after which zone 0 of the row before is still decided. The
    // model then predicts a swap in any cycle of a search.
    task measure_search_delay();
      int unsigned delay;

      drain();
      push_geometry(1, 1);
      flush_ops();
      measuring = 1;
      delay = 0;
      for (int unsigned length = 16 + SEARCH_DELAY_MIN; length <= 16 + SEARCH_DELAY_MAX && delay == 0; length++) begin
        measured.delete();
        start_frame();
        send_lines(1);
        idle(length - 8);
        send_lines(1);
        idle(200);
        foreach (measured[i]) begin
          if (measured[i] == 0) delay = length - 16;
        end
      end
      if (delay == 0) fail("zone 0 is never decided with a swap up to 8 cycles after its reads");
      $display("search delay %0d cycles after a swap", delay);

      // realign the model after the stream of cut frames
      model.expected.delete();
      measuring = 0;
      reset_pulse();
      idle(5);
      model.search_delay = (delay == 0) ? SEARCH_DELAY_MAX : delay;
      model.search_delay_measured = 1;
    endtask

    // a zone row of one line that ends the given number of cycles after the
    // one before, shorter than a line through an early EOL
    task send_spaced_row(int unsigned length);
      if (length < 8) begin
        send_line(length, length - 1);
      end else begin
        idle(length - 8);
        send_lines(1);
      end
    endtask

    // swaps in every cycle of a running search, from before its first read to
    // after its last
    task sweep_overruns();
      int unsigned length;
      int unsigned overruns_before;

      push_geometry(1, 1);
      push_random_settings(1, 1);
      flush_ops();
      overruns_before = model.counter[OVERRUNS];
      length = 1;
      for (int frame = 0; frame < 9; frame++) begin
        start_frame();
        send_lines(1);
        for (int row = 1; row < ZONE_ROWS; row++) begin
          send_spaced_row(length);
          length++;
        end
      end
      drain();
      read_counters();

      // rows shorter than the search delay plus 128 cycles, and the eight frame starts
      if (model.counter[OVERRUNS] - overruns_before != model.search_delay + ZONE_CYCLES * 8 - 1 + 8) begin
        fail("model misses overruns of the sweep");
      end
    endtask

    // Back-to-back frames, the first swap of each landing in another cycle of
    // the search of zone row 17 of the frame before. Budgets change at every
    // frame, so a zone of row 17 decided with the next frame's budgets shows.
    task sweep_frame_overruns();
      int unsigned count_budgets[4] = '{'hFFFF, 'hFFFF, 0, 'hFFFF};
      int unsigned luma_budgets[4] = '{0, 'h3FFFFFF, 'h3FFFFFF, 'h3FFFFFF};
      int unsigned thresholds[64];
      int frame;

      random_thresholds(thresholds, 1);
      push_thresholds(thresholds);
      push_write(ADDR_LEAK_BUDGET, 'h3FFFFF);
      push_write(ADDR_CLIP_COUNT_BUDGET, count_budgets[0]);
      push_write(ADDR_CLIP_LUMA_BUDGET, luma_budgets[0]);
      flush_ops();
      frame = 0;
      for (int unsigned length = 16 + model.search_delay - 2; length <= ZONE_CYCLES * 8 + 2 * SEARCH_DELAY_MAX; length++) begin
        start_frame();
        send_lines(1);
        frame++;
        push_write(ADDR_CLIP_COUNT_BUDGET, count_budgets[frame % 4]);
        push_write(ADDR_CLIP_LUMA_BUDGET, luma_budgets[frame % 4]);
        send_rows(ZONE_ROWS - 1);
        idle(length - 8);
      end
      send_frame();
      drain();
      read_counters();
    endtask

    // A frame at the zone size of 17 x 1, zone row r ending lengths[r] cycles after the one before
    // (136 at full rate). A row of 12 cycles ends before the search of the row before it reads
    // zone column 0, and one of 40 after it has read columns 0 and 1, for any search delay.
    task send_timed_frame(int unsigned lengths[18]);
      start_frame();
      foreach (lengths[r]) send_line(lengths[r], lengths[r] - 1);
    endtask

    function void full_lengths(output int unsigned lengths[18]);
      foreach (lengths[r]) lengths[r] = 136;
    endfunction

    task check_mark_rows(int unsigned expected[$]);
      drain();
      if (mark_rows != expected) fail($sformatf("marked decisions in zone rows %p, expected %p", mark_rows, expected));
      mark_rows.delete();
    endtask

    // the mark moves on from a search cut before zone column 0 is read, and stays once it is read
    task test_mark_cut();
      int unsigned lengths[18];

      push_geometry(17, 1);
      push_random_settings(17, 1);
      flush_ops();
      mark_rows.delete();

      // zone row 0 cut, then rows 0 and 1
      full_lengths(lengths);
      lengths[1] = 12;
      send_timed_frame(lengths);
      lengths[2] = 12;
      send_timed_frame(lengths);
      check_mark_rows('{1, 2});

      // zone row 0 cut after its columns 0 and 1, then row 0 cut before column 0 and row 1 after
      full_lengths(lengths);
      lengths[1] = 40;
      send_timed_frame(lengths);
      lengths[1] = 12;
      lengths[2] = 40;
      send_timed_frame(lengths);
      check_mark_rows('{0, 1});

      // zone rows 0 to 16 cut, so the mark reaches row 17
      full_lengths(lengths);
      for (int r = 1; r < 18; r++) lengths[r] = 12;
      push_random_settings(17, 1);
      send_timed_frame(lengths);
      full_lengths(lengths);
      send_timed_frame(lengths);
      check_mark_rows('{17, 0});
      if (model.counter[OVERRUNS] != 23) fail($sformatf("model counts %0d overruns, expected 23", model.counter[OVERRUNS]));
      read_counters();
    endtask

    // frames that issue no decision, and the mark in the frame after them
    task test_mark_next_frame();
      int unsigned lengths[18];

      push_geometry(17, 1);
      push_random_settings(17, 1);
      flush_ops();
      mark_rows.delete();

      // a SOF error five beats after the SOF
      start_frame();
      send_line(5, -1);
      full_lengths(lengths);
      send_timed_frame(lengths);
      check_mark_rows('{0});

      // every zone row cut, the last one by the next frame's zone row 0, which is cut as well
      for (int r = 1; r < 18; r++) lengths[r] = 12;
      send_timed_frame(lengths);
      lengths[0] = 12;
      lengths[1] = 12;
      for (int r = 2; r < 18; r++) lengths[r] = 136;
      send_timed_frame(lengths);
      check_mark_rows('{1});

      // zone row 0 cut by row 1, and row 1 by the next frame's zone row 0 after a SOF error
      start_frame();
      send_line(136, 135);
      send_line(12, 11);
      send_line(2, -1);
      full_lengths(lengths);
      lengths[0] = 12;
      send_timed_frame(lengths);
      check_mark_rows('{0});
      read_counters();
    endtask

    task test_midframe();
      int unsigned thresholds[64];
      int unsigned halved[64];

      // thresholds and zone height rewritten in the middle of zone row 5
      push_geometry(3, 6);
      random_thresholds(thresholds, 0);
      push_thresholds(thresholds);
      push_budgets(36);
      flush_ops();
      read_percent = 5;
      start_frame();
      send_rows(5);
      send_lines(3);
      foreach (halved[i]) halved[i] = thresholds[i] / 2;
      for (int i = 1; i < 64; i++) begin
        push_write(i, halved[i]);
        push_read(i);
      end
      push_write(ADDR_ZONE_HEIGHT, 9);
      push_read(ADDR_ZONE_HEIGHT);
      send_rows(4);

      // budgets and dark bin in the middle of zone row 9
      send_lines(2);
      push_budgets(54);
      for (int address = ADDR_CLIP_COUNT_BUDGET; address <= ADDR_DARK_BIN; address++) push_read(address);
      send_rows(9);

      // next frame back to back, zone height lowered below the current line
      start_frame();
      send_rows(3);
      send_lines(5);
      push_write(ADDR_ZONE_WIDTH, 9);
      push_write(ADDR_ZONE_HEIGHT, 2);
      random_thresholds(thresholds, 2);
      push_thresholds(thresholds);
      send_rows(10);
      send_lines(4);
      push_budgets(36);
      send_rows(5);

      // third frame, then a frame after a gap
      start_frame();
      send_rows(8);
      send_lines(1);
      push_geometry(6, 3);
      random_thresholds(thresholds, 3);
      push_thresholds(thresholds);
      push_budgets(36);
      send_rows(10);
      idle(300);
      send_frame();
      drain();
      read_counters();
    endtask

    task test_errors();
      // beats before the first SOF are ignored
      push_geometry(2, 9);
      push_random_settings(2, 9);
      flush_ops();
      stream_width = 2;
      stream_height = 9;
      stream_sof = 0;
      send_lines(3);
      send_line(5, 2);
      send_line(20, -1);
      send_line(7, 0);
      drain();
      read_counters();
      for (int c = 0; c < 4; c++) begin
        if (model.counter[c] != 0) fail("model counts beats before the first SOF");
      end

      // early and late EOL
      start_frame();
      send_lines(2);
      send_line(6, 5);
      send_line(15, 14);
      send_line(19, 18);
      send_lines(1);
      send_line(1, 0);
      send_line(56, 55);
      send_rows(8);
      send_lines(8);
      send_line(10, 9);
      send_rows(9);
      drain();
      read_counters();

      // beats after zone row 17
      for (int i = 0; i < 25; i++) begin
        send_beat(0, chance(30), 0);
        if (chance(30)) idle(random_range(1, 5));
      end
      drain();
      read_counters();

      // SOF in the middle of zone row 4
      start_frame();
      send_rows(4);
      send_lines(4);
      start_frame();

      // SOF as the first beat of zone row 9, with EOL on the SOF beat
      send_rows(9);
      start_frame();
      send_line(1, 0);
      send_line(30, 29);
      send_lines(9 - 2);
      send_rows(16);

      // SOF in the last line of zone row 17
      send_lines(8);
      send_line(10, -1);
      start_frame();
      send_rows(ZONE_ROWS);

      // SOF right after the end of a frame is no error
      send_frame();
      idle(100);
      for (int i = 0; i < 3; i++) send_beat(0, 0, 0);
      send_frame();
      drain();
      read_counters();

      if (model.counter[LINE_ERRORS] != 8 || model.counter[SOF_ERRORS] != 3 || model.counter[EXTRA_BEATS] != 28) begin
        fail($sformatf("model counts %0d line errors, %0d SOF errors and %0d extra beats",
                       model.counter[LINE_ERRORS], model.counter[SOF_ERRORS], model.counter[EXTRA_BEATS]));
      end
    endtask

    // zone row at the reset geometry with flat zones
    task send_full_row(int unsigned kinds[8], int unsigned values[8]);
      start_frame();
      for (int line = 0; line < 240; line++) begin
        for (int b = 0; b < 960; b++) begin
          int unsigned col;
          bit [29:0] pixel0;
          bit [29:0] pixel1;

          col = b / 120;
          case (kinds[col])
            0: begin
              pixel0 = {10'(values[col]), 10'(random_range(0, values[col])), 10'(random_range(0, values[col]))};
              pixel1 = {10'(random_range(0, values[col])), 10'(random_range(0, values[col])), 10'(values[col])};
            end
            1: begin
              pixel0 = {10'd0, 10'(random_range(0, 3)), 10'd2};
              pixel1 = {10'(values[col]), 10'(values[col]), 10'(values[col])};
            end
            2: begin
              pixel0 = (b % 120 < 5) ? 30'h3FFFFFFF : 30'(random_range(0, 3));
              pixel1 = (b % 120 < 5) ? 30'h3FFFFFFF : 30'(random_range(0, 3) << 10);
            end
            default: begin
              pixel0 = make_pixel(col);
              pixel1 = make_pixel(col);
            end
          endcase
          next_valid = 1;
          next_data = {b == 959, line == 0 && b == 0, pixel1, pixel0};
          tick();
        end
      end
    endtask

    task test_full_zone();
      int unsigned kinds[8];
      int unsigned values[8];

      // a bin-63 zone above the luma budget, a bin-62 zone exactly at it
      push_write(62, 1022);
      push_write(63, 1023);
      push_write(ADDR_CLIP_COUNT_BUDGET, 57600);
      push_write(ADDR_CLIP_LUMA_BUDGET, 57600 * 1022);
      push_write(ADDR_LEAK_BUDGET, 'h3FFFFF);
      push_write(ADDR_DARK_BIN, 4);
      flush_ops();
      kinds = '{0, 0, 1, 0, 2, 3, 3, 3};
      values = '{1023, 1022, 1023, 5, 0, 0, 0, 0};
      new_profiles();
      send_full_row(kinds, values);
      idle(300);

      // zones over the count budget, one of them capped by leakage, with
      // the dark bins ending inside a group
      push_write(ADDR_CLIP_COUNT_BUDGET, 1000);
      push_write(ADDR_CLIP_LUMA_BUDGET, 'h3FFFFFF);
      push_write(ADDR_LEAK_BUDGET, 3400000);
      push_write(ADDR_DARK_BIN, 2);
      flush_ops();
      kinds = '{0, 1, 0, 0, 2, 3, 3, 3};
      values = '{1023, 1023, 3, 500, 0, 0, 0, 0};
      new_profiles();
      send_full_row(kinds, values);
      idle(300);

      // one full bin in each field position, every zone over the count budget
      push_write(ADDR_CLIP_COUNT_BUDGET, 40000);
      push_write(ADDR_DARK_BIN, 0);
      flush_ops();
      kinds = '{0, 0, 0, 0, 0, 0, 0, 0};
      values = '{1023, 1022, 980, 965, 85, 70, 40, 50};
      send_full_row(kinds, values);
      drain();
      read_counters();
    endtask

    // zones of 5120 pixels, each zone row a frame of its own with new budgets
    task test_wide();
      int unsigned thresholds[64];

      push_geometry(64, 40);
      flush_ops();
      for (int frame = 0; frame < 6; frame++) begin
        random_thresholds(thresholds, frame % 4);
        push_thresholds(thresholds);
        push_write(ADDR_CLIP_COUNT_BUDGET, random_range(0, 5120));
        push_write(ADDR_CLIP_LUMA_BUDGET, random_range(0, 5120 * 1023));
        push_write(ADDR_LEAK_BUDGET, random_range(0, 63 * 5120));
        push_write(ADDR_DARK_BIN, random_range(0, 3) == 0 ? random_range(0, 63) : random_range(0, 7) * 4 + random_range(1, 3));
        start_frame();
        send_rows(1);
      end
      drain();
      read_counters();
    endtask

    // One zone of each row decides at the edge of a budget, so that a single
    // pixel or threshold bit more or less changes its level. Every row
    // follows a reset.
    task test_tight();
      int unsigned width;
      int unsigned height;

      width = 16;
      height = 32;
      for (int row = 0; row < 12; row++) begin
        int unsigned thresholds[64];
        int unsigned hist[8][64];
        bit [61:0] beats[$];
        int unsigned zone;
        int unsigned top;
        int unsigned level;
        int unsigned dark_bin;
        longint unsigned count;
        longint unsigned luma;
        longint unsigned dark;
        int unsigned clip_count;
        int unsigned clip_luma;
        int unsigned leak;
        int unsigned moved;
        int unsigned at_edge;

        reset_pulse();
        random_thresholds(thresholds, row % 4);
        zone = (row + 4) % 8;
        new_profiles();
        zone_kind[zone] = 2;

        // the zone row and its histograms
        foreach (hist[c, b]) hist[c][b] = 0;
        for (int line = 0; line < height; line++) begin
          for (int b = 0; b < 8 * width; b++) begin
            bit [29:0] pixel0;
            bit [29:0] pixel1;

            pixel0 = make_pixel(b / width);
            pixel1 = make_pixel(b / width);
            hist[b / width][bin_of(pixel_value(pixel0), thresholds)]++;
            hist[b / width][bin_of(pixel_value(pixel1), thresholds)]++;
            beats.push_back({b == 8 * width - 1, line == 0 && b == 0, pixel1, pixel0});
          end
        end

        // a level below the top bin with its sums, and budgets at their edge,
        // tried until moving the edge by one changes the level
        top = 0;
        for (int b = 0; b < 64; b++) begin
          if (hist[zone][b] != 0) top = b;
        end
        moved = 0;
        at_edge = 0;
        for (int attempt = 0; attempt < 50 && moved == at_edge; attempt++) begin
          level = (top == 0) ? 0 : random_range(0, top - 1);
          if (row % 3 == 0 && level > 6) level = random_range(0, 6);
          count = 0;
          luma = 0;
          for (int b = level + 1; b < 64; b++) begin
            count += hist[zone][b];
            luma += longint'(hist[zone][b]) * thresholds[b];
          end
          dark_bin = random_range(1, 40);
          dark = 0;
          for (int b = 0; b < dark_bin; b++) dark += hist[zone][b];
          if (level == 0) level = 1;

          clip_count = 'hFFFF;
          clip_luma = 'h3FFFFFF;
          leak = 'h3FFFFF;
          case (row % 6)
            0: clip_luma = luma;
            1: clip_luma = luma - 1;
            2: clip_count = count;
            3: clip_count = count - 1;
            default: begin
              clip_count = 0;
              leak = level * dark - row % 2;
            end
          endcase
          if (row % 6 >= 4) begin
            moved = zone_level(hist[zone], thresholds, clip_count, clip_luma, (row % 2) ? leak + 1 : leak - 1, dark_bin);
            at_edge = zone_level(hist[zone], thresholds, clip_count, clip_luma, leak, dark_bin);
          end else begin
            moved = zone_level(hist[zone], thresholds, clip_count - (row % 6 == 2) + (row % 6 == 3),
                               clip_luma - (row % 6 == 0) + (row % 6 == 1), leak, 0);
            at_edge = zone_level(hist[zone], thresholds, clip_count, clip_luma, leak, 0);
          end
        end
        if (moved == at_edge) fail($sformatf("zone %0d of tight row %0d is not at a budget edge", zone, row));

        push_geometry(width, height);
        push_thresholds(thresholds);
        push_write(ADDR_CLIP_COUNT_BUDGET, clip_count);
        push_write(ADDR_CLIP_LUMA_BUDGET, clip_luma);
        push_write(ADDR_LEAK_BUDGET, leak);
        push_write(ADDR_DARK_BIN, (row % 6 >= 4) ? dark_bin : 0);
        flush_ops();

        start_frame();
        foreach (beats[i]) begin
          next_valid = 1;
          next_data = beats[i];
          tick();
        end
        drain();
      end
      read_counters();
    endtask

    task test_registers();
      int unsigned patterns[5];
      int unsigned clamps[12] = '{0, 1, 2, 119, 120, 121, 127, 128, 240, 241, 256, 'hFFFFFFFF};
      int unsigned high_clamps[4] = '{239, 'h80000001, 'h100, 'h10000};

      // reset values and back-to-back reads
      read_all();
      idle(5);

      // every address, read in the cycle after each write
      patterns = '{'hFFFFFFFF, 0, 'h55555555, 'hAAAAAAAA, 0};
      for (int address = 0; address < 256; address++) begin
        patterns[4] = random32();
        foreach (patterns[i]) begin
          push_write(address, patterns[i]);
          push_read(address);
        end
      end
      flush_ops();
      read_all();

      // unmapped writes leave the registers alone
      for (int address = 0; address < 256; address++) push_write(address, 'hFFFFFFFF);
      for (int address = 0; address < 256; address++) begin
        if (address == 0 || (address > ADDR_DARK_BIN && address < ADDR_LINE_ERRORS) || address > ADDR_OVERRUNS) begin
          push_write(address, random32());
        end
      end
      flush_ops();
      read_all();

      // zone geometry clamps
      foreach (clamps[i]) begin
        push_write(ADDR_ZONE_WIDTH, clamps[i]);
        push_read(ADDR_ZONE_WIDTH);
        push_write(ADDR_ZONE_HEIGHT, clamps[i]);
        push_read(ADDR_ZONE_HEIGHT);
      end
      foreach (high_clamps[i]) begin
        push_write(ADDR_ZONE_WIDTH, high_clamps[i]);
        push_write(ADDR_ZONE_HEIGHT, high_clamps[i]);
        push_read(ADDR_ZONE_WIDTH);
        push_read(ADDR_ZONE_HEIGHT);
      end
      flush_ops();

      // reads hold across writes and idle cycles
      push_write(5, 'h2AA);
      push_write(6, 'h155);
      push_read(5);
      push_write(6, 'h3FF);
      push_write(7, 'h000);
      flush_ops();
      idle(10);
      push_read(6);
      push_read(5);
      push_read(6);
      push_read(ADDR_CLIP_LUMA_BUDGET);
      push_read(5);
      flush_ops();

      // counters clear on a write of any value
      push_geometry(2, 9);
      push_random_settings(2, 9);
      flush_ops();
      start_frame();
      send_rows(2);
      push_geometry(1, 16);
      send_line(3, 2);
      start_frame();
      send_rows(ZONE_ROWS);
      start_frame();
      send_rows(ZONE_ROWS);
      for (int i = 0; i < 5; i++) send_beat(0, 0, 0);
      drain();
      read_counters();
      for (int c = 0; c < 4; c++) begin
        if (model.counter[c] == 0) fail("register test left a counter at zero");
      end
      for (int address = ADDR_LINE_ERRORS; address <= ADDR_OVERRUNS; address++) begin
        push_write(address, random32());
        push_read(address);
      end
      flush_ops();
      read_all();
    endtask

    // one counted event of the given counter in this cycle
    task counter_event(int unsigned index);
      case (index)
        LINE_ERRORS: send_beat(0, 1, 0);
        SOF_ERRORS: send_beat(1, 0, 0);
        EXTRA_BEATS: send_beat(0, 0, 0);
        default: send_beat(1, 1, 0);
      endcase
    endtask

    // the state before an event: the counter above zero and settled
    task counter_setup(int unsigned index);
      case (index)
        LINE_ERRORS: begin
          push_geometry(1, 240);
          flush_ops();
          start_frame();
          send_beat(1, 0, 0);
          counter_event(index);
          counter_event(index);
        end
        SOF_ERRORS: begin
          counter_event(index);
          counter_event(index);
          counter_event(index);
        end
        EXTRA_BEATS: begin
          push_geometry(1, 17);
          flush_ops();
          send_frame();
          counter_event(index);
          counter_event(index);
        end
        default: begin
          push_geometry(1, 1);
          flush_ops();
          idle(200);
          start_frame();
          send_beat(1, 1, 0);
          idle(11);
          counter_event(index);
        end
      endcase
      idle(60);
    endtask

    // an overrun needs a search that started 12 cycles before its event
    task counter_prelude(int unsigned index);
      if (index == OVERRUNS) begin
        idle(200);
        send_beat(1, 1, 0);
        idle(10);
      end
    endtask

    // a clear written in the cycle where an event lands must win
    task test_write_wins(int unsigned index);
      int unsigned address;
      int unsigned base;
      int unsigned value;
      int unsigned seen[$];
      int first;
      int offsets[3];
      int unsigned outcome[3];

      address = ADDR_LINE_ERRORS + index;
      counter_checks_off = 1;

      // latency from an event to the first read that sees it
      counter_setup(index);
      read_reg(address, base);
      counter_prelude(index);
      tick();
      for (int k = 0; k < 40; k++) push_read(address);
      counter_event(index);
      for (int k = 1; k < 42; k++) begin
        tick();
        if (k >= 2) seen.push_back(pins.reg_rdata);
      end
      first = -1;
      foreach (seen[k]) begin
        if (first < 0 && seen[k] == base + 1) first = k;
        if (first < 0 && seen[k] != base) fail($sformatf("counter %0h reads %0d before its event lands", address, seen[k]));
        if (first >= 0 && seen[k] != base + 1) fail($sformatf("counter %0h reads %0d after its event", address, seen[k]));
      end
      if (first < 0) fail($sformatf("counter %0h never counts its event", address));
      if (first < 1) first = 1;

      // clears written two cycles and one cycle ahead of that read, and with it
      offsets = '{first - 2, first - 1, first};
      foreach (offsets[i]) begin
        counter_setup(index);
        counter_prelude(index);
        if (offsets[i] < 0) begin
          push_write(address, random32());
          tick();
        end else begin
          tick();
          repeat (offsets[i]) push_read(ADDR_ZONE_WIDTH);
          push_write(address, random32());
        end
        counter_event(index);
        flush_ops();
        idle(60);
        read_reg(address, value);
        outcome[i] = value;
      end
      if (outcome[0] != 1 || outcome[1] != 0 || outcome[2] != 0) begin
        fail($sformatf("counter %0h after a clear 2, 1 and 0 cycles ahead of its event: %0d %0d %0d",
                       address, outcome[0], outcome[1], outcome[2]));
      end

      // realign the model
      write_reg(address, 0);
      idle(5);
      counter_checks_off = 0;
    endtask

    task test_counters();
      int unsigned value;

      // SOF, line and overrun counters saturate
      push_geometry(1, 1);
      push_random_settings(1, 1);
      flush_ops();
      start_frame();
      for (int i = 0; i < 65560; i++) begin
        send_beat(1, 1, 0);
        if (i % 4096 == 4095) begin
          idle(150);
          read_counters();
        end else begin
          idle(11);
        end
      end
      idle(150);
      read_counters();
      if (model.counter[LINE_ERRORS] != COUNTER_MAX || model.counter[SOF_ERRORS] != COUNTER_MAX ||
          model.counter[OVERRUNS] != COUNTER_MAX) begin
        fail("model counters do not saturate");
      end

      // extra beats saturate
      push_geometry(1, 17);
      flush_ops();
      send_frame();
      for (int i = 0; i < 65540; i++) begin
        send_beat(0, chance(5), 0);
        if (i % 8192 == 8191) begin
          idle(60);
          read_counters();
        end
      end
      idle(60);
      read_counters();
      if (model.counter[EXTRA_BEATS] != COUNTER_MAX) fail("model extra beats do not saturate");

      // clear from saturation
      for (int address = ADDR_LINE_ERRORS; address <= ADDR_OVERRUNS; address++) begin
        push_write(address, 'hFFFFFFFF);
        push_read(address);
        push_read(address);
      end
      flush_ops();

      for (int index = 0; index < 4; index++) test_write_wins(index);
      read_reg(ADDR_ZONE_WIDTH, value);
    endtask

    task test_reset();
      int unsigned thresholds[64];

      // registers and counters away from their reset values
      push_geometry(2, 9);
      random_thresholds(thresholds, 2);
      push_thresholds(thresholds);
      push_budgets(36);
      flush_ops();
      start_frame();
      send_rows(1);
      send_line(20, 19);
      send_rows(ZONE_ROWS - 1);
      for (int i = 0; i < 3; i++) send_beat(0, 0, 0);

      // reset in the middle of zone row 5, the last reset cycle carrying a SOF and a write
      start_frame();
      send_rows(5);
      send_lines(4);
      push_read(ADDR_ZONE_WIDTH);
      send_beat(0, 0, 0);
      next_rst_n = 0;
      idle(int'($ceil(20.0 / period_ns)) - 1);
      push_write(ADDR_ZONE_WIDTH, 3);
      send_beat(1, 0, 0);
      next_rst_n = 1;
      tick();

      // first cycle after reset: a SOF and a read
      push_read(1);
      stream_width = 120;
      stream_height = 240;
      stream_sof = 1;
      send_line(960, 500);
      read_all();
      if (model.counter[LINE_ERRORS] != 1) fail("model misses the SOF just after reset");

      // a new frame with gaps finds empty buffers
      gap_percent = 15;
      gap_max = 4;
      push_geometry(2, 9);
      push_random_settings(2, 9);
      flush_ops();
      send_frame();
      drain();
      read_counters();

      // reset while the search runs, at several points and in both buffers
      for (int i = 0; i < 6; i++) begin
        int unsigned wait_cycles[6] = '{3, 30, 70, 130, 10, 100};

        gap_percent = (i % 2) ? 10 : 0;
        push_geometry(2, 9);
        push_random_settings(2, 9);
        flush_ops();
        start_frame();
        send_rows(6 + i % 2);
        idle(wait_cycles[i]);
        reset_pulse();
        read_all();
        push_geometry(2, 9);
        push_random_settings(2, 9);
        flush_ops();
        send_frame();
        drain();
      end

      // reset during a frame with gaps, released into a SOF
      gap_percent = 30;
      gap_max = 6;
      start_frame();
      send_rows(3);
      send_lines(5);
      reset_pulse();
      push_geometry(3, 6);
      push_random_settings(3, 6);
      flush_ops();
      send_frame();
      drain();
      read_counters();
      read_all();
    endtask

    task test_random();
      int unsigned frames;

      frames = 7;
      for (int frame = 0; frame < frames; frame++) begin
        int unsigned width;
        int unsigned height;
        int unsigned error_row;
        int unsigned late;

        do begin
          width = random_range(1, 12);
          height = random_range(1, 24);
        end while (width * height < 17 || width * height > 60);
        push_geometry(width, height);
        push_random_settings(width, height);
        gap_percent = random_range(0, 2) * 15;
        gap_max = random_range(1, 8);
        read_percent = random_range(0, 20);
        if (chance(50)) idle(random_range(0, 200));
        start_frame();
        error_row = random_range(1, 17);
        for (int row = 0; row < ZONE_ROWS; row++) begin
          if (row == error_row && chance(50)) begin
            late = random_range(1, 6);
          send_line(8 * width + late, 8 * width + late - 1);
            push_random_settings(width, height);
          end
          if (row == 9 && chance(30)) push_random_settings(random_range(1, 12), random_range(1, 24));
          send_rows(1);
        end
        // a frame cut short by the next SOF, or beats after the frame
        if (chance(25)) begin
          start_frame();
          send_rows(random_range(2, 8));
          send_lines(random_range(0, stream_height - 1));
        end else if (chance(30)) begin
          repeat (random_range(1, 10)) send_beat(0, chance(50), 0);
        end
      end
      send_frame();
      drain();
      read_counters();
    endtask

      task run();
      int unsigned seed;
      string test_names[$];
      int from;

      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
      if (random_state == 0) random_state = 1;

      model = new();
      cycle = 0;
      errors = 0;
      checked_decisions = 0;
      checked_marks = 0;
      moved_marks = 0;
      checked_reads = 0;
      rdata_known = 0;
      latency_known = 0;
      grace_cycle = -1;
      last_search_id = 0;
      last_col = 0;
      spacing_max = 0;
      spacing_min = 1 << 30;
      counter_checks_off = 0;
      gap_percent = 0;
      gap_max = 1;
      read_percent = 0;
      foreach (read_issued[i]) read_issued[i] = 0;

      pins.rst_n = 0;
      pins.pix_valid = 0;
      pins.pix_data = '0;
      pins.reg_valid = 0;
      pins.reg_write = 0;
      pins.reg_addr = '0;
      pins.reg_wdata = '0;
      pins.scan_en = 0;
      pins.scan_in = '0;
      next_rst_n = 0;
      next_valid = 0;
      previous_rst_n = 0;

      reset_pulse();
      idle(5);

      // a run can take several tests separated by commas, each after a reset
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (test_names[t]) begin
        if (t > 0) begin
          drain();
          reset_pulse();
          idle(5);
        end
        case (test_names[t])
          "workload": test_workload();
          "min_zone": test_min_zone();
          "midframe": test_midframe();
          "errors": test_errors();
          "full_zone": test_full_zone();
          "wide": test_wide();
          "tight": test_tight();
          "registers": test_registers();
          "counters": test_counters();
          "reset": test_reset();
          "random": test_random();
          "mark_cut": test_mark_cut();
          "mark_next_frame": test_mark_next_frame();
          default: fail($sformatf("unknown test %s", test_names[t]));
        endcase
      end
      drain();

      if (checked_decisions == 0) fail("no decision was checked");
      if (checked_reads == 0) fail("no read was checked");
      $display("test %s: %0d decisions and %0d reads checked in %0d cycles, decisions %0d to %0d cycles apart",
               test_name, checked_decisions, checked_reads, cycle, spacing_min, spacing_max);
      $display("%0d marked decisions, %0d of them after zone row 0", checked_marks, moved_marks);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  strip_bench bench;

  initial begin
    bench = new(strip_pins);
    bench.run();
  end

  // watchdog
  initial begin
    repeat (2000000) @(posedge clk);
    $display("ERROR watchdog after 2000000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
