`timescale 1ns/1ps

module clackamas_lde_tb;

  import lde_ref_pkg::*;

  localparam real CFG_PERIOD = 5.0;
  localparam real RESET_LENGTH = 20.0;
  localparam int unsigned MAX_ERRORS = 25;

  localparam logic [11:0] TOP_SPATIAL_STEP = 12'h000;
  localparam logic [11:0] TOP_RISE_GAIN = 12'h001;
  localparam logic [11:0] TOP_FALL_GAIN = 12'h002;
  localparam logic [11:0] TOP_MAPS_DONE = 12'h010;
  localparam logic [11:0] TOP_MAPS_DROPPED = 12'h011;
  localparam logic [11:0] TOP_PARTIAL_FRAMES = 12'h012;
  localparam logic [11:0] TOP_MAP_STATUS = 12'h013;
  localparam logic [11:0] ALL_STRIPS = 12'h100;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int LIMIT_COUNT = 0;
  localparam int LIMIT_LUMA = 1;
  localparam int LIMIT_LEAK = 2;
  localparam int LIMIT_NONE = 3;

  localparam int THRESHOLDS_ORDERED = 0;
  localparam int THRESHOLDS_RANDOM = 1;
  localparam int THRESHOLDS_UNIT = 2;

  localparam longint unsigned MAX_COUNT_BUDGET = 'hFFFF;
  localparam longint unsigned MAX_LUMA_BUDGET = 'h3FF_FFFF;
  localparam longint unsigned MAX_LEAK_BUDGET = 'h3F_FFFF;

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B1 + 32'h6D2B79F5;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class map_record;
    int unsigned index;
    int unsigned words[144];
  endclass

  class frame_record;
    logic [62:0] beats[4][$];
  endclass

  // decision collection and map processing of the top
  class map_collector;
    localparam int NO_FRAME = 0;
    localparam int FILLING = 1;
    localparam int COMPLETE = 2;
    localparam int PROCESSED = 3;

    int frame_state[4];
    bit present[4][18];
    int unsigned raw[4][18][8];
    bit stage_valid[4];
    int unsigned stage_row[4];
    int unsigned stage_next[4];
    int unsigned stage[4][8];
    int unsigned state[18][32];
    bit first;
    int unsigned maps_done;
    int unsigned partial_frames;
    int unsigned next_index;
    longint last_done_cycle;
    map_record maps[$];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (frame_state[s]) frame_state[s] = NO_FRAME;
      foreach (present[s, r]) present[s][r] = 0;
      foreach (stage_valid[s]) stage_valid[s] = 0;
      first = 1;
      maps_done = 0;
      partial_frames = 0;
      next_index = 0;
      last_done_cycle = -100000;
      maps.delete();
    endfunction

    function void decision(int s, int unsigned row, int unsigned col, int unsigned level,
                           int unsigned step, int unsigned rise, int unsigned fall, longint cycle);
      bit all_rows;
      bit all_strips;

      if (col == 0) begin
        if (row == 0) begin
          if (frame_state[s] == FILLING && partial_frames < COUNTER_MAX) partial_frames++;
          frame_state[s] = FILLING;
          for (int r = 0; r < 18; r++) present[s][r] = 0;
        end
        stage_valid[s] = 1;
        stage_row[s] = row;
        stage_next[s] = 1;
        stage[s][0] = level;
        return;
      end
      if (!stage_valid[s] || row != stage_row[s] || col != stage_next[s]) begin
        stage_valid[s] = 0;
        return;
      end
      stage[s][col] = level;
      stage_next[s]++;
      if (col != 7) return;

      stage_valid[s] = 0;
      if (frame_state[s] != FILLING) return;
      for (int c = 0; c < 8; c++) raw[s][row][c] = stage[s][c];
      present[s][row] = 1;
      all_rows = 1;
      for (int r = 0; r < 18; r++) all_rows &= present[s][r];
      if (all_rows) frame_state[s] = COMPLETE;
      all_strips = 1;
      for (int t = 0; t < 4; t++) all_strips &= (frame_state[t] == COMPLETE);
      if (all_strips) process(step, rise, fall, cycle);
    endfunction

    function void process(int unsigned step, int unsigned rise, int unsigned fall, longint cycle);
      int unsigned raw_map[18][32];
      map_record record;

      for (int r = 0; r < 18; r++) begin
        for (int s = 0; s < 4; s++) begin
          for (int c = 0; c < 8; c++) raw_map[r][8 * s + c] = raw[s][r][c];
        end
      end
      record = new;
      map_process(raw_map, step, rise, fall, first, state, record.words);
      first = 0;
      record.index = next_index;
      next_index++;
      maps.push_back(record);
      if (maps_done < COUNTER_MAX) maps_done++;
      last_done_cycle = cycle;
      for (int s = 0; s < 4; s++) frame_state[s] = PROCESSED;
    endfunction
  endclass

  // budgets chosen from the pixels of a frame, and which limit decides each of its zones
  class limit_planner;
    localparam int unsigned ZONES = ZONE_ROWS * ZONE_COLUMNS;

    random_source rng;
    int unsigned zone_hist[ZONES][64];
    int unsigned zones[4][3];
    int unsigned exact[4][3];

    // The search compares the luminance of the whole bin groups above a level with the budget
    // minus the level's part of its own group. Exact luminance boundaries are wanted at every
    // position in a group, with an odd and an even sum of the groups above.
    bit luma_seen[4][BINS_PER_CYCLE][2];

    function new(random_source source);
      rng = source;
      foreach (zones[s, k]) begin
        zones[s][k] = 0;
        exact[s][k] = 0;
      end
      foreach (luma_seen[s, lane, parity]) luma_seen[s][lane][parity] = 0;
    endfunction

    // the histograms that the position and count stages build from one strip of a frame
    function void histograms(frame_record record, int s, strip_settings_t settings);
      int unsigned beat_index;
      int unsigned line;
      int unsigned row;

      for (int zone = 0; zone < ZONES; zone++) zone_hist[zone] = '{default: 0};
      beat_index = 0;
      line = 0;
      row = ZONE_ROWS;
      foreach (record.beats[s][i]) begin
        logic [62:0] beat;

        beat = record.beats[s][i];
        if (!beat[62]) continue;
        if (beat[60]) begin
          beat_index = 0;
          line = 0;
          row = 0;
        end
        if (row >= ZONE_ROWS) continue;
        if (beat_index < 8 * settings.zone_width) begin
          int unsigned zone;

          zone = ZONE_COLUMNS * row + beat_index / settings.zone_width;
          zone_hist[zone][bin_of(pixel_value(beat[29:0]), settings.threshold)]++;
          zone_hist[zone][bin_of(pixel_value(beat[59:30]), settings.threshold)]++;
        end
        if (beat[61]) begin
          beat_index = 0;
          line++;
          if (line == settings.zone_height) begin
            line = 0;
            row++;
          end
        end else begin
          beat_index++;
        end
      end
    endfunction

    // a budget near a real boundary of a random zone, at a level between its lowest and highest pixels
    function longint unsigned sampled_budget(int kind, strip_settings_t settings);
      int unsigned zone;
      int unsigned low;
      int unsigned high;
      int unsigned level;

      zone = rng.below(ZONES);
      low = 63;
      high = 0;
      for (int bin = 0; bin < 64; bin++) begin
        if (zone_hist[zone][bin] != 0 && bin < low) low = bin;
        if (zone_hist[zone][bin] != 0) high = bin;
      end
      if (low > 0) low--;
      if (high > 62) high = 62;
      level = (low <= high) ? low + rng.below(high - low + 1) : rng.below(63);
      case (kind)
        LIMIT_COUNT: return clipped_count(zone_hist[zone], level) + rng.below(3);
        LIMIT_LUMA: return clipped_luma(zone_hist[zone], settings.threshold, level) + rng.below(32);
        default: return level * dark_count(zone_hist[zone], settings.dark_bin) + rng.below(4);
      endcase
    endfunction

    // A budget of one limit that puts a zone exactly on its boundary, where that limit alone decides
    // it, with the other budgets as in settings. A luminance boundary goes first to a position in a
    // group not yet seen on the strip, odd sums first. Otherwise with most set the budget is the
    // one that puts the most zones on the boundary, else that of a random zone and level. A budget
    // of 0 would put every zone on its top bin, so it is left out. Returns -1 when no zone fits.
    function longint boundary_budget(int kind, int s, strip_settings_t settings, bit most);
      int unsigned votes[longint];
      longint candidates[$];
      longint unseen[2][$];
      longint best;
      int unsigned best_votes;
      int unsigned ties;

      case (kind)
        LIMIT_COUNT: settings.clip_count_budget = MAX_COUNT_BUDGET;
        LIMIT_LUMA: settings.clip_luma_budget = MAX_LUMA_BUDGET;
        default: settings.leak_budget = MAX_LEAK_BUDGET;
      endcase
      for (int zone = 0; zone < ZONES; zone++) begin
        zone_limits_t limits;
        longint unsigned count;
        longint unsigned luma;
        longint unsigned group_luma;
        longint unsigned dark;
        int unsigned clip_level;

        limits = zone_limits(zone_hist[zone], settings);
        dark = dark_count(zone_hist[zone], settings.dark_bin);
        clip_level = (limits.count_level > limits.luma_level) ? limits.count_level : limits.luma_level;
        count = 0;
        luma = 0;
        group_luma = 0;
        for (int level = 62; level >= 1; level--) begin
          longint unsigned weight;

          count += zone_hist[zone][level + 1];
          luma += longint'(zone_hist[zone][level + 1]) * longint'(settings.threshold[level + 1]);
          if (level % BINS_PER_CYCLE == BINS_PER_CYCLE - 1) group_luma = luma;
          weight = longint'(zone_hist[zone][level]) * longint'(settings.threshold[level]);
          if (kind == LIMIT_LUMA && luma != 0 && weight != 0 && level > limits.count_level &&
              level < limits.leak_cap && group_luma != 0 && !luma_seen[s][level % BINS_PER_CYCLE][group_luma % 2])
            unseen[group_luma % 2].push_back(luma);
          if (kind == LIMIT_COUNT && count != 0 && zone_hist[zone][level] != 0 && level > limits.luma_level &&
              level < limits.leak_cap)
            candidates.push_back(count);
          if (kind == LIMIT_LUMA && luma != 0 && weight != 0 && level > limits.count_level &&
              level < limits.leak_cap)
            candidates.push_back(luma);
          if (kind == LIMIT_LEAK && dark != 0 && level != 0 && level < clip_level) candidates.push_back(level * dark);
        end
      end
      if (unseen[1].size() != 0) return unseen[1][rng.below(unseen[1].size())];
      if (unseen[0].size() != 0) return unseen[0][rng.below(unseen[0].size())];
      if (candidates.size() == 0) return -1;
      if (!most) return candidates[rng.below(candidates.size())];

      foreach (candidates[i]) votes[candidates[i]]++;

      best = -1;
      best_votes = 0;
      ties = 0;
      foreach (votes[value]) begin
        if (votes[value] > best_votes) begin
          best = value;
          best_votes = votes[value];
          ties = 1;
        end else if (votes[value] == best_votes) begin
          ties++;
          if (rng.below(ties) == 0) best = value;
        end
      end
      return best;
    endfunction

    // Budgets for the strip whose histograms are loaded: one limit on a boundary, the others
    // sampled or at their maximum. A luminance boundary of a random zone and level comes with no
    // count limit, so that it can fall at any level. With keep_count_leak the count and leakage
    // budgets stay as they are.
    function void choose_budgets(int kind, int s, bit most, bit keep_count_leak, inout strip_settings_t settings);
      longint boundary;

      case (kind)
        LIMIT_COUNT: begin
          settings.clip_luma_budget = rng.chance(50) ? MAX_LUMA_BUDGET : sampled_budget(LIMIT_LUMA, settings);
          settings.leak_budget = rng.chance(50) ? MAX_LEAK_BUDGET : sampled_budget(LIMIT_LEAK, settings);
        end
        LIMIT_LUMA: begin
          if (!keep_count_leak) begin
            settings.clip_count_budget = (!most || rng.chance(50)) ? MAX_COUNT_BUDGET
                                                                   : sampled_budget(LIMIT_COUNT, settings);
            settings.leak_budget = rng.chance(50) ? MAX_LEAK_BUDGET : sampled_budget(LIMIT_LEAK, settings);
          end
        end
        LIMIT_LEAK: begin
          settings.clip_count_budget = sampled_budget(LIMIT_COUNT, settings);
          settings.clip_luma_budget = sampled_budget(LIMIT_LUMA, settings);
        end
        default: begin
          settings.clip_count_budget = sampled_budget(LIMIT_COUNT, settings);
          settings.clip_luma_budget = sampled_budget(LIMIT_LUMA, settings);
          settings.leak_budget = sampled_budget(LIMIT_LEAK, settings);
        end
      endcase
      if (kind == LIMIT_NONE) return;

      boundary = boundary_budget(kind, s, settings, most);
      if (boundary < 0) boundary = longint'(sampled_budget(kind, settings));
      case (kind)
        LIMIT_COUNT: settings.clip_count_budget = boundary;
        LIMIT_LUMA: settings.clip_luma_budget = boundary;
        default: settings.leak_budget = boundary;
      endcase
    endfunction

    // counts the zones that each limit decides alone, and those exactly on a budget other than 0
    function bit note(int s, strip_settings_t settings);
      bit consistent;

      consistent = 1;
      for (int zone = 0; zone < ZONES; zone++) begin
        zone_limits_t limits;
        longint unsigned dark;

        limits = zone_limits(zone_hist[zone], settings);
        if (limits.level != zone_level(zone_hist[zone], settings.threshold, settings.clip_count_budget,
                                       settings.clip_luma_budget, settings.leak_budget, settings.dark_bin))
          consistent = 0;
        dark = dark_count(zone_hist[zone], settings.dark_bin);
        if (limits.count_level > limits.luma_level && limits.count_level < limits.leak_cap) begin
          zones[s][LIMIT_COUNT]++;
          if (settings.clip_count_budget != 0 &&
              clipped_count(zone_hist[zone], limits.count_level) == settings.clip_count_budget)
            exact[s][LIMIT_COUNT]++;
        end
        if (limits.luma_level > limits.count_level && limits.luma_level < limits.leak_cap) begin
          zones[s][LIMIT_LUMA]++;
          if (settings.clip_luma_budget != 0 &&
              clipped_luma(zone_hist[zone], settings.threshold, limits.luma_level) == settings.clip_luma_budget) begin
            longint unsigned group_luma;

            exact[s][LIMIT_LUMA]++;
            group_luma = clipped_luma(zone_hist[zone], settings.threshold,
                                      limits.luma_level | (BINS_PER_CYCLE - 1));
            if (group_luma != 0) luma_seen[s][limits.luma_level % BINS_PER_CYCLE][group_luma % 2] = 1;
          end
        end
        if (limits.leak_cap < limits.count_level || limits.leak_cap < limits.luma_level) begin
          zones[s][LIMIT_LEAK]++;
          if (settings.leak_budget != 0 && limits.leak_cap * dark == settings.leak_budget) exact[s][LIMIT_LEAK]++;
        end
      end
      return consistent;
    endfunction
  endclass

  // run options
  string test_name;
  int unsigned seed;
  real clk_period;
  real cfg_phase;
  random_source rng_pixels;
  random_source rng_junk;
  random_source rng_ready;
  random_source rng_test;

  int unsigned errors = 0;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] pix_valid = '0;
  logic [255:0] pix_data = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic map_valid;
  logic map_last;
  logic [31:0] map_data;
  logic map_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  clackamas_lde dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .map_valid (map_valid),
    .map_last  (map_last),
    .map_data  (map_data),
    .map_ready (map_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("test %s passed at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // core domain

  int unsigned core_high_edges = 0;
  int unsigned core_low_edges = 0;
  longint core_cycle = 0;
  longint last_sof_cycle = -100000;
  int unsigned sof_driven = 0;

  logic [62:0] beat_queue[4][$];
  bit reset_flush = 0;
  bit first_beat_sof = 0;
  int unsigned frame_width = 120;
  int unsigned frame_height = 240;
  int unsigned gap_percent = 0;

  strip_model strips[4];
  bit model_ambiguity_allowed[4] = '{default: 0};
  bit model_ambiguity_reported[4] = '{default: 0};
  map_collector collector;

  logic [5:0] top_spatial_step = 8;
  logic [7:0] top_rise_gain = 128;
  logic [7:0] top_fall_gain = 32;

  initial begin
    for (int s = 0; s < 4; s++) strips[s] = new();
    collector = new();
  end

  always @(posedge clk) begin
    int unsigned high_now;
    bit drive_first;
    bit drive_junk;

    core_cycle <= core_cycle + 1;
    high_now = rst_n ? core_high_edges + 1 : 0;
    core_high_edges <= high_now;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;

    // the first beat taken is the one sampled by the 4th edge after the reset rises
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || high_now < 4) begin
        strips[s].reset();
      end else begin
        strips[s].step(pix_valid[s], pix_data[64 * s +: 62]);
      end
      while (strips[s].expected.size() > 0 &&
             strips[s].cycle > strips[s].expected[0].row_end + strips[s].search_delay +
                               ZONE_CYCLES * (strips[s].expected[0].col + 1) + 1) begin
        decision_t decided;

        decided = strips[s].expected.pop_front();
        collector.decision(s, decided.row, decided.col, decided.level, top_spatial_step,
                           top_rise_gain, top_fall_gain, core_cycle);
      end
      if (strips[s].ambiguous && !model_ambiguity_allowed[s] && !model_ambiguity_reported[s]) begin
        fail($sformatf("stimulus too close to a model boundary on strip %0d: %s", s,
                       strips[s].ambiguity));
        model_ambiguity_reported[s] = 1;
      end
    end
    if (!rst_n || high_now < 4) begin
      collector.clear();
      maps_dropped_seen = 0;
      top_spatial_step <= 8;
      top_rise_gain <= 128;
      top_fall_gain <= 32;
    end

    // drivers
    if (reset_flush && rst_n && high_now >= 1) begin
      for (int s = 0; s < 4; s++) beat_queue[s].delete();
      reset_flush = 0;
    end
    drive_first = first_beat_sof && rst_n && high_now == 3;
    drive_junk = first_beat_sof && rst_n && high_now >= 1 && high_now < 3;
    for (int s = 0; s < 4; s++) begin
      logic [63:0] word;
      logic valid;
      logic [62:0] beat;

      word = {rng_junk.next(), rng_junk.next()};
      valid = 1'b0;
      if (drive_first) begin
        valid = 1'b1;
        word[61:60] = 2'b11;
      end else if (drive_junk) begin
        valid = 1'b1;
        word[60] = 1'b1;
      end else if (beat_queue[s].size() > 0) begin
        beat = beat_queue[s].pop_front();
        valid = beat[62];
        if (valid) word[61:0] = beat[61:0];
      end
      if (valid && word[60] && !drive_junk) begin
        last_sof_cycle <= core_cycle + 1;
        if (s == 0) sof_driven <= sof_driven + 1;
      end
      pix_valid[s] <= valid;
      pix_data[64 * s +: 64] <= word;
    end
    if (drive_first) first_beat_sof = 0;
  end

  // map_ready driver

  int ready_mode = READY_HIGH;
  int unsigned ready_low_percent = 30;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: map_ready <= 1'b1;
      READY_RANDOM: map_ready <= !rng_ready.chance(ready_low_percent);
      default: map_ready <= 1'b0;
    endcase
  end

  // map checker

  bit map_check_on = 0;
  logic prev_valid = 0;
  logic prev_ready = 0;
  logic prev_last = 0;
  logic [31:0] prev_data = '0;
  bit prev_transfer_mid = 0;
  int unsigned ready_run = 0;
  bit in_map = 0;
  bit map_ready_throughout = 0;
  int unsigned word_count = 0;
  int unsigned received[144];
  longint first_word_cycle = 0;
  longint map_start_cycles[$];
  int unsigned streamed_index[$];
  int unsigned maps_dropped_seen = 0;
  int unsigned maps_streamed = 0;
  longint last_map_activity = -100000;

  function automatic void map_finished();
    int match;

    match = -1;
    for (int i = 0; i < collector.maps.size() && match < 0; i++) begin
      bit same;

      same = 1;
      for (int k = 0; k < 144; k++) same &= (received[k] == collector.maps[i].words[k]);
      if (same) match = i;
    end
    if (match < 0) begin
      if (collector.maps.size() == 0) begin
        fail("a map was streamed with no complete map expected");
      end else begin
        for (int k = 0; k < 144; k++) begin
          if (received[k] != collector.maps[0].words[k]) begin
            fail($sformatf("map %0d word %0d is %08h, expected %08h (first of %0d words that differ)",
                           collector.maps[0].index, k, received[k], collector.maps[0].words[k],
                           count_differences(received, collector.maps[0].words)));
            break;
          end
        end
        void'(collector.maps.pop_front());
      end
    end else begin
      for (int i = 0; i < match; i++) begin
        $display("map %0d dropped", collector.maps[0].index);
        void'(collector.maps.pop_front());
        if (maps_dropped_seen < COUNTER_MAX) maps_dropped_seen++;
      end
      streamed_index.push_back(collector.maps[0].index);
      $display("map %0d streamed at %0.1f ns, words match", collector.maps[0].index, $realtime);
      void'(collector.maps.pop_front());
      maps_streamed++;
    end
    if (map_ready_throughout && core_cycle - first_word_cycle != 143) begin
      fail($sformatf("map took %0d cycles from first to last word with map_ready held high",
                     core_cycle - first_word_cycle));
    end
  endfunction

  function automatic int unsigned count_differences(int unsigned a[144], int unsigned b[144]);
    int unsigned count;

    count = 0;
    for (int k = 0; k < 144; k++) count += (a[k] != b[k]);
    return count;
  endfunction

  always @(posedge clk) begin
    bit transfer_mid;

    transfer_mid = 0;
    if (!rst_n && core_low_edges + 1 < 5) begin
      // the reset needs a few edges to reach the output register
      prev_valid = 0;
      prev_transfer_mid = 0;
    end else if (!rst_n) begin
      map_check_on = 1;
      if (map_valid !== 1'b0) fail("map_valid is high while the core is in reset");
      in_map = 0;
      prev_valid = 0;
      prev_transfer_mid = 0;
      ready_run = 0;
    end else if (map_check_on) begin
      ready_run = map_ready ? ready_run + 1 : 0;
      if (map_valid !== 1'b0 && map_valid !== 1'b1) fail("map_valid is unknown");
      if (prev_valid && !prev_ready) begin
        if (map_valid !== 1'b1) fail("map_valid fell while map_ready was low");
        else if (map_data !== prev_data || map_last !== prev_last)
          fail("map_data or map_last changed while map_ready was low");
      end
      if (prev_transfer_mid && ready_run >= 5 && map_valid !== 1'b1)
        fail($sformatf("gap after word %0d of a map with map_ready held high", word_count - 1));
      if (map_valid === 1'b1) begin
        last_map_activity = core_cycle;
        if (!in_map) begin
          in_map = 1;
          word_count = 0;
          map_ready_throughout = 1;
          first_word_cycle = core_cycle;
          map_start_cycles.push_back(core_cycle);
          if (collector.maps.size() == 0) fail("map_valid rose with no complete map expected");
        end
        if (^map_data === 1'bx || map_last === 1'bx) fail("map_data or map_last unknown while valid");
        if (map_last !== (word_count == 143))
          fail($sformatf("map_last is %b on word %0d", map_last, word_count));
        if (!map_ready) map_ready_throughout = 0;
        if (map_ready) begin
          received[word_count] = map_data;
          transfer_mid = word_count < 143;
          word_count++;
          if (word_count == 144) begin
            map_finished();
            in_map = 0;
          end
        end
      end
      prev_valid = map_valid;
      prev_ready = map_ready;
      prev_data = map_data;
      prev_last = map_last;
      prev_transfer_mid = transfer_mid;
    end
  end

  // register port checker

  int unsigned cfg_high_edges = 0;
  int unsigned cfg_fall_edges = 1;
  bit cfg_check_on = 0;
  bit cfg_pending = 0;
  bit cfg_pending_read = 0;
  logic cfg_ack_prev = 0;
  logic cfg_req_prev = 0;
  logic [31:0] cfg_rdata_prev = '0;
  real cfg_ack_rise_time = 0.0;

  always @(posedge cfg_clk) begin
    int unsigned high_now;
    int unsigned fall_now;

    // edges counted from the fall of cfg_rst_n, on through its rise
    high_now = cfg_rst_n ? cfg_high_edges + 1 : 0;
    if (!cfg_rst_n && cfg_high_edges > 0) fall_now = 1;
    else fall_now = (cfg_fall_edges < 1000000) ? cfg_fall_edges + 1 : cfg_fall_edges;
    cfg_high_edges <= high_now;
    cfg_fall_edges <= fall_now;

    if (fall_now < 5 && (!cfg_rst_n || high_now <= 4)) begin
      // an access may still complete while the reset is on its way in
      if (cfg_ack === 1'b1 && cfg_ack_prev === 1'b0) begin
        cfg_pending = 0;
        cfg_ack_rise_time = $realtime - CFG_PERIOD;
      end
    end else if (!cfg_rst_n || high_now <= 4) begin
      cfg_check_on = 1;
      cfg_pending = 0;
      if (cfg_ack !== 1'b0) fail("cfg_ack is high while the register port is in reset");
      if (cfg_rdata !== 32'd0) fail($sformatf("cfg_rdata is %08h in register port reset", cfg_rdata));
    end else if (cfg_check_on) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && cfg_ack_prev === 1'b0) begin
        if (!cfg_pending) fail("cfg_ack rose with no request outstanding");
        else if (!cfg_pending_read && cfg_rdata !== cfg_rdata_prev) fail("a write changed cfg_rdata");
        cfg_pending = 0;
        cfg_ack_rise_time = $realtime - CFG_PERIOD;
      end else if (cfg_rdata !== cfg_rdata_prev) begin
        fail($sformatf("cfg_rdata changed from %08h to %08h without a read acknowledge",
                       cfg_rdata_prev, cfg_rdata));
      end
      if (cfg_ack_prev === 1'b1 && cfg_req_prev === 1'b1 && cfg_ack !== 1'b1)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack_prev === 1'b1 && cfg_req_prev === 1'b0 && cfg_ack !== 1'b0)
        fail("cfg_ack stayed high after the edge that saw cfg_req low");
    end
    if (cfg_req === 1'b1 && cfg_ack === 1'b0) begin
      cfg_pending = 1;
      cfg_pending_read = !cfg_write;
    end
    cfg_ack_prev = cfg_ack;
    cfg_req_prev = cfg_req;
    cfg_rdata_prev = cfg_rdata;
  end

  // register port master

  real cfg_master_edge_time = -1.0;
  longint cfg_request_cycle = 0;

  // The master drives and samples on the falling edge of cfg_clk, so that it never races the
  // rising-edge registers of the port. It returns where cfg_ack was seen low, so the next request
  // can follow at once.
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input int unsigned hold = 0);
    int unsigned waited;

    acked = 0;
    rdata = 'x;
    if (cfg_master_edge_time != $realtime) @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 || !cfg_rst_n || cfg_high_edges < 3) @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : rng_junk.next();
    cfg_request_cycle = core_cycle;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        cfg_master_edge_time = -1.0;
        return;
      end
      if (cfg_ack === 1'b1) break;
      if (rst_n && core_high_edges > 8) waited++;
      if (waited > 64) begin
        fail($sformatf("no cfg_ack for %s of %03h", write ? "write" : "read", addr));
        cfg_req = 1'b0;
        return;
      end
    end
    acked = 1;
    rdata = cfg_rdata;
    repeat (hold) @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = rng_junk.next();
    cfg_addr = rng_junk.next();
    cfg_wdata = rng_junk.next();
    do @(negedge cfg_clk); while (cfg_ack !== 1'b0 && cfg_rst_n);
    cfg_master_edge_time = $realtime;
  endtask

  // register image

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    if (addr < 12'h100) begin
      case (addr)
        TOP_SPATIAL_STEP: top_spatial_step = data[5:0];
        TOP_RISE_GAIN: top_rise_gain = data[7:0];
        TOP_FALL_GAIN: top_fall_gain = data[7:0];
        TOP_MAPS_DONE: collector.maps_done = 0;
        TOP_MAPS_DROPPED: maps_dropped_seen = 0;
        TOP_PARTIAL_FRAMES: collector.partial_frames = 0;
        default: ;
      endcase
    end else if (addr < 12'h200) begin
      for (int s = 0; s < 4; s++) strips[s].write(addr[7:0], data);
    end else if (addr < 12'h600) begin
      strips[addr[11:8] - 2].write(addr[7:0], data);
    end
  endfunction

  // no beats left and no decision or map on its way
  function automatic bit maps_quiet();
    for (int s = 0; s < 4; s++) begin
      if (beat_queue[s].size() > 0 || strips[s].expected.size() > 0) return 0;
    end
    return collector.maps.size() == 0 && !in_map && core_cycle - last_map_activity > 200 &&
           core_cycle - collector.last_done_cycle > 2000;
  endfunction

  // returns 0 when the value is not certain at this moment
  function automatic bit expected_read(logic [11:0] addr, output logic [31:0] value);
    int s;

    value = 0;
    if (addr >= 12'h600) return 1;
    if (addr < 12'h100) begin
      case (addr)
        TOP_SPATIAL_STEP: value = 32'(top_spatial_step);
        TOP_RISE_GAIN: value = 32'(top_rise_gain);
        TOP_FALL_GAIN: value = 32'(top_fall_gain);
        TOP_MAPS_DONE: begin
          value = collector.maps_done;
          return maps_quiet();
        end
        TOP_MAPS_DROPPED: begin
          value = maps_dropped_seen;
          return maps_quiet();
        end
        TOP_PARTIAL_FRAMES: begin
          value = collector.partial_frames;
          return maps_quiet();
        end
        TOP_MAP_STATUS: return maps_quiet();
        default: ;
      endcase
      return 1;
    end
    s = (addr < 12'h200) ? 0 : int'(addr[11:8]) - 2;
    value = strips[s].read(addr[7:0]);
    return strips[s].settled(addr[7:0], 80);
  endfunction

  // register access tasks

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit acked;

    cfg_access(1, addr, data, rdata, acked);
    if (!acked) begin
      fail($sformatf("write of %03h was not acknowledged", addr));
      return;
    end
    if (addr >= 12'h100 && addr < 12'h600 && addr[7:0] >= ADDR_THRESHOLD1 && addr[7:0] <= ADDR_DARK_BIN &&
        last_sof_cycle >= cfg_request_cycle - 8)
      fail($sformatf("stimulus: setting write of %03h overlapped a SOF", addr));
    if (addr < 12'h003 && core_cycle - collector.last_done_cycle < 40)
      fail($sformatf("stimulus: write of %03h overlapped the start of map processing", addr));
    apply_write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] rdata);
    bit acked;

    cfg_access(0, addr, 0, rdata, acked);
    if (!acked) fail($sformatf("read of %03h was not acknowledged", addr));
  endtask

  task automatic read_check(logic [11:0] addr);
    logic [31:0] rdata;
    logic [31:0] value;

    read_reg(addr, rdata);
    if (expected_read(addr, value) && rdata !== value)
      fail($sformatf("read of %03h returned %08h, expected %08h", addr, rdata, value));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;

    read_reg(addr, rdata);
    if (rdata !== value) fail($sformatf("read of %03h returned %08h, expected %08h", addr, rdata, value));
  endtask

  task automatic wait_clk(int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sof(int unsigned count, int unsigned after);
    wait (sof_driven >= count);
    wait_clk(after);
  endtask

  // stimulus

  function automatic logic [29:0] make_pixel(int unsigned base, int unsigned spread, int unsigned dark);
    int unsigned peak;
    int unsigned channel[3];
    int unsigned top;

    if (rng_pixels.chance(dark)) begin
      peak = rng_pixels.below(48);
    end else begin
      int unsigned drop;

      drop = rng_pixels.below(spread + 1);
      peak = base > drop ? base - drop : 0;
    end
    top = rng_pixels.below(3);
    for (int i = 0; i < 3; i++) channel[i] = (i == top) ? peak : rng_pixels.below(peak + 1);
    return {channel[0][9:0], channel[1][9:0], channel[2][9:0]};
  endfunction

  logic [62:0] frame_buffer[4][$];

  // malformed frames: one line of each strip lengthened or shortened, beats after the frame
  int changed_line[4] = '{default: -1};
  int line_change[4] = '{default: 0};
  int unsigned beats_after[4] = '{default: 0};

  // Zone rows cut short by early EOLs, so that they end before the search of the row before them.
  // A value is the row's length in beats (0 for a full row), its last line taking what the
  // lines of SHORT_LINE_BEATS before it leave.
  localparam int unsigned SHORT_LINE_BEATS = 8;

  int unsigned short_row_beats[4][18];

  // pixels below about 72, to go with thresholds near their own bin number
  bit dim_pixels = 0;

  frame_record frame_log[$];

  function automatic void make_strip_frame(int s, int unsigned rows, int unsigned tail_lines);
    int unsigned base[8];
    int unsigned spread[8];
    int unsigned dark[8];
    int unsigned line_beats;

    line_beats = 8 * frame_width;
    for (int r = 0; r <= rows; r++) begin
      int unsigned lines;

      lines = (r < rows) ? frame_height : tail_lines;
      for (int c = 0; c < 8; c++) begin
        base[c] = dim_pixels ? rng_pixels.below(72) : rng_pixels.below(1024);
        spread[c] = dim_pixels ? 4 + rng_pixels.below(40) : 8 + rng_pixels.below(300);
        dark[c] = rng_pixels.below(50);
      end
      for (int l = 0; l < lines; l++) begin
        int unsigned length;

        length = line_beats;
        if (r < rows && short_row_beats[s][r] != 0)
          length = (l + 1 < lines) ? SHORT_LINE_BEATS : short_row_beats[s][r] - SHORT_LINE_BEATS * (lines - 1);
        if (r * frame_height + l == changed_line[s]) length = line_beats + line_change[s];
        for (int b = 0; b < length; b++) begin
          int unsigned c;
          logic [61:0] data;

          while (rng_pixels.chance(gap_percent)) frame_buffer[s].push_back({1'b0, 62'(rng_pixels.next())});
          c = (b < line_beats) ? b / frame_width : 7;
          data[29:0] = make_pixel(base[c], spread[c], dark[c]);
          data[59:30] = make_pixel(base[c], spread[c], dark[c]);
          data[60] = (r == 0 && l == 0 && b == 0);
          data[61] = (b == length - 1);
          frame_buffer[s].push_back({1'b1, data});
        end
      end
    end
    repeat (beats_after[s]) frame_buffer[s].push_back({1'b1, 2'(rng_pixels.below(2)) << 1, 60'(rng_pixels.next())});
  endfunction

  // valid beats without SOF, some with EOL
  task automatic push_loose_beats(int unsigned count);
    for (int s = 0; s < 4; s++) begin
      repeat (count) beat_queue[s].push_back({1'b1, 2'(rng_pixels.below(2)) << 1, 60'(rng_pixels.next())});
    end
  endtask

  // frames start together on the four strips
  task automatic push_frames(int unsigned count, int unsigned rows = 18, int unsigned tail_mask = 0,
                             int unsigned tail_lines = 0);
    for (int f = 0; f < count; f++) begin
      int unsigned longest;
      frame_record record;

      longest = 0;
      for (int s = 0; s < 4; s++) begin
        frame_buffer[s].delete();
        make_strip_frame(s, rows, tail_mask[s] ? tail_lines : 0);
        if (frame_buffer[s].size() > longest) longest = frame_buffer[s].size();
      end
      record = new;
      for (int s = 0; s < 4; s++) begin
        while (frame_buffer[s].size() < longest) frame_buffer[s].push_back({1'b0, 62'(rng_pixels.next())});
        beat_queue[s] = {beat_queue[s], frame_buffer[s]};
        record.beats[s] = frame_buffer[s];
      end
      frame_log.push_back(record);
    end
  endtask

  function automatic int unsigned frame_cycles();
    return 18 * frame_height * 8 * frame_width;
  endfunction

  // zone geometry, thresholds, budgets and gains for short frames
  task automatic program_settings(int unsigned width, int unsigned height, bit ordered);
    int unsigned threshold;

    write_reg(ALL_STRIPS + ADDR_ZONE_WIDTH, width);
    write_reg(ALL_STRIPS + ADDR_ZONE_HEIGHT, height);
    frame_width = width;
    frame_height = height;

    threshold = 0;
    for (int i = 1; i < 64; i++) begin
      if (ordered) threshold = 16 * i - 8 + rng_test.below(16);
      else threshold = rng_test.below(1024);
      write_reg(ALL_STRIPS + i, threshold);
    end
    for (int s = 0; s < 4; s++) begin
      logic [11:0] strip_base;

      strip_base = 12'h200 + 12'(s * 'h100);
      for (int k = 0; k < 4; k++) begin
        int unsigned i;

        i = 1 + rng_test.below(63);
        write_reg(strip_base + i, ordered ? strips[s].programmed.threshold[i] ^ (1 << rng_test.below(3))
                                          : rng_test.below(1024));
      end
      write_reg(strip_base + ADDR_CLIP_COUNT_BUDGET, 1 + rng_test.below(8));
      write_reg(strip_base + ADDR_CLIP_LUMA_BUDGET, 1000 + rng_test.below(5000));
      write_reg(strip_base + ADDR_LEAK_BUDGET, 100 + rng_test.below(1400));
      write_reg(strip_base + ADDR_DARK_BIN, 2 + rng_test.below(8));
    end
    write_reg(TOP_SPATIAL_STEP, 2 + rng_test.below(12));
    write_reg(TOP_RISE_GAIN, 64 + rng_test.below(192));
    write_reg(TOP_FALL_GAIN, 8 + rng_test.below(120));
  endtask

  // per-frame budgets

  int threshold_style = THRESHOLDS_ORDERED;
  int unsigned focus_turn = 0;
  limit_planner planner;

  function automatic int unsigned fresh_threshold(int unsigned i);
    case (threshold_style)
      THRESHOLDS_ORDERED: return 16 * i + rng_test.below(16);
      THRESHOLDS_UNIT: return (i > 2) ? i - 2 + rng_test.below(5) : 1 + rng_test.below(3);
      default: return rng_test.below(1024);
    endcase
  endfunction

  // Thresholds, dark bin and budgets for one coming frame, written while the frame before it runs.
  // In frames that reach a map each strip in turn has the count limit, the luminance limit, the
  // leakage limit and the luminance limit again set on a boundary. The first luminance turn puts
  // as many zones as possible on it, the second a random zone at a random level.
  task automatic program_frame(int unsigned frame, bit keep_count_leak = 0, bit mapped = 1,
                               bit top_registers = 1);
    int unsigned dark_range;

    dark_range = (threshold_style == THRESHOLDS_UNIT) ? 40 : 16;
    for (int k = 0; k < 4; k++) begin
      int unsigned i;

      i = 1 + rng_test.below(63);
      write_reg(ALL_STRIPS + 12'(i), fresh_threshold(i));
    end
    write_reg(ALL_STRIPS + ADDR_DARK_BIN, 1 + rng_test.below(dark_range));

    for (int s = 0; s < 4; s++) begin
      logic [11:0] strip_base;
      strip_settings_t settings;
      int kind;
      bit most;

      strip_base = 12'h200 + 12'(s * 'h100);
      for (int k = 0; k < 5; k++) begin
        int unsigned i;

        i = 1 + rng_test.below(63);
        write_reg(strip_base + 12'(i), fresh_threshold(i));
      end
      if (rng_test.chance(50)) write_reg(strip_base + ADDR_DARK_BIN, 1 + rng_test.below(dark_range));

      settings = strips[s].programmed;
      planner.histograms(frame_log[frame], s, settings);
      kind = LIMIT_NONE;
      most = threshold_style == THRESHOLDS_UNIT || rng_test.chance(50);
      if (keep_count_leak) begin
        kind = LIMIT_LUMA;
      end else if (mapped) begin
        case ((focus_turn + s) % 4)
          0: kind = LIMIT_COUNT;
          1: begin
            kind = LIMIT_LUMA;
            most = 1;
          end
          2: kind = LIMIT_LEAK;
          default: begin
            kind = LIMIT_LUMA;
            most = threshold_style == THRESHOLDS_UNIT;
          end
        endcase
      end
      planner.choose_budgets(kind, s, most, keep_count_leak, settings);
      if (!keep_count_leak) write_reg(strip_base + ADDR_CLIP_COUNT_BUDGET, settings.clip_count_budget);
      write_reg(strip_base + ADDR_CLIP_LUMA_BUDGET, settings.clip_luma_budget);
      if (!keep_count_leak) write_reg(strip_base + ADDR_LEAK_BUDGET, settings.leak_budget);
    end
    if (mapped && !keep_count_leak) focus_turn++;

    // A spatial step of 63 and high gains let every raw level through to the map. The top registers
    // act from the map of the running frame, because the map before it is processed by now.
    if (top_registers && !keep_count_leak) begin
      write_reg(TOP_SPATIAL_STEP, rng_test.chance(50) ? 63 : rng_test.below(64));
      write_reg(TOP_RISE_GAIN, 128 + rng_test.below(128));
      write_reg(TOP_FALL_GAIN, 128 + rng_test.below(128));
    end
  endtask

  // which limit decides each zone of a logged frame, with the settings that its SOF will copy
  function automatic void note_frame_limits(int unsigned frame);
    for (int s = 0; s < 4; s++) begin
      planner.histograms(frame_log[frame], s, strips[s].programmed);
      if (!planner.note(s, strips[s].programmed)) fail("model: zone limits and the search disagree");
    end
  endfunction

  // every limit must put some zones of every strip on its boundary, or the budgets tested little
  task automatic check_limit_statistics();
    for (int s = 0; s < 4; s++) begin
      int unsigned positions;

      positions = 0;
      for (int lane = 0; lane < BINS_PER_CYCLE; lane++) begin
        for (int parity = 0; parity < 2; parity++) positions += planner.luma_seen[s][lane][parity];
      end
      $display("strip %0d zones decided by count %0d (%0d on the budget), luminance %0d (%0d), leakage %0d (%0d)",
               s, planner.zones[s][LIMIT_COUNT], planner.exact[s][LIMIT_COUNT], planner.zones[s][LIMIT_LUMA],
               planner.exact[s][LIMIT_LUMA], planner.zones[s][LIMIT_LEAK], planner.exact[s][LIMIT_LEAK]);
      $display("strip %0d luminance boundaries at %0d of %0d group positions and parities", s, positions,
               2 * BINS_PER_CYCLE);
      for (int kind = 0; kind < 3; kind++) begin
        if (planner.exact[s][kind] == 0)
          fail($sformatf("stimulus: no zone of strip %0d sits on the boundary of limit %0d", s, kind));
      end
    end
  endtask

  task automatic start_bench();
    #(RESET_LENGTH + 7.3);
    rst_n = 1'b1;
    #(1.9);
    cfg_rst_n = 1'b1;
    wait (core_high_edges >= 8 && cfg_high_edges >= 4);
  endtask

  // wait until every beat is sent and every expected map has streamed
  task automatic drain(int unsigned limit);
    int unsigned waited;

    wait (beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && beat_queue[2].size() == 0 &&
          beat_queue[3].size() == 0);
    wait_clk(400);
    waited = 0;
    while (!maps_quiet() && waited < limit) begin
      wait_clk(100);
      waited += 100;
    end
    if (!maps_quiet()) fail($sformatf("%0d expected maps not streamed after %0d cycles",
                                      collector.maps.size() + in_map, limit));
  endtask

  task automatic check_strip_counters(int unsigned line_errors, int unsigned sof_errors,
                                      int unsigned extra_beats, int unsigned overruns);
    for (int s = 0; s < 4; s++) begin
      logic [11:0] strip_base;

      strip_base = 12'h200 + 12'(s * 'h100);
      if (strips[s].counter[LINE_ERRORS] != line_errors || strips[s].counter[SOF_ERRORS] != sof_errors ||
          strips[s].counter[EXTRA_BEATS] != extra_beats || strips[s].counter[OVERRUNS] != overruns)
        fail($sformatf("stimulus: model counters of strip %0d are %0d %0d %0d %0d", s,
                       strips[s].counter[0], strips[s].counter[1], strips[s].counter[2],
                       strips[s].counter[3]));
      read_expect(strip_base + ADDR_LINE_ERRORS, line_errors);
      read_expect(strip_base + ADDR_SOF_ERRORS, sof_errors);
      read_expect(strip_base + ADDR_EXTRA_BEATS, extra_beats);
      read_expect(strip_base + ADDR_OVERRUNS, overruns);
    end
  endtask

  task automatic check_top_counters(int unsigned maps_done, int unsigned maps_dropped,
                                    int unsigned partial_frames);
    if (collector.maps_done != maps_done || maps_dropped_seen != maps_dropped ||
        collector.partial_frames != partial_frames)
      fail($sformatf("expected maps done %0d, dropped %0d, partial frames %0d; model has %0d %0d %0d",
                     maps_done, maps_dropped, partial_frames, collector.maps_done, maps_dropped_seen,
                     collector.partial_frames));
    read_expect(TOP_MAPS_DONE, maps_done);
    read_expect(TOP_MAPS_DROPPED, maps_dropped);
    read_expect(TOP_PARTIAL_FRAMES, partial_frames);
    read_expect(TOP_MAP_STATUS, 0);
  endtask

  // poll a top register until it leaves the value it has
  task automatic poll_until(logic [11:0] addr, logic [31:0] value, int unsigned limit,
                            output logic [31:0] seen);
    for (int i = 0; i < limit; i++) begin
      read_reg(addr, seen);
      if (seen == value) return;
    end
    fail($sformatf("register %03h did not reach %0h, last read %0h", addr, value, seen));
  endtask

  task automatic poll_while(logic [11:0] addr, logic [31:0] value, int unsigned limit,
                            output logic [31:0] seen);
    for (int i = 0; i < limit; i++) begin
      read_reg(addr, seen);
      if (seen != value) return;
    end
    fail($sformatf("register %03h stayed at %0h", addr, value));
  endtask

  task automatic poll_status_bit(int unsigned bit_index, int unsigned limit);
    logic [31:0] seen;

    for (int i = 0; i < limit; i++) begin
      read_reg(TOP_MAP_STATUS, seen);
      if (seen[bit_index]) return;
    end
    fail($sformatf("MAP_STATUS bit %0d never seen high", bit_index));
  endtask

  // a core reset of minimum length, asserted at an offset from now
  task automatic pulse_core_reset(real offset, output real rise_time);
    #(offset);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  task automatic pulse_port_reset(real offset);
    #(offset);
    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (rst_n && core_high_edges >= 4);
  endtask

  // tests

  task automatic test_workload(int unsigned width, int unsigned height, bit ordered);
    int unsigned frames;
    longint spacing;

    read_check(TOP_SPATIAL_STEP);
    read_check(TOP_RISE_GAIN);
    read_check(TOP_FALL_GAIN);
    read_check(ALL_STRIPS + ADDR_ZONE_WIDTH);
    program_settings(width, height, ordered);
    threshold_style = ordered ? THRESHOLDS_ORDERED : THRESHOLDS_RANDOM;
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    frames = 6;
    push_frames(frames);
    note_frame_limits(0);
    wait_sof(1, 400);
    program_frame(1);
    note_frame_limits(1);

    // settings change in the middle of frames and act from the next SOF
    wait_sof(2, 400);
    for (int k = 0; k < 12; k++) write_reg(ALL_STRIPS + 1 + rng_test.below(63), rng_test.below(1024));
    read_check(12'h200 + ADDR_THRESHOLD1);
    read_check(12'h400 + 12'd17);
    program_frame(2);
    note_frame_limits(2);
    wait_sof(3, 600);
    for (int s = 0; s < 4; s++) begin
      write_reg(12'h200 + 12'(s * 'h100) + ADDR_CLIP_COUNT_BUDGET, 1 + rng_test.below(6));
      write_reg(12'h200 + 12'(s * 'h100) + ADDR_LEAK_BUDGET, 200 + rng_test.below(1000));
    end
    write_reg(TOP_SPATIAL_STEP, rng_test.below(64));
    write_reg(TOP_RISE_GAIN, rng_test.below(256));
    write_reg(TOP_FALL_GAIN, rng_test.below(256));
    read_check(TOP_RISE_GAIN);
    read_check(12'h342);
    program_frame(3, 1);
    note_frame_limits(3);
    wait_sof(4, 600);
    for (int s = 0; s < 4; s++) begin
      read_check(12'h200 + 12'(s * 'h100) + ADDR_LINE_ERRORS);
      read_check(12'h200 + 12'(s * 'h100) + ADDR_OVERRUNS);
    end
    program_frame(4);
    note_frame_limits(4);
    ready_mode = READY_HIGH;

    // gains written while a map is processed act from the next map
    wait_sof(5, 50);
    poll_status_bit(0, 200);
    for (int a = 0; a < 3; a++) begin
      logic [31:0] rdata;
      logic [31:0] value;
      bit acked;

      value = rng_test.next();
      cfg_access(1, 12'(a), value, rdata, acked);
      if (acked) apply_write(12'(a), value);
    end
    program_frame(5, 0, 1, 0);
    note_frame_limits(5);

    drain(20000);
    check_strip_counters(0, 0, 0, 0);
    check_top_counters(frames, 0, 0);
    check_limit_statistics();
    if (maps_streamed != frames) fail($sformatf("%0d maps streamed, expected %0d", maps_streamed, frames));
    if (map_start_cycles.size() >= 2) begin
      spacing = map_start_cycles[map_start_cycles.size() - 1] - map_start_cycles[map_start_cycles.size() - 2];
      $display("FIGURE map_cycles %0d", spacing);
      // the round-robin raw-map writer can move the start of processing by a few cycles
      if (gap_percent == 0 && (spacing > frame_cycles() + 8 || spacing + 8 < frame_cycles()))
        fail($sformatf("maps %0d cycles apart with frames %0d cycles apart", spacing, frame_cycles()));
    end
  endtask

  // Zone rows shortened by early EOLs overrun the search of the row before them, on every strip.
  // A frame with one incomplete zone row gives no map, and the next complete frame does.
  task automatic test_overrun();
    int unsigned maps_expected[9];
    int unsigned partial_expected[9];
    int unsigned line_errors[4];
    int unsigned overruns[4];

    program_settings(4, 5, 1);
    threshold_style = THRESHOLDS_UNIT;
    for (int i = 1; i < 64; i++) write_reg(ALL_STRIPS + 12'(i), i);
    wait_clk(20);
    dim_pixels = 1;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // Frame 1 loses row 5 of strip 2 and frame 3 row 17 of strip 1. In frame 5 rows 1 to 16 of
    // every strip end 40 to 55 cycles after the row before, so that some swap meets each cycle of
    // a zone's search. Its decisions depend on the search delay, and the frame gives no map.
    foreach (short_row_beats[s, r]) short_row_beats[s][r] = 0;
    for (int f = 0; f < 10; f++) begin
      if (f == 1) short_row_beats[2][6] = 60;
      if (f == 4) short_row_beats[1][0] = 60;
      if (f == 5) begin
        for (int s = 0; s < 4; s++) begin
          for (int r = 1; r <= 16; r++) short_row_beats[s][r] = 40 + (r - 1 + 4 * s) % 16;
        end
      end
      push_frames(1);
      foreach (short_row_beats[s, r]) short_row_beats[s][r] = 0;

      // the short frame is padded to full length, to leave time for the next frame's settings
      if (f == 5) begin
        for (int s = 0; s < 4; s++) begin
          repeat (frame_cycles() - frame_buffer[s].size()) beat_queue[s].push_back({1'b0, 62'(rng_pixels.next())});
        end
      end
    end
    line_errors = '{80, 85, 85, 80};
    overruns = '{16, 17, 17, 16};

    // maps done and partial strip frames while each frame runs, after the next frame's settings
    maps_expected = '{0, 1, 1, 2, 2, 3, 3, 4, 5};
    partial_expected = '{0, 0, 1, 1, 2, 2, 6, 6, 6};
    note_frame_limits(0);
    for (int f = 1; f < 10; f++) begin
      bit mapped;

      wait_sof(f, 400);
      mapped = f != 1 && f != 3 && f != 5;
      program_frame(f, 0, mapped);
      if (mapped) note_frame_limits(f);
      if (f == 5) model_ambiguity_allowed = '{default: 1};
      if (f == 7) begin
        for (int s = 0; s < 4; s++) strips[s].ambiguous = 0;
        model_ambiguity_allowed = '{default: 0};
      end
      if (collector.maps_done != maps_expected[f - 1] || collector.partial_frames != partial_expected[f - 1])
        fail($sformatf("stimulus: frame %0d has %0d maps done and %0d partial frames in the model", f - 1,
                       collector.maps_done, collector.partial_frames));
      read_expect(TOP_MAPS_DONE, maps_expected[f - 1]);
      read_expect(TOP_PARTIAL_FRAMES, partial_expected[f - 1]);
      if (!in_map && collector.maps.size() == 0) read_expect(TOP_MAP_STATUS, 0);
    end

    drain(20000);
    for (int s = 0; s < 4; s++) begin
      logic [11:0] strip_base;

      strip_base = 12'h200 + 12'(s * 'h100);
      if (strips[s].counter[LINE_ERRORS] != line_errors[s] || strips[s].counter[OVERRUNS] != overruns[s])
        fail($sformatf("stimulus: model counts %0d line errors and %0d overruns on strip %0d",
                       strips[s].counter[LINE_ERRORS], strips[s].counter[OVERRUNS], s));
      read_expect(strip_base + ADDR_LINE_ERRORS, line_errors[s]);
      read_expect(strip_base + ADDR_SOF_ERRORS, 0);
      read_expect(strip_base + ADDR_EXTRA_BEATS, 0);
      read_expect(strip_base + ADDR_OVERRUNS, overruns[s]);
    end
    check_top_counters(7, 0, 6);
    if (maps_streamed != 7) fail($sformatf("%0d maps streamed, expected 7", maps_streamed));
    check_limit_statistics();
  endtask

  // map_ready low across two map completions, released in the processing of the third
  task automatic test_map_drop();
    logic [31:0] seen;

    program_settings(4, 5, 1);
    ready_mode = READY_HIGH;
    push_frames(7);

    wait (maps_streamed == 1 && in_map && word_count >= 20);
    ready_mode = READY_LOW;
    $display("map_ready held low at %0.1f ns", $realtime);

    poll_until(TOP_MAPS_DONE, 3, 400, seen);
    read_expect(TOP_MAP_STATUS, 3'b110);
    poll_while(TOP_MAP_STATUS, 3'b110, 400, seen);
    if (seen != 3'b011) fail($sformatf("MAP_STATUS %03b when the fourth map starts", seen));
    read_expect(TOP_MAPS_DROPPED, 1);
    poll_until(TOP_MAPS_DONE, 4, 400, seen);
    read_expect(TOP_MAP_STATUS, 3'b110);
    poll_while(TOP_MAP_STATUS, 3'b110, 400, seen);
    if (seen != 3'b011) fail($sformatf("MAP_STATUS %03b when the fifth map starts", seen));
    ready_mode = READY_HIGH;
    $display("map_ready released at %0.1f ns", $realtime);
    read_expect(TOP_MAPS_DROPPED, 2);

    drain(20000);
    check_top_counters(7, 2, 0);
    if (streamed_index.size() != 5 || streamed_index[0] != 0 || streamed_index[1] != 1 ||
        streamed_index[2] != 4 || streamed_index[3] != 5 || streamed_index[4] != 6)
      fail($sformatf("maps streamed %p, expected 0 1 4 5 6", streamed_index));
  endtask

  // a new SOF after 9 zone rows on every strip, with other malformed input around it
  task automatic test_partial_frame();
    int unsigned beats_sent_after[4];

    program_settings(4, 5, 1);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // beats before the first SOF are ignored
    push_loose_beats(150);
    push_frames(1);

    // a long line on strips 0 and 1, a short one on strip 2, beats after the frame on every strip
    beats_sent_after = '{20, 33, 1, 7};
    changed_line = '{7, 45, 60, -1};
    line_change = '{3, 1, -2, 0};
    beats_after = beats_sent_after;
    push_frames(1);
    changed_line = '{default: -1};
    beats_after = '{default: 0};

    push_frames(1, 9, 4'b1010, 2);
    push_frames(2);
    drain(20000);
    for (int s = 0; s < 4; s++) begin
      logic [31:0] expected[4];

      expected = '{32'(s < 3), 1, beats_sent_after[s], 0};
      for (int k = 0; k < 4; k++) begin
        if (strips[s].counter[k] != expected[k])
          fail($sformatf("stimulus: model counter %0d of strip %0d is %0d, expected %0d", k, s,
                         strips[s].counter[k], expected[k]));
        read_expect(12'h200 + 12'(s * 'h100) + ADDR_LINE_ERRORS + 12'(k), expected[k]);
      end
    end
    check_top_counters(4, 0, 4);
    if (maps_streamed != 4) fail($sformatf("%0d maps streamed, expected 4", maps_streamed));
  endtask

  task automatic check_reset_values();
    read_expect(TOP_SPATIAL_STEP, 8);
    read_expect(TOP_RISE_GAIN, 128);
    read_expect(TOP_FALL_GAIN, 32);
    read_expect(12'h240, 120);
    read_expect(12'h341, 240);
    read_expect(12'h405, 80);
    read_expect(12'h543, 589824);
  endtask

  // a core reset in every core cycle of a read, and the data must be the register's
  task automatic test_read_reset();
    logic [11:0] addr[3];
    logic [31:0] programmed[3];
    logic [31:0] reset_value[3];

    int unsigned early;
    int unsigned late;

    addr = '{TOP_RISE_GAIN, 12'h344, 12'h407};
    programmed = '{32'h5A, 32'h155555, 32'h2A5};
    reset_value = '{32'h80, 32'h3FFFFF, 32'h70};
    early = 0;
    late = 0;

    for (int offset = 0; offset < 48; offset++) begin
      int unsigned r;
      real rise_time;
      logic [31:0] rdata;
      bit acked;

      r = offset % 3;
      write_reg(addr[r], programmed[r]);
      read_expect(addr[r], programmed[r]);
      fork
        cfg_access(0, addr[r], 0, rdata, acked);
        begin
          wait (cfg_req);
          pulse_core_reset(offset + 0.3, rise_time);
        end
      join
      if (cfg_ack_rise_time < rise_time) early++;
      else late++;
      if (!acked) fail("read across a core reset was not acknowledged");
      else if (cfg_ack_rise_time < rise_time && rdata !== programmed[r])
        fail($sformatf("offset %0d ns: read acknowledged before the core left reset returned %08h, expected %08h",
                       offset, rdata, programmed[r]));
      else if (cfg_ack_rise_time > rise_time && rdata !== reset_value[r])
        fail($sformatf("offset %0d ns: read acknowledged after the core reset returned %08h, expected %08h",
                       offset, rdata, reset_value[r]));
      wait_core_ready();
      read_expect(addr[r], reset_value[r]);
    end
    $display("reads across a core reset: %0d acknowledged before the core left reset, %0d after", early, late);

    // core reset after the acknowledge while cfg_req is held, then a read at once
    early = 0;
    late = 0;
    for (int hold = 0; hold < 3; hold++) begin
      for (int offset = 0; offset < 5 * (hold + 1) + 6; offset++) begin
        real rise_time;
        real second_ack_time;
        logic [31:0] first_data;
        logic [31:0] second_data;
        bit first_acked;
        bit second_acked;

        write_reg(addr[0], programmed[0]);
        write_reg(addr[1], programmed[1]);
        fork
          begin
            cfg_access(0, addr[0], 0, first_data, first_acked, hold);
            cfg_access(0, addr[1], 0, second_data, second_acked);
            second_ack_time = cfg_ack_rise_time;
          end
          begin
            wait (cfg_ack === 1'b1);
            pulse_core_reset(offset + 0.6, rise_time);
          end
        join
        if (!first_acked || first_data !== programmed[0])
          fail($sformatf("hold %0d offset %0d: first read returned %08h", hold, offset, first_data));
        if (!second_acked)
          fail("second read was not acknowledged");
        else if (second_ack_time < rise_time && second_data !== programmed[1])
          fail($sformatf("hold %0d offset %0d: second read returned %08h, expected %08h",
                         hold, offset, second_data, programmed[1]));
        else if (second_ack_time > rise_time && second_data !== reset_value[1])
          fail($sformatf("hold %0d offset %0d: second read returned %08h, expected %08h",
                         hold, offset, second_data, reset_value[1]));
        if (second_ack_time < rise_time) early++;
        else late++;
        wait_core_ready();
        wait_clk(30);
      end
    end
    $display("reads after an acknowledge and a core reset: %0d before the core left reset, %0d after", early, late);
    check_reset_values();
  endtask

  // core reset alone in mid-traffic, then in every core cycle of a write
  task automatic test_core_reset();
    real rise_time;
    logic [31:0] rdata;
    bit acked;
    logic [11:0] addr[2];
    logic [31:0] reset_value[2];
    int unsigned performed;

    program_settings(4, 5, 1);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    push_frames(3);
    wait (maps_streamed == 1 && in_map && word_count >= 30);
    reset_flush = 1;
    first_beat_sof = 1;
    fork
      cfg_access(0, 12'h405, 0, rdata, acked);
      begin
        wait (cfg_req);
        pulse_core_reset(7.4, rise_time);
      end
    join
    if (!acked) fail("read across the core reset was not acknowledged");
    wait_core_ready();
    check_reset_values();
    program_settings(4, 5, 1);
    push_frames(2);
    drain(20000);
    check_strip_counters(1, 1, 0, 0);
    check_top_counters(2, 0, 0);

    addr = '{TOP_SPATIAL_STEP, 12'h542};
    reset_value = '{32'd8, 32'd576};
    performed = 0;
    for (int offset = 0; offset < 48; offset++) begin
      int unsigned r;
      logic [31:0] value;
      bit after_reset;

      r = offset % 2;
      value = (r == 0) ? 32'(1 + offset) : 32'h1200 + 32'(offset);
      fork
        cfg_access(1, addr[r], value, rdata, acked);
        begin
          wait (cfg_req);
          pulse_core_reset(offset + 0.3, rise_time);
        end
      join
      if (!acked) fail("write across a core reset was not acknowledged");
      after_reset = cfg_ack_rise_time > rise_time;
      wait_core_ready();
      read_expect(addr[r], after_reset ? value : reset_value[r]);
      performed += after_reset;
    end
    $display("writes across a core reset: %0d performed after it, %0d cleared by it", performed, 48 - performed);
  endtask

  // register port reset alone in mid-traffic, then in every cfg_clk cycle of an access
  task automatic test_port_reset();
    logic [31:0] rdata;
    bit acked;
    logic [31:0] old_value;
    int unsigned performed;

    program_settings(4, 5, 1);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    push_frames(3);
    wait_sof(2, 300);
    fork
      cfg_access(0, 12'h242, 0, rdata, acked);
      begin
        wait (cfg_req);
        pulse_port_reset(7.1);
      end
    join
    read_expect(12'h341, frame_height);
    read_check(12'h242);
    drain(20000);
    check_strip_counters(0, 0, 0, 0);
    check_top_counters(3, 0, 0);

    performed = 0;
    for (int cycle = 0; cycle < 10; cycle++) begin
      logic [11:0] addr;
      logic [31:0] value;

      // write
      addr = (cycle % 2) ? TOP_FALL_GAIN : 12'h245;
      value = (cycle % 2) ? 32'(200 + cycle) : 32'(40 + cycle);
      read_reg(addr, old_value);
      fork
        cfg_access(1, addr, value, rdata, acked);
        begin
          wait (cfg_req);
          pulse_port_reset(CFG_PERIOD * cycle + 1.3);
        end
      join
      read_reg(addr, rdata);
      if (rdata !== old_value && rdata !== value)
        fail($sformatf("write cut by a port reset in cycle %0d left %08h (old %08h, written %08h)",
                       cycle, rdata, old_value, value));
      if (rdata === value) begin
        apply_write(addr, value);
        performed++;
      end
      wait_clk(60);
      read_check(addr);

      // read, then a read of another register
      fork
        cfg_access(0, 12'h341, 0, rdata, acked);
        begin
          wait (cfg_req);
          pulse_port_reset(CFG_PERIOD * cycle + 3.6);
        end
      join
      read_check(12'h240);
    end
    $display("writes cut by a port reset: %0d performed, %0d not", performed, 10 - performed);
  endtask

  // both resets together
  task automatic test_both_reset();
    logic [31:0] rdata;
    bit acked;

    program_settings(4, 5, 1);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    push_frames(3);
    wait (maps_streamed == 1 && in_map && word_count >= 60);
    reset_flush = 1;
    first_beat_sof = 1;
    fork
      cfg_access(0, 12'h405, 0, rdata, acked);
      begin
        wait (cfg_req);
        #(4.2);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
    join
    read_expect(12'h240, 120);
    check_reset_values();
    program_settings(4, 5, 1);
    push_frames(2);
    drain(20000);
    check_strip_counters(1, 1, 0, 0);
    check_top_counters(2, 0, 0);

    for (int cycle = 0; cycle < 10; cycle++) begin
      logic [11:0] addr;

      addr = (cycle % 2) ? TOP_RISE_GAIN : 12'h443;
      fork
        cfg_access(1, addr, 32'h3C + cycle, rdata, acked);
        begin
          wait (cfg_req);
          #(CFG_PERIOD * cycle + 2.2);
          rst_n = 1'b0;
          cfg_rst_n = 1'b0;
          #(RESET_LENGTH);
          rst_n = 1'b1;
          cfg_rst_n = 1'b1;
        end
      join
      read_expect(addr, (cycle % 2) ? 32'd128 : 32'd589824);
    end
  endtask

  // every register, broadcast and strip addresses, unmapped addresses
  task automatic test_registers();
    logic [11:0] unmapped[$];
    logic [31:0] widths[9];
    logic [31:0] heights[8];

    unmapped = '{12'h003, 12'h00F, 12'h014, 12'h020, 12'h0FF, 12'h100, 12'h146, 12'h14F, 12'h154,
                 12'h1FF, 12'h200, 12'h246, 12'h2FF, 12'h354, 12'h400, 12'h4C1, 12'h5FF, 12'h600,
                 12'h640, 12'h701, 12'hA40, 12'hFFF};

    // reset values
    for (int a = 0; a < 8'h14; a++) read_check(12'(a));
    for (int base = 'h100; base < 'h600; base += 'h100) begin
      for (int a = 0; a < 'h56; a++) read_check(12'(base + a));
    end
    foreach (unmapped[i]) read_check(unmapped[i]);

    // every strip register on its own address, with all bits driven
    for (int s = 0; s < 4; s++) begin
      for (int a = 1; a < 'h46; a++) write_reg(12'h200 + 12'(s * 'h100 + a), rng_test.next());
    end
    write_reg(TOP_SPATIAL_STEP, 32'hFFFF_FFC5);
    write_reg(TOP_RISE_GAIN, 32'h1234_56A7);
    write_reg(TOP_FALL_GAIN, 32'hFFFF_FF13);
    for (int base = 'h100; base < 'h600; base += 'h100) begin
      for (int a = 0; a < 'h56; a++) read_check(12'(base + a));
    end
    for (int a = 0; a < 3; a++) read_check(12'(a));

    // broadcast writes reach all four, broadcast reads return strip 0
    for (int a = 1; a < 'h46; a += 3) write_reg(ALL_STRIPS + 12'(a), rng_test.next());
    write_reg(12'h33A, 32'h155);
    write_reg(12'h23A, 32'h2AA);
    for (int base = 'h100; base < 'h600; base += 'h100) begin
      for (int a = 1; a < 'h46; a++) read_check(12'(base + a));
    end

    // zone geometry stores the nearer bound of the whole word
    widths = '{32'd0, 32'd1, 32'd77, 32'd120, 32'd121, 32'd128, 32'd256, 32'h8000_0005, 32'hFFFF_FFFF};
    foreach (widths[i]) begin
      write_reg(12'h240 + 12'(i % 4) * 12'h100, widths[i]);
      read_expect(12'h240 + 12'(i % 4) * 12'h100, (widths[i] == 0) ? 1 : (widths[i] > 120) ? 120 : widths[i]);
    end
    heights = '{32'd0, 32'd1, 32'd200, 32'd240, 32'd241, 32'd256, 32'h1_00F0, 32'hFFFF_FFFF};
    foreach (heights[i]) begin
      write_reg(12'h141, heights[i]);
      for (int base = 'h100; base < 'h600; base += 'h100)
        read_expect(12'(base) + 12'h41, (heights[i] == 0) ? 1 : (heights[i] > 240) ? 240 : heights[i]);
    end

    // unmapped addresses ignore writes and read as zero
    foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) read_check(unmapped[i]);
    for (int base = 'h100; base < 'h600; base += 'h100) begin
      for (int a = 0; a < 'h56; a++) read_check(12'(base + a));
    end
    for (int a = 0; a < 8'h14; a++) read_check(12'(a));

    // a read in the cycle after a write to the same register sees the new value
    for (int k = 0; k < 8; k++) begin
      logic [11:0] addr;
      logic [31:0] value;

      addr = (k % 2) ? 12'h000 + 12'(k % 3) : 12'h200 + 12'((k % 4) * 'h100) + 12'(1 + rng_test.below(63));
      value = rng_test.next();
      write_reg(addr, value);
      read_check(addr);
    end
  endtask

  task automatic test_counters();
    logic [31:0] rdata;
    longint write_request;
    longint write_ack;
    longint read_request;
    longint read_ack;
    logic [11:0] counters[3];
    int unsigned stream_cycles;

    // strip 0 and 3 short frames, strips 1 and 2 keep the reset geometry
    write_reg(12'h240, 2);
    write_reg(12'h241, 9);
    write_reg(12'h540, 2);
    write_reg(12'h541, 8);
    model_ambiguity_allowed[3] = 1;

    // Strip 0 gets a frame and then extra beats, strip 1 a SOF and strip 2 an EOL on every beat.
    // Strip 3 gets three frames one step below the minimum zone size.
    stream_cycles = 82000;
    frame_width = 2;
    frame_height = 9;
    frame_buffer[0].delete();
    make_strip_frame(0, 18, 0);
    beat_queue[0] = frame_buffer[0];
    while (beat_queue[0].size() < stream_cycles) beat_queue[0].push_back({1'b1, 2'b00, 60'(rng_pixels.next())});
    for (int i = 0; i < stream_cycles; i++) beat_queue[1].push_back({1'b1, 2'b01, 60'(rng_pixels.next())});
    for (int i = 0; i < stream_cycles; i++)
      beat_queue[2].push_back({1'b1, 1'b1, (i % 4320) == 0, 60'(rng_pixels.next())});
    frame_height = 8;
    for (int f = 0; f < 3; f++) begin
      frame_buffer[3].delete();
      make_strip_frame(3, 18, 0);
      repeat (300) frame_buffer[3].push_back({1'b0, 62'(rng_pixels.next())});
      beat_queue[3] = {beat_queue[3], frame_buffer[3]};
    end

    counters = '{12'h252, 12'h351, 12'h450};

    // a clear in the middle of the stream counts only what follows it
    wait_clk(8000);
    foreach (counters[i]) begin
      longint low;
      longint high;

      write_request = core_cycle;
      write_reg(counters[i], rng_test.next());
      write_ack = core_cycle;
      read_request = core_cycle;
      read_reg(counters[i], rdata);
      read_ack = core_cycle;
      low = read_request - write_ack - 16;
      high = read_ack - write_request + 16;
      if (longint'(rdata) < low || longint'(rdata) > high)
        fail($sformatf("%03h read %0d after a clear, expected %0d to %0d", counters[i], rdata, low, high));
    end
    read_expect(12'h553, 17 * 3);

    // saturation, and a clear at saturation
    wait (beat_queue[0].size() < 3000);
    foreach (counters[i]) read_expect(counters[i], 65535);
    foreach (counters[i]) begin
      longint low;
      longint high;

      write_request = core_cycle;
      write_reg(counters[i], 0);
      write_ack = core_cycle;
      read_request = core_cycle;
      read_reg(counters[i], rdata);
      read_ack = core_cycle;
      low = read_request - write_ack - 16;
      high = read_ack - write_request + 16;
      if (longint'(rdata) < low || longint'(rdata) > high)
        fail($sformatf("%03h read %0d after a clear at saturation, expected %0d to %0d", counters[i],
                       rdata, low, high));
    end

    // once quiet, a broadcast clear empties every counter
    wait (beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && beat_queue[2].size() == 0);
    wait_clk(200);
    for (int a = 'h50; a < 'h54; a++) write_reg(ALL_STRIPS + 12'(a), 32'hFFFF);
    for (int s = 0; s < 4; s++) begin
      for (int a = 'h50; a < 'h54; a++) read_expect(12'h200 + 12'(s * 'h100 + a), 0);
    end
    if (in_map || maps_streamed != 0) fail("a map was streamed with strip 1 never ending a frame");
  endtask

  // test sequencer
  initial begin
    real watchdog_ns;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase)) cfg_phase = 2.37;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    rng_pixels = new(seed);
    rng_junk = new(seed + 1000);
    rng_ready = new(seed + 2000);
    rng_test = new(seed + 3000);
    planner = new(rng_test);
    $display("test %s seed %0d clk %0.3f ns cfg_clk phase %0.3f ns", test_name, seed, clk_period, cfg_phase);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog");
        finish_bench();
      end
    join_none

    start_bench();
    case (test_name)
      "workload": test_workload(4, 5, 1);
      "gaps": test_workload(2, 9, 0);
      "map_drop": test_map_drop();
      "overrun": test_overrun();
      "partial_frame": test_partial_frame();
      "read_reset": test_read_reset();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "both_reset": test_both_reset();
      "registers": test_registers();
      "counters": test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(300);
    finish_bench();
  end

endmodule
