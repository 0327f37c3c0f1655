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
  localparam logic [11:0] TOP_DRIVE_LIMIT = 12'h018;
  localparam logic [11:0] TOP_MAP_STALLED = 12'h01A;
  localparam logic [11:0] ALL_STRIPS = 12'h100;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_FOLLOW = 3;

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

    function void decision(int s, int unsigned row, int unsigned col, int unsigned level, bit mark,
                           int unsigned step, int unsigned rise, int unsigned fall, longint cycle);
      bit all_rows;
      bit all_strips;

      // A marked decision of row 0 starts a frame. One of another row ends the open frame, and
      // like a new frame it discards a complete frame of the strip that waits for the others.
      if (mark) begin
        if (frame_state[s] == FILLING && partial_frames < COUNTER_MAX) partial_frames++;
        frame_state[s] = (row == 0) ? FILLING : NO_FRAME;
        for (int r = 0; r < 18; r++) present[s][r] = 0;
      end

      if (col == 0) begin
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
  string test_names[$];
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

  // The model flags a swap that comes before the search can have started, since it does not know
  // the search delay at the top. Such a swap cuts the search before its first read for any delay,
  // and the partition bench checks it against the measured delay, so a test may allow a number.
  int unsigned early_swaps_allowed[4] = '{default: 0};

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction
  map_collector collector;

  logic [5:0] top_spatial_step = 8;
  logic [7:0] top_rise_gain = 128;
  logic [7:0] top_fall_gain = 32;
  logic [7:0] top_drive_limit = 255;

  // A DRIVE_LIMIT write can act in any cycle from its request until the image below changes,
  // after its acknowledge. A map takes the limit at its swap, at most SWAP_WINDOW cycles before
  // its first word.
  typedef struct {
    int unsigned value;
    longint from;
    longint to;
  } limit_write_t;

  localparam int unsigned SWAP_WINDOW = 16;

  limit_write_t limit_writes[$];
  logic [7:0] limit_recorded = 255;
  longint limit_request = 0;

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
        collector.decision(s, decided.row, decided.col, decided.level, decided.first, top_spatial_step,
                           top_rise_gain, top_fall_gain, core_cycle);
      end
      if (strips[s].ambiguous && early_swaps_allowed[s] > 0 &&
          has_text(strips[s].ambiguity, "before the search can have started")) begin
        strips[s].ambiguous = 0;
        early_swaps_allowed[s]--;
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
      top_drive_limit <= 255;
      limit_writes.delete();
    end else if (top_drive_limit != limit_recorded) begin
      limit_writes.push_back('{top_drive_limit, limit_request, core_cycle});
    end
    limit_recorded = (!rst_n || high_now < 4) ? 8'd255 : top_drive_limit;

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

  // stall cycles set by a test
  longint stall_at = -1;
  int unsigned stall_length = 1;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: map_ready <= 1'b1;
      READY_RANDOM: map_ready <= !rng_ready.chance(ready_low_percent);
      READY_FOLLOW: map_ready <= map_valid;
      default: map_ready <= 1'b0;
    endcase
    if (core_cycle + 1 >= stall_at && core_cycle + 1 < stall_at + stall_length) map_ready <= 1'b0;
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
  int unsigned last_streamed[144];
  longint first_word_cycle = 0;
  longint map_start_cycles[$];
  int unsigned streamed_index[$];
  int unsigned maps_dropped_seen = 0;
  int unsigned maps_streamed = 0;
  longint last_map_activity = -100000;

  // each streamed map's limit, whether no other possible limit gives its words, its zones above
  // the limit and its highest zone
  int unsigned streamed_limit[$];
  bit streamed_limit_known[$];
  int unsigned streamed_clamped[$];
  int unsigned streamed_peak[$];

  // zones one below, at and one above a limit between 0 and 255, by position in the word
  bit clamp_seen[4][3];
  bit zero_clamp_seen[4];
  bit limit_used[256];

  // every value that DRIVE_LIMIT can hold from cycle first to cycle last, the certain one first
  function automatic void limit_candidates(longint first, longint last, output int unsigned values[$]);
    int unsigned held;

    held = 255;
    foreach (limit_writes[i]) begin
      if (limit_writes[i].to < first) held = limit_writes[i].value;
    end
    values = '{held};
    foreach (limit_writes[i]) begin
      bit known;

      known = 0;
      foreach (values[j]) known |= values[j] == limit_writes[i].value;
      if (limit_writes[i].to >= first && limit_writes[i].from <= last && !known)
        values.push_back(limit_writes[i].value);
    end
  endfunction

  function automatic void note_limit(int unsigned words[144], int unsigned limit, bit known);
    int unsigned clamped;
    int unsigned peak;

    clamped = 0;
    peak = 0;
    for (int k = 0; k < 144; k++) begin
      for (int i = 0; i < 4; i++) begin
        int unsigned zone;

        zone = (words[k] >> (8 * i)) & 'hFF;
        if (zone > limit) clamped++;
        if (zone > peak) peak = zone;
        if (known && limit > 0 && limit < 255 && zone + 1 >= limit && zone <= limit + 1)
          clamp_seen[i][zone + 1 - limit] = 1;
        if (known && limit == 0 && zone > 0) zero_clamp_seen[i] = 1;
      end
    end
    if (known) limit_used[limit] = 1;
    streamed_limit.push_back(limit);
    streamed_limit_known.push_back(known);
    streamed_clamped.push_back(clamped);
    streamed_peak.push_back(peak);
  endfunction

  function automatic void map_finished();
    int match;
    int unsigned limits[$];
    int unsigned limit;
    int unsigned matching;
    int unsigned expected[144];

    limit_candidates(first_word_cycle - SWAP_WINDOW, first_word_cycle, limits);
    limit = limits[0];
    matching = 0;
    match = -1;
    for (int i = 0; i < collector.maps.size() && match < 0; i++) begin
      foreach (limits[j]) begin
        bit same;

        limit_words(collector.maps[i].words, limits[j], expected);
        same = 1;
        for (int k = 0; k < 144; k++) same &= (received[k] == expected[k]);
        if (same && matching == 0) limit = limits[j];
        matching += same;
      end
      if (matching > 0) match = i;
    end

    // a limit below most zones can make maps alike, and then the dropped ones are not known
    for (int i = match + 1; match >= 0 && limit != 255 && i < collector.maps.size(); i++) begin
      bit same;

      limit_words(collector.maps[i].words, limit, expected);
      same = 1;
      for (int k = 0; k < 144; k++) same &= (received[k] == expected[k]);
      if (same) fail($sformatf("stimulus: maps %0d and %0d give the same words at limit %0d",
                               collector.maps[match].index, collector.maps[i].index, limit));
    end
    if (match < 0) begin
      if (collector.maps.size() == 0) begin
        fail("a map was streamed with no complete map expected");
      end else begin
        limit_words(collector.maps[0].words, limit, expected);
        for (int k = 0; k < 144; k++) begin
          if (received[k] != expected[k]) begin
            fail($sformatf("map %0d word %0d is %08h, expected %08h at limit %0d (first of %0d words that differ)",
                           collector.maps[0].index, k, received[k], expected[k], limit,
                           count_differences(received, expected)));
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
      last_streamed = received;
      streamed_index.push_back(collector.maps[0].index);
      $display("map %0d streamed at %0.1f ns, words match", collector.maps[0].index, $realtime);
      if (limits.size() > 1 || limit != 255)
        $display("map %0d took limit %0d of %p%s", collector.maps[0].index, limit, limits,
                 (matching > 1) ? ", which give the same words" : "");
      note_limit(collector.maps[0].words, limit, matching == 1);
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
  int unsigned cfg_fall_edges = 0;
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

  // stall monitor

  // the model runs over this history from the last clear. the core reset counts from the edge
  // that samples rst_n low, so a read in the few cycles before the core is in reset is not judged.
  longint stall_total = 0;
  longint last_stall_cycle = -1;
  logic [3:0] history[$];
  longint history_start = 0;

  // last clear
  bit clear_known = 0;
  longint clear_first = 0;
  longint clear_last = 0;

  bit stall_exact = 0;
  int unsigned stall_delay = 0;

  longint cfg_ack_cycle = 0;

  always @(posedge cfg_ack) cfg_ack_cycle = core_cycle;

  always @(posedge clk) begin
    int unsigned high_now;
    bit in_reset;
    bit entering;

    high_now = rst_n ? core_high_edges + 1 : 0;
    in_reset = high_now < 4;
    entering = !rst_n && core_low_edges < 6;
    history.push_back({map_valid === 1'b1, map_ready === 1'b1, in_reset, entering});
    if (map_valid === 1'b1 && map_ready === 1'b0) begin
      stall_total++;
      last_stall_cycle = core_cycle;
    end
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

  function automatic void note_clear(longint request, longint ack);
    clear_known = 1;
    clear_first = stall_exact ? request + stall_delay : request;
    clear_last = stall_exact ? request + stall_delay : ack;
    while (history_start < clear_first - 8 && history.size() > 0) begin
      void'(history.pop_front());
      history_start++;
    end
  endfunction

  // values a read in cycles first to last can return, 0 in bit 0 and 1 in bit 1
  function automatic int unsigned stall_read_values(longint first, longint last);
    int unsigned values;
    longint from;
    longint to;

    values = 0;
    from = clear_known ? clear_first : history_start;
    to = clear_known ? clear_last : history_start;
    for (longint w = from; w <= to; w++) begin
      bit stalled;

      stalled = 0;
      for (longint c = w; c < last; c++) begin
        logic [3:0] entry;

        entry = history[c - history_start];
        stalled = map_stalled_next(stalled, entry[1], entry[3], entry[2], clear_known && c == w);
        if (c + 1 >= first) values |= 1 << stalled;
      end
    end
    return values;
  endfunction

  // returns 0 when either value is allowed
  function automatic bit stall_value(output logic [31:0] value);
    longint first;
    longint last;
    int unsigned values;

    value = 0;
    first = cfg_request_cycle + (stall_exact ? stall_delay : 0);
    last = stall_exact ? first : cfg_ack_cycle;
    for (longint c = first - 1; c <= last; c++) begin
      if (c >= history_start && c - history_start < history.size() && history[c - history_start][0]) return 0;
    end
    values = stall_read_values(first, last);
    value = 32'(values == 2);
    return values != 3;
  endfunction

  // register image

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    if (addr < 12'h100) begin
      case (addr)
        TOP_SPATIAL_STEP: top_spatial_step = data[5:0];
        TOP_RISE_GAIN: top_rise_gain = data[7:0];
        TOP_FALL_GAIN: top_fall_gain = data[7:0];
        TOP_DRIVE_LIMIT: begin
          top_drive_limit = data[7:0];
          limit_request = cfg_request_cycle;
        end
        TOP_MAPS_DONE: collector.maps_done = 0;
        TOP_MAPS_DROPPED: maps_dropped_seen = 0;
        TOP_PARTIAL_FRAMES: collector.partial_frames = 0;
        TOP_MAP_STALLED: note_clear(cfg_request_cycle, cfg_ack_cycle);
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
        TOP_DRIVE_LIMIT: value = 32'(top_drive_limit);
        TOP_MAP_STALLED: return stall_value(value);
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

  // One strip's frame at the zone size of 17 x 1 with every pixel at one level, which each zone
  // decides with a count budget of 0 and a dark bin of 0. Zone row short_row is one beat with EOL,
  // and zone row cut_row stops after cut_beats beats, where the next frame's SOF follows.
  function automatic void push_level_frame(int s, int unsigned level, int short_row = -1, int cut_row = -1,
                                           int unsigned cut_beats = 0);
    logic [29:0] pixel;

    pixel = {3{10'(16 * level + 8)}};
    for (int r = 0; r < 18; r++) begin
      int unsigned length;

      length = (r == short_row) ? 1 : 8 * frame_width;
      if (r == cut_row) length = cut_beats;
      for (int b = 0; b < length; b++) begin
        logic [61:0] data;

        data = {2'b00, pixel, pixel};
        data[60] = (r == 0 && b == 0);
        data[61] = (b == length - 1 && r != cut_row);
        beat_queue[s].push_back({1'b1, data});
      end
      if (r == cut_row) break;
    end
  endfunction

  task automatic pad_queues();
    int unsigned longest;

    longest = 0;
    for (int s = 0; s < 4; s++) begin
      if (beat_queue[s].size() > longest) longest = beat_queue[s].size();
    end
    for (int s = 0; s < 4; s++) begin
      while (beat_queue[s].size() < longest) beat_queue[s].push_back({1'b0, 62'(rng_pixels.next())});
    end
  endtask

  // every zone of the last streamed map at one drive
  task automatic check_flat_map(int unsigned drive, string what);
    for (int k = 0; k < 144; k++) begin
      if (last_streamed[k] != {4{8'(drive)}}) begin
        fail($sformatf("%s: word %0d is %08h, expected every zone at %0d", what, k, last_streamed[k], drive));
        return;
      end
    end
  endtask

  // the filter's output for a flat map of level target after one of level held
  function automatic int unsigned filtered_drive(int unsigned held, int unsigned target);
    longint state;
    longint goal;
    longint product;

    state = longint'(held) << 10;
    goal = longint'(target) << 10;
    product = (goal - state) * ((goal > state) ? top_rise_gain : top_fall_gain);
    state += (product >= 0) ? product / 256 : -((-product + 255) / 256);
    return int'(state >> 8) & 'hFF;
  endfunction

  // Strip 0 sends frame A, which ends incomplete, and then frame B, whose zone row 0 search is cut
  // before zone column 0 by a one-beat zone row 1, so no decision of B's row 0 is issued. In
  // lost_row_zero_line, zone row 6 of A is one beat, and its swap one cycle after row 5's cuts
  // row 5's search. In lost_row_zero_sof, A stops with B's SOF in zone row 9. Strips 1 to 3 send
  // a frame A three frame times later, then all four send frame C. B's marked decision of zone
  // row 1 ends A, so the first map is C's on every strip, and PARTIAL_FRAMES counts one.
  task automatic test_lost_row_zero(bit sof_cut);
    localparam int unsigned LEVEL_A = 12;
    localparam int unsigned LEVEL_B = 33;
    localparam int unsigned LEVEL_C = 51;
    localparam int unsigned LEVEL_D = 20;
    localparam int unsigned LEVEL_E = 40;
    localparam int unsigned LEVEL_F = 27;
    int unsigned streamed;
    int unsigned started;
    int unsigned expected[4][4];

    write_reg(ALL_STRIPS + ADDR_ZONE_WIDTH, 17);
    write_reg(ALL_STRIPS + ADDR_ZONE_HEIGHT, 1);
    write_reg(ALL_STRIPS + ADDR_CLIP_COUNT_BUDGET, 0);
    write_reg(ALL_STRIPS + ADDR_DARK_BIN, 0);
    frame_width = 17;
    frame_height = 1;
    ready_mode = READY_HIGH;
    wait_clk(20);
    streamed = maps_streamed;

    if (sof_cut) begin
      push_level_frame(0, LEVEL_A, -1, 9, 60);
      early_swaps_allowed[0] = 1;
    end else begin
      push_level_frame(0, LEVEL_A, 6);
      early_swaps_allowed[0] = 2;
    end
    push_level_frame(0, LEVEL_B, 1);
    for (int s = 1; s < 4; s++) begin
      repeat (3 * frame_cycles()) beat_queue[s].push_back({1'b0, 62'(rng_pixels.next())});
      push_level_frame(s, LEVEL_A);
    end
    pad_queues();
    for (int s = 0; s < 4; s++) push_level_frame(s, LEVEL_C);
    drain(20000);

    if (maps_streamed != streamed + 1) fail($sformatf("%0d maps streamed, expected 1", maps_streamed - streamed));
    check_flat_map(4 * LEVEL_C, "first map after lost zone row 0");
    check_top_counters(1, 0, 1);

    // line errors, SOF errors, extra beats and overruns
    expected = '{default: '{default: 0}};
    expected[0] = sof_cut ? '{1, 1, 0, 1} : '{2, 0, 0, 2};
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (strips[s].counter[k] != expected[s][k])
          fail($sformatf("stimulus: model counter %0d of strip %0d is %0d, expected %0d", k, s,
                         strips[s].counter[k], expected[s][k]));
        read_expect(12'h200 + 12'(s * 'h100) + ADDR_LINE_ERRORS + 12'(k), expected[s][k]);
      end
    end

    // Frame D of strip 0 is complete and waits for the other strips when E, with its zone row 0
    // lost, discards it, so their D gives no map. Frame F on every strip gives the next map.
    if (sof_cut) begin
      started = map_start_cycles.size();
      early_swaps_allowed[0] = 1;
      push_level_frame(0, LEVEL_D);
      push_level_frame(0, LEVEL_E, 1);
      for (int s = 1; s < 4; s++) begin
        repeat (3 * frame_cycles()) beat_queue[s].push_back({1'b0, 62'(rng_pixels.next())});
        push_level_frame(s, LEVEL_D);
      end
      pad_queues();
      drain(20000);
      wait_clk(4000);
      if (map_start_cycles.size() != started)
        fail($sformatf("%0d maps streamed after a complete frame and a lost zone row 0, expected none",
                       map_start_cycles.size() - started));
      check_top_counters(1, 0, 1);

      streamed = maps_streamed;
      for (int s = 0; s < 4; s++) push_level_frame(s, LEVEL_F);
      drain(20000);
      if (map_start_cycles.size() != started + 1 || maps_streamed != streamed + 1)
        fail($sformatf("%0d maps streamed, expected 1", map_start_cycles.size() - started));
      check_flat_map(filtered_drive(LEVEL_C, LEVEL_F), "map after a discarded complete frame");
      check_top_counters(2, 0, 1);
      read_expect(12'h200 + ADDR_LINE_ERRORS, 2);
      read_expect(12'h200 + ADDR_OVERRUNS, 2);
    end
    for (int s = 0; s < 4; s++) begin
      if (early_swaps_allowed[s] != 0) fail($sformatf("stimulus: strip %0d missed an early swap", s));
    end
  endtask

  // Frame 1: strip 0 whole, strip 1 with its zone row 5 search cut by a one-beat zone row 6, so
  // it has no map, and strips 2 and 3 whole. Frame 2: strip 0's zone row 0 search is cut before
  // zone column 0 by a one-beat zone row 1, so its marked decision of zone row 1 discards its
  // waiting frame 1, and strips 1 to 3 whole. No map may stream until frame 3 on every strip.
  task automatic test_lost_row_zero_waiting();
    localparam int unsigned LEVEL_1 = 14;
    localparam int unsigned LEVEL_2 = 37;
    localparam int unsigned LEVEL_3 = 58;
    int unsigned streamed;
    int unsigned started;
    int unsigned expected[4][4];

    write_reg(ALL_STRIPS + ADDR_ZONE_WIDTH, 17);
    write_reg(ALL_STRIPS + ADDR_ZONE_HEIGHT, 1);
    write_reg(ALL_STRIPS + ADDR_CLIP_COUNT_BUDGET, 0);
    write_reg(ALL_STRIPS + ADDR_DARK_BIN, 0);
    frame_width = 17;
    frame_height = 1;
    ready_mode = READY_HIGH;
    wait_clk(20);
    streamed = maps_streamed;
    started = map_start_cycles.size();

    early_swaps_allowed[0] = 1;
    early_swaps_allowed[1] = 1;
    for (int s = 0; s < 4; s++) push_level_frame(s, LEVEL_1, (s == 1) ? 6 : -1);
    pad_queues();
    for (int s = 0; s < 4; s++) push_level_frame(s, LEVEL_2, (s == 0) ? 1 : -1);
    pad_queues();
    drain(20000);
    wait_clk(4000);
    if (map_start_cycles.size() != started)
      fail($sformatf("%0d maps streamed after frame 2, expected none", map_start_cycles.size() - started));
    check_top_counters(0, 0, 1);

    for (int s = 0; s < 4; s++) push_level_frame(s, LEVEL_3);
    drain(20000);
    if (map_start_cycles.size() != started + 1 || maps_streamed != streamed + 1)
      fail($sformatf("%0d maps streamed, expected 1", map_start_cycles.size() - started));
    check_flat_map(4 * LEVEL_3, "first map after a discarded waiting frame");
    check_top_counters(1, 0, 1);

    // line errors, SOF errors, extra beats and overruns
    expected = '{default: '{default: 0}};
    expected[0] = '{1, 0, 0, 1};
    expected[1] = '{1, 0, 0, 1};
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (strips[s].counter[k] != expected[s][k])
          fail($sformatf("stimulus: model counter %0d of strip %0d is %0d, expected %0d", k, s,
                         strips[s].counter[k], expected[s][k]));
        read_expect(12'h200 + 12'(s * 'h100) + ADDR_LINE_ERRORS + 12'(k), expected[s][k]);
      end
      if (early_swaps_allowed[s] != 0) fail($sformatf("stimulus: strip %0d missed an early swap", s));
    end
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

  // drive limit

  // A reset pulsed at an offset after the next request. The drive-limit tests use no fork,
  // because Verilator splits their long process into functions and loses a join across them.
  localparam int PULSE_NONE = 0;
  localparam int PULSE_CORE = 1;
  localparam int PULSE_PORT = 2;

  int pulse_kind = PULSE_NONE;
  real pulse_offset = 0.0;
  real pulse_rise_time = 0.0;

  initial forever begin
    wait (pulse_kind != PULSE_NONE);
    wait (cfg_req);
    if (pulse_kind == PULSE_CORE) pulse_core_reset(pulse_offset, pulse_rise_time);
    else pulse_port_reset(pulse_offset);
    pulse_kind = PULSE_NONE;
  end

  // an access to DRIVE_LIMIT with a reset pulsed offset ns after its request
  task automatic limit_access_reset(int kind, real offset, bit write, int unsigned value, output logic [31:0] rdata,
                                    output bit acked);
    pulse_offset = offset;
    pulse_kind = kind;
    cfg_access(write, TOP_DRIVE_LIMIT, value, rdata, acked);
    wait (pulse_kind == PULSE_NONE);
  endtask

  // cycles from pushing a lone frame to its first map word, by the parity of the push cycle
  longint lone_frame_cycles[2] = '{0, 0};
  int unsigned request_phase = 0;

  // the limit from 1 to 254 that puts the most zones not yet seen one below, at or one above it
  function automatic int unsigned coverage_limit(int unsigned words[144]);
    int unsigned best;
    int unsigned best_score;

    best = 1 + rng_test.below(254);
    best_score = 0;
    for (int limit = 1; limit < 255; limit++) begin
      bit hit[4][3];
      int unsigned score;

      foreach (hit[i, r]) hit[i][r] = 0;
      for (int k = 0; k < 144; k++) begin
        for (int i = 0; i < 4; i++) begin
          int unsigned zone;

          zone = (words[k] >> (8 * i)) & 'hFF;
          if (zone + 1 >= limit && zone <= limit + 1) hit[i][zone + 1 - limit] = 1;
        end
      end
      score = 0;
      foreach (hit[i, r]) score += hit[i][r] && !clamp_seen[i][r];
      if (score > best_score) begin
        best = limit;
        best_score = score;
      end
    end
    return best;
  endfunction

  // a limit that cuts some zones of a map like the last one and leaves others
  function automatic int unsigned limit_below_peak(int unsigned depth);
    int unsigned peak;

    peak = (streamed_peak.size() > 0) ? streamed_peak[$] : 200;
    return peak - 1 - rng_test.below(depth);
  endfunction

  function automatic int unsigned other_limit(int unsigned old_limit);
    int unsigned limit;

    do limit = limit_below_peak(70); while (limit + 15 > old_limit && limit < old_limit + 15);
    return limit;
  endfunction

  // zones above a limit in the last streamed map, from one word on
  function automatic int unsigned zones_above(int unsigned first, int unsigned limit);
    int unsigned count;

    count = 0;
    for (int k = first; k < 144; k++) begin
      for (int i = 0; i < 4; i++) count += ((received[k] >> (8 * i)) & 'hFF) > limit;
    end
    return count;
  endfunction

  function automatic int unsigned peak_level(int unsigned words[144]);
    int unsigned peak;

    peak = 0;
    for (int k = 0; k < 144; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (((words[k] >> (8 * i)) & 'hFF) > peak) peak = (words[k] >> (8 * i)) & 'hFF;
      end
    end
    return peak;
  endfunction

  // the last streamed map took this limit, and no other limit gives its words
  function automatic void check_streamed_limit(int unsigned limit, string what);
    if (streamed_limit.size() == 0) begin
      fail($sformatf("%s: no map streamed", what));
    end else if (streamed_limit[$] != limit) begin
      fail($sformatf("%s: map %0d took limit %0d, expected %0d", what, streamed_index[$], streamed_limit[$], limit));
    end else if (!streamed_limit_known[$]) begin
      fail($sformatf("stimulus: %s: map %0d gives the same words at another possible limit", what,
                     streamed_index[$]));
    end
  endfunction

  localparam int DRIVE_COVERAGE = -1;
  localparam int DRIVE_PEAK = -2;
  localparam int DRIVE_UNDER_PEAK = -3;

  // A lone frame and its map, with a limit chosen from the map's own levels once the model has
  // them. The processing lasts long enough for the write to land before the swap.
  task automatic stream_lone_frame(int limit_choice, output int unsigned limit);
    int unsigned streamed;
    int unsigned computed;

    streamed = maps_streamed;
    computed = collector.next_index;
    push_frames(1);
    while (collector.next_index != computed + 1) @(posedge clk);
    case (limit_choice)
      DRIVE_COVERAGE: limit = coverage_limit(collector.maps[$].words);
      DRIVE_PEAK: limit = peak_level(collector.maps[$].words);
      DRIVE_UNDER_PEAK: limit = peak_level(collector.maps[$].words) - 1;
      default: limit = limit_choice;
    endcase
    write_reg(TOP_DRIVE_LIMIT, limit);
    wait (maps_streamed == streamed + 1);
    check_streamed_limit(limit, "limit written while the map was processed");
  endtask

  // reset value, read-back of all bits, unmapped neighbours and aliases
  task automatic limit_registers();
    logic [11:0] unmapped[$];
    logic [11:0] aliases[$];
    logic [31:0] values[$];

    read_expect(TOP_DRIVE_LIMIT, 255);
    for (int a = 'h003; a <= 'h00F; a++) unmapped.push_back(12'(a));
    for (int a = 'h014; a <= 'h017; a++) unmapped.push_back(12'(a));
    unmapped.push_back(12'h019);
    unmapped.push_back(12'h020);
    unmapped.push_back(12'h0FF);
    aliases = '{12'h118, 12'h218, 12'h518, 12'h618, 12'h818, 12'hF18};
    foreach (unmapped[i]) read_expect(unmapped[i], 0);

    values = '{32'hFFFF_FF00, 32'h1234_56A5, 32'h0000_005A, 32'h8000_0001, 32'h0000_0080, 32'hFFFF_FFFF};
    foreach (values[i]) begin
      write_reg(TOP_DRIVE_LIMIT, values[i]);
      read_expect(TOP_DRIVE_LIMIT, values[i] & 'hFF);
      for (int a = 0; a < 3; a++) read_check(12'(a));
    end

    // neighbours, other top registers and addresses that share the low byte leave it alone
    write_reg(TOP_DRIVE_LIMIT, 32'h0000_00C3);
    foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
    foreach (aliases[i]) write_reg(aliases[i], 32'h0000_0011);
    for (int a = 0; a < 3; a++) write_reg(12'(a), 32'hFFFF_FFFF);
    read_expect(TOP_DRIVE_LIMIT, 32'hC3);
    foreach (unmapped[i]) read_expect(unmapped[i], 0);
    foreach (aliases[i]) read_check(aliases[i]);
    for (int a = 0; a < 3; a++) read_check(12'(a));
    write_reg(TOP_SPATIAL_STEP, 8);
    write_reg(TOP_RISE_GAIN, 128);
    write_reg(TOP_FALL_GAIN, 32);
  endtask

  // lone frames: the clamp at 255 and 0, then at limits chosen to put zones beside them
  task automatic limit_clamp();
    int unsigned limit;
    int unsigned missing;

    program_settings(4, 5, 1);
    ready_mode = READY_HIGH;
    stream_lone_frame(255, limit);
    stream_lone_frame(0, limit);
    stream_lone_frame(DRIVE_PEAK, limit);
    stream_lone_frame(DRIVE_UNDER_PEAK, limit);
    for (int f = 0; f < 6; f++) stream_lone_frame(DRIVE_COVERAGE, limit);

    missing = 0;
    foreach (clamp_seen[i, r]) missing += !clamp_seen[i][r];
    foreach (zero_clamp_seen[i]) missing += !zero_clamp_seen[i];
    if (missing != 0 || !limit_used[255])
      fail($sformatf("stimulus: %0d zone positions not seen beside a limit", missing));
    check_top_counters(collector.maps_done, maps_dropped_seen, collector.partial_frames);
  endtask

  // A write in mid-stream leaves the rest of the map alone, and a map that waits takes the limit
  // when it starts streaming. The new limit is the lower, so that the words after the write show
  // which limit they took.
  task automatic limit_streaming();
    int unsigned streamed;
    int unsigned old_limit;
    int unsigned new_limit;
    int unsigned first_after;
    logic [31:0] seen;

    ready_mode = READY_HIGH;
    write_reg(TOP_DRIVE_LIMIT, limit_below_peak(10));
    for (int held = 0; held < 2; held++) begin
      streamed = maps_streamed;
      old_limit = top_drive_limit;
      new_limit = old_limit - 15 - rng_test.below(30);
      push_frames(1 + held);
      wait (maps_streamed == streamed && in_map && word_count >= 4 + 26 * held);
      if (held) begin
        // the next map completes while this one is held, and waits
        ready_mode = READY_LOW;
        poll_until(TOP_MAP_STATUS, 3'b110, 400, seen);
      end
      write_reg(TOP_DRIVE_LIMIT, new_limit);
      first_after = word_count;
      if (!in_map || maps_streamed != streamed) fail("stimulus: the limit write outlasted the map");
      if (held) read_expect(TOP_MAP_STATUS, 3'b110);
      ready_mode = READY_HIGH;
      wait (maps_streamed == streamed + 1);
      check_streamed_limit(old_limit, held ? "limit written while the map was held"
                                           : "limit written while the map streamed");
      if (zones_above(first_after, new_limit) == 0)
        fail($sformatf("stimulus: no zone after word %0d lies between limits %0d and %0d", first_after, new_limit,
                       old_limit));
      $display("limit written with %0d words of the map left", 144 - first_after);
      if (held) begin
        wait (maps_streamed == streamed + 2);
        check_streamed_limit(new_limit, "limit written while the map waited");
      end
    end
    drain(20000);
  endtask

  // A lone frame pushed between clock edges, so that its first beat never races the driver, in
  // a cycle of the given parity. Returns the cycles from the push to the map's first word.
  task automatic lone_frame(int unsigned parity, output longint cycles);
    int unsigned streamed;
    longint push_cycle;

    streamed = maps_streamed;
    @(negedge clk);
    while (core_cycle % 2 != parity) @(negedge clk);
    push_cycle = core_cycle;
    push_frames(1);
    wait (maps_streamed == streamed + 1);
    cycles = map_start_cycles[$] - push_cycle;
  endtask

  // One lone frame, with a DRIVE_LIMIT write or a MAP_STATUS read requested offset cycles
  // before the map's first word. Requests start on a cfg_clk edge, so the frame is pushed in a
  // cycle that puts the first word offset cycles after one.
  task automatic access_before_map(int offset, bit write, int unsigned value, output logic [31:0] rdata);
    int unsigned streamed;
    longint push_cycle;
    longint first_word;
    longint request;

    streamed = maps_streamed;
    @(negedge clk);
    while ((core_cycle + lone_frame_cycles[core_cycle % 2] - offset - request_phase) % 5 != 0) @(negedge clk);
    push_cycle = core_cycle;
    first_word = push_cycle + lone_frame_cycles[push_cycle % 2];
    push_frames(1);
    wait (core_cycle >= first_word - offset - 4);
    if (write) write_reg(TOP_DRIVE_LIMIT, value);
    else read_reg(TOP_MAP_STATUS, rdata);
    request = cfg_request_cycle;
    wait (maps_streamed == streamed + 1);
    if (map_start_cycles[$] - request != offset)
      fail($sformatf("stimulus: access %0d cycles before the first word of a map, aimed at %0d",
                     map_start_cycles[$] - request, offset));
  endtask

  // whether the map took the limit written offset cycles before its first word
  task automatic limit_edge_probe(int offset, output bit taken);
    int unsigned old_limit;
    int unsigned new_limit;
    logic [31:0] rdata;

    old_limit = top_drive_limit;
    new_limit = other_limit(old_limit);
    access_before_map(offset, 1, new_limit, rdata);
    taken = streamed_limit[$] == new_limit;
    if (!streamed_limit_known[$])
      fail($sformatf("stimulus: map %0d gives the same words at limits %0d and %0d", streamed_index[$],
                     old_limit, new_limit));
    else if (!taken && streamed_limit[$] != old_limit)
      fail($sformatf("map %0d took limit %0d, neither %0d nor %0d", streamed_index[$], streamed_limit[$],
                     old_limit, new_limit));
    $display("limit written %0d cycles before the first word: the map took the %s limit", offset,
             taken ? "new" : "old");
  endtask

  // Bisection on lone frames finds the latest write that its map still takes and the write one
  // cycle later. A MAP_STATUS read requested like the later write must still see bit 1 low, and
  // one a cycle later must see it high, so the later write lands on the swap itself. This holds
  // when a read and a write requested in the same cycle are performed in the same core cycle.
  task automatic limit_edge();
    int later;
    int earlier;
    bit taken;
    logic [31:0] rdata;

    ready_mode = READY_HIGH;
    lone_frame(0, lone_frame_cycles[0]);
    lone_frame(1, lone_frame_cycles[1]);
    read_reg(TOP_DRIVE_LIMIT, rdata);
    request_phase = cfg_request_cycle % 5;
    $display("a lone frame gives its first map word %0d or %0d cycles after it is pushed", lone_frame_cycles[0],
             lone_frame_cycles[1]);

    later = -10;
    earlier = 60;
    limit_edge_probe(later, taken);
    if (taken) fail($sformatf("limit written %0d cycles after the first word acted on that map", -later));
    limit_edge_probe(earlier, taken);
    if (!taken) fail($sformatf("limit written %0d cycles before the first word did not act on that map", earlier));
    while (earlier - later > 1) begin
      int offset;

      offset = (later + earlier) / 2;
      limit_edge_probe(offset, taken);
      if (taken) earlier = offset;
      else later = offset;
    end
    $display("the swap takes a limit written %0d cycles before the first word, not %0d", earlier, later);

    // both sides again, then the swap seen in MAP_STATUS
    limit_edge_probe(later, taken);
    if (taken) fail($sformatf("limit written %0d cycles before the first word acted on that map", later));
    limit_edge_probe(earlier, taken);
    if (!taken) fail($sformatf("limit written %0d cycles before the first word did not act on that map", earlier));
    access_before_map(later, 0, 0, rdata);
    if (rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles before the first word was %03b", later, rdata[2:0]));
    access_before_map(later - 1, 0, 0, rdata);
    if (!rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles before the first word was %03b", later - 1, rdata[2:0]));
  endtask

  // map_ready low across two completions with the limit changed at each step. The held map keeps
  // its limit, and the map streamed after the two drops takes the last one.
  task automatic limit_drop();
    logic [31:0] seen;
    int unsigned streamed;
    int unsigned done;
    int unsigned dropped;
    int unsigned values[5];
    int first;

    for (int i = 0; i < 5; i++) values[i] = limit_below_peak(10) - 20 * i;
    ready_mode = READY_HIGH;
    streamed = maps_streamed;
    done = collector.maps_done;
    dropped = maps_dropped_seen;
    write_reg(TOP_DRIVE_LIMIT, values[0]);
    push_frames(7);

    wait (maps_streamed == streamed + 1 && in_map && word_count >= 20);
    ready_mode = READY_LOW;
    write_reg(TOP_DRIVE_LIMIT, values[1]);
    poll_until(TOP_MAPS_DONE, done + 3, 400, seen);
    read_expect(TOP_MAP_STATUS, 3'b110);
    write_reg(TOP_DRIVE_LIMIT, values[2]);
    poll_while(TOP_MAP_STATUS, 3'b110, 400, seen);
    if (seen != 3'b011) fail($sformatf("MAP_STATUS %03b when the fourth map starts", seen));
    write_reg(TOP_DRIVE_LIMIT, values[3]);
    read_expect(TOP_MAPS_DROPPED, dropped + 1);
    poll_until(TOP_MAPS_DONE, done + 4, 400, seen);
    read_expect(TOP_MAP_STATUS, 3'b110);
    write_reg(TOP_DRIVE_LIMIT, values[4]);
    poll_while(TOP_MAP_STATUS, 3'b110, 400, seen);
    if (seen != 3'b011) fail($sformatf("MAP_STATUS %03b when the fifth map starts", seen));
    ready_mode = READY_HIGH;
    read_expect(TOP_MAPS_DROPPED, dropped + 2);

    wait (maps_streamed == streamed + 2);
    check_streamed_limit(values[0], "map held across two drops");
    if (zones_above(20, values[1]) == 0) fail("stimulus: the held map shows no later limit");
    wait (maps_streamed == streamed + 3);
    check_streamed_limit(values[4], "first map after two drops");
    drain(20000);
    check_streamed_limit(values[4], "last map after two drops");
    first = streamed_index[streamed];
    if (maps_streamed != streamed + 5 || streamed_index[streamed + 1] != first + 1 ||
        streamed_index[streamed + 2] != first + 4 || streamed_index[streamed + 3] != first + 5 ||
        streamed_index[streamed + 4] != first + 6)
      fail($sformatf("maps streamed %p, expected %0d %0d %0d %0d %0d", streamed_index[streamed:$], first,
                     first + 1, first + 4, first + 5, first + 6));
    check_top_counters(collector.maps_done, maps_dropped_seen, collector.partial_frames);
  endtask

  // frames back to back with random map_ready, the limit below the peak drive and changed in
  // every frame
  task automatic limit_workload();
    int unsigned streamed;
    int unsigned sofs;
    int unsigned frames;
    longint spacing;

    program_settings(4, 5, 1);
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    write_reg(TOP_DRIVE_LIMIT, limit_below_peak(80));
    frames = 6;
    streamed = maps_streamed;
    sofs = sof_driven;
    push_frames(frames);
    for (int f = 1; f < frames; f++) begin
      wait_sof(sofs + f, 100 + rng_test.below(2400));
      write_reg(TOP_DRIVE_LIMIT, limit_below_peak(80));
    end
    drain(20000);

    if (maps_streamed != streamed + frames) fail($sformatf("%0d maps streamed, expected %0d",
                                                           maps_streamed - streamed, frames));
    for (int m = streamed; m < maps_streamed; m++) begin
      if (streamed_clamped[m] == 0) fail($sformatf("stimulus: map %0d has no zone above its limit %0d",
                                                   streamed_index[m], streamed_limit[m]));
    end
    spacing = map_start_cycles[map_start_cycles.size() - 1] - map_start_cycles[map_start_cycles.size() - 2];
    $display("maps with the limit %0d cycles apart", spacing);
    if (spacing > frame_cycles() + 8 || spacing + 8 < frame_cycles())
      fail($sformatf("maps %0d cycles apart with frames %0d cycles apart", spacing, frame_cycles()));
    check_top_counters(collector.maps_done, maps_dropped_seen, collector.partial_frames);
  endtask

  // a port reset alone in mid-stream leaves the limit, and a write cut by one may or may not act
  task automatic limit_port_reset();
    logic [31:0] rdata;
    bit acked;
    int unsigned streamed;
    int unsigned limit;
    int unsigned performed;

    limit = limit_below_peak(60);
    write_reg(TOP_DRIVE_LIMIT, limit);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    streamed = maps_streamed;
    push_frames(3);
    wait (maps_streamed == streamed && in_map && word_count >= 10);
    limit_access_reset(PULSE_PORT, 7.1, 0, 0, rdata, acked);
    read_expect(TOP_DRIVE_LIMIT, limit);
    drain(20000);
    for (int m = streamed; m < maps_streamed; m++) begin
      if (streamed_limit[m] != limit || streamed_clamped[m] == 0)
        fail($sformatf("map %0d took limit %0d with %0d zones above it, across a port reset of limit %0d",
                       streamed_index[m], streamed_limit[m], streamed_clamped[m], limit));
    end
    if (maps_streamed != streamed + 3) fail($sformatf("%0d maps streamed, expected 3", maps_streamed - streamed));

    performed = 0;
    for (int cycle = 0; cycle < 10; cycle++) begin
      logic [31:0] old_value;
      int unsigned value;

      value = limit_below_peak(60) - cycle % 2;
      read_reg(TOP_DRIVE_LIMIT, old_value);
      limit_access_reset(PULSE_PORT, CFG_PERIOD * cycle + 1.3, 1, value, rdata, acked);
      read_reg(TOP_DRIVE_LIMIT, rdata);
      if (rdata !== old_value && rdata !== value)
        fail($sformatf("limit write cut by a port reset in cycle %0d left %0d (old %0d, written %0d)", cycle,
                       rdata, old_value, value));
      if (rdata === value) begin
        apply_write(TOP_DRIVE_LIMIT, value);
        performed++;
      end
    end
    $display("limit writes cut by a port reset: %0d performed, %0d not", performed, 10 - performed);

    // the value read back is the one that the next map takes
    streamed = maps_streamed;
    push_frames(1);
    drain(20000);
    check_streamed_limit(top_drive_limit, "map after limit writes cut by port resets");
  endtask

  // A core reset in mid-stream returns the limit to 255 for the maps after it. A write held
  // across a core reset is performed after it, and the maps then take the written value.
  task automatic limit_core_reset();
    real rise_time;
    logic [31:0] rdata;
    bit acked;
    int unsigned streamed;
    int unsigned limit;
    int unsigned performed;

    limit = limit_below_peak(60);
    write_reg(TOP_DRIVE_LIMIT, limit);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    streamed = maps_streamed;
    push_frames(3);
    wait (maps_streamed == streamed + 1 && in_map && word_count >= 30);
    check_streamed_limit(limit, "map before a core reset");
    reset_flush = 1;
    pulse_core_reset(3.3, rise_time);
    wait_core_ready();
    read_expect(TOP_DRIVE_LIMIT, 255);
    program_settings(4, 5, 1);
    streamed = maps_streamed;
    push_frames(2);
    drain(20000);
    if (maps_streamed != streamed + 2) fail($sformatf("%0d maps streamed after a core reset, expected 2",
                                                      maps_streamed - streamed));
    for (int m = streamed; m < maps_streamed; m++) begin
      if (streamed_limit[m] != 255) fail($sformatf("map %0d after a core reset took limit %0d", streamed_index[m],
                                                   streamed_limit[m]));
      if (streamed_peak[m] <= limit) fail($sformatf("stimulus: map %0d after a core reset peaks at %0d",
                                                    streamed_index[m], streamed_peak[m]));
    end

    performed = 0;
    for (int offset = 0; offset <= 48; offset++) begin
      int unsigned value;
      bit after_reset;

      // the last write is held from before the reset starts
      value = (offset < 48) ? 1 + 5 * offset : limit_below_peak(60);
      limit_access_reset(PULSE_CORE, (offset < 48) ? offset + 0.3 : 0.3, 1, value, rdata, acked);
      if (!acked) fail("limit write across a core reset was not acknowledged");
      after_reset = cfg_ack_rise_time > pulse_rise_time;
      wait_core_ready();
      if (after_reset) apply_write(TOP_DRIVE_LIMIT, value);
      read_expect(TOP_DRIVE_LIMIT, after_reset ? value : 255);
      if (offset < 48) performed += after_reset;
      else if (!after_reset) fail("stimulus: the last limit write was not held across the core reset");
    end
    $display("limit writes across a core reset: %0d performed after it, %0d cleared by it", performed, 48 - performed);

    program_settings(4, 5, 1);
    streamed = maps_streamed;
    push_frames(2);
    drain(20000);
    if (maps_streamed != streamed + 2) fail($sformatf("%0d maps streamed, expected 2", maps_streamed - streamed));
    check_streamed_limit(top_drive_limit, "map after a limit write held across a core reset");
    if (streamed_clamped[$] == 0) fail($sformatf("stimulus: map %0d has no zone above limit %0d", streamed_index[$],
                                                 top_drive_limit));
  endtask

  // With +drive_limit the drive-limit tests follow the run's own test, from a core reset. They run
  // in a process of their own, because Verilator builds each process as one function with every
  // task inlined at each call, and the build time of a function grows much faster than its size.
  bit drive_limit_started = 0;
  bit drive_limit_done = 0;

  initial begin
    real rise_time;

    wait (drive_limit_started);
    wait_clk(300);
    pulse_core_reset(0.0, rise_time);
    wait_core_ready();
    limit_registers();
    limit_clamp();
    limit_streaming();
    limit_edge();
    limit_drop();
    limit_workload();
    limit_port_reset();
    limit_core_reset();
    drive_limit_done = 1;
  end

  // map stall flag

  // expected -1 leaves it to the model
  task automatic stall_read(int expected, string what);
    logic [31:0] rdata;
    logic [31:0] value;
    bit certain;

    read_reg(TOP_MAP_STALLED, rdata);
    certain = expected_read(TOP_MAP_STALLED, value);
    if (certain && rdata !== value)
      fail($sformatf("%s: MAP_STALLED read %08h, the model gives %08h", what, rdata, value));
    else if (!certain && rdata !== 32'd0 && rdata !== 32'd1)
      fail($sformatf("%s: MAP_STALLED read %08h", what, rdata));
    if (expected >= 0 && rdata !== 32'(expected))
      fail($sformatf("%s: MAP_STALLED read %08h, expected %08h", what, rdata, expected));
    if (expected >= 0 && (!certain || value != 32'(expected)))
      fail($sformatf("model: %s: MAP_STALLED %s, expected %0d", what,
                     certain ? $sformatf("%0d", value) : "either", expected));
  endtask

  longint stalls_before = 0;

  task automatic schedule_stall(longint first, int unsigned length);
    stalls_before = stall_total;
    stall_length = length;
    stall_at = first;
  endtask

  task automatic check_stall();
    while (core_cycle <= stall_at + stall_length) @(negedge clk);
    if (stall_total != stalls_before + stall_length || last_stall_cycle != stall_at + stall_length - 1)
      fail($sformatf("stimulus: %0d stall cycles up to cycle %0d, aimed at %0d from cycle %0d",
                     stall_total - stalls_before, last_stall_cycle, stall_length, stall_at));
  endtask

  task automatic stall_cycles(longint first, int unsigned length);
    schedule_stall(first, length);
    check_stall();
  endtask

  task automatic next_map_start(output longint first_word);
    int unsigned started;

    started = map_start_cycles.size();
    while (map_start_cycles.size() == started) @(negedge clk);
    first_word = map_start_cycles[$];
  endtask

  // reset value and cycles that are no stall
  task automatic stall_registers();
    longint stalls;

    stall_read(0, "first read after a core reset");
    read_expect(12'h019, 0);
    read_expect(12'h01B, 0);
    write_reg(TOP_MAP_STALLED, 32'hFFFF_FFFF);
    stall_read(0, "after a write of all ones");
    write_reg(TOP_MAP_STALLED, 32'h0000_0001);
    stall_read(0, "after a write of 1");

    stalls = stall_total;
    ready_mode = READY_LOW;
    wait_clk(300);
    stall_read(0, "map_ready low with map_valid low");
    ready_mode = READY_HIGH;

    program_settings(4, 5, 1);
    push_frames(1);
    drain(20000);
    if (stall_total != stalls) fail("stimulus: a stall cycle in a map streamed with map_ready high");
    stall_read(0, "after a map streamed with map_ready high");
  endtask

  // set, held, cleared by any value
  task automatic stall_hold();
    longint first_word;
    longint stalls;

    ready_mode = READY_HIGH;
    push_frames(6);

    next_map_start(first_word);
    stall_cycles(first_word + 40, 1);
    stall_read(1, "after one stall cycle");
    next_map_start(first_word);
    while (in_map) @(negedge clk);
    wait_clk(500);
    stall_read(1, "held across a map streamed without a stall");
    write_reg(TOP_MAP_STALLED, 32'h0000_0000);
    stall_read(0, "after a write of 0");

    // first word
    stalls = stall_total;
    ready_mode = READY_FOLLOW;
    next_map_start(first_word);
    while (in_map) @(negedge clk);
    ready_mode = READY_HIGH;
    if (stall_total != stalls + 1 || last_stall_cycle != first_word)
      fail($sformatf("stimulus: %0d stall cycles with map_ready following map_valid, the last in cycle %0d",
                     stall_total - stalls, last_stall_cycle));
    stall_read(1, "after a stall on the first word");
    write_reg(TOP_MAP_STALLED, 32'h0000_0001);
    stall_read(0, "after a write of 1");

    // last word
    next_map_start(first_word);
    stall_cycles(first_word + 143, 1);
    stall_read(1, "after a stall on the last word");
    write_reg(TOP_MAP_STALLED, 32'hFFFF_FFFF);
    stall_read(0, "after a write of all ones");

    next_map_start(first_word);
    stall_cycles(first_word + 10, 40);
    stall_read(1, "after 40 stall cycles");
    write_reg(TOP_MAP_STALLED, 32'hFFFF_FFFE);
    stall_read(0, "after a write of all ones but bit 0");

    next_map_start(first_word);
    stall_cycles(first_word + 5, 1);
    stall_cycles(first_word + 100, 1);
    stall_read(1, "after two stall cycles");
    write_reg(TOP_MAP_STALLED, 32'h8000_0000);
    stall_read(0, "after a write of bit 31");
    drain(20000);
  endtask

  // neighbours and one-bit aliases
  task automatic stall_neighbours();
    logic [11:0] neighbours[$];
    longint first_word;

    neighbours = '{12'h019, 12'h01B, 12'h018, 12'h01E, 12'h012, 12'h00A, 12'h03A, 12'h05A, 12'h09A,
                   12'h11A, 12'h21A, 12'h41A, 12'h81A};
    foreach (neighbours[i]) read_check(neighbours[i]);
    push_frames(1);
    next_map_start(first_word);
    stall_cycles(first_word + 60, 1);
    drain(20000);
    stall_read(1, "after one stall cycle");
    foreach (neighbours[i])
      write_reg(neighbours[i], (neighbours[i] == TOP_DRIVE_LIMIT) ? 32'(top_drive_limit) : 32'hFFFF_FFFF);
    stall_read(1, "after writes to its neighbours");
    foreach (neighbours[i]) read_check(neighbours[i]);
    for (int a = 0; a < 'h20; a++) read_check(12'(a));
    write_reg(TOP_MAP_STALLED, rng_test.next());
    stall_read(0, "cleared after writes to its neighbours");
    foreach (neighbours[i]) read_check(neighbours[i]);
  endtask

  // one stall around a read
  task automatic stall_read_probe(int offset, int unsigned delay);
    longint first_word;
    longint request;
    logic [31:0] rdata;
    bit expected;

    next_map_start(first_word);
    write_reg(TOP_MAP_STALLED, rng_test.next());
    repeat (2) @(negedge cfg_clk);
    request = core_cycle + 5;
    schedule_stall(request + offset, 1);
    read_reg(TOP_MAP_STALLED, rdata);
    if (cfg_request_cycle != request)
      fail($sformatf("stimulus: read requested in cycle %0d, aimed at %0d", cfg_request_cycle, request));
    check_stall();
    expected = offset < int'(delay);
    if (rdata !== 32'(expected))
      fail($sformatf("read requested %0d cycles after a stall cycle returned %08h, expected %0d", -offset,
                     rdata, expected));
    if (offset < 0 && rdata !== 32'd1)
      fail($sformatf("read whose cfg_req rose after the stall's edge (%0d cycles) returned %08h", -offset, rdata));
    if (stall_at >= cfg_ack_cycle && rdata !== 32'd0)
      fail($sformatf("read whose cfg_ack rose before the stall's edge returned %08h", rdata));
    stall_read(1, "after the stall cycle");
  endtask

  // one stall around a clear, and a read requested as soon as the clear is done. the port takes
  // that read only after the clear's acknowledge has returned low, a cycle of cfg_clk later than
  // a read requested on an idle port, so the read is judged by its request and cfg_ack alone.
  task automatic stall_clear_probe(int offset, int unsigned delay);
    longint first_word;
    longint request;
    longint stall;
    logic [31:0] rdata;
    logic [31:0] value;
    bit kept;
    bit certain;

    next_map_start(first_word);
    @(negedge clk);
    stall_cycles(core_cycle + 2, 1);
    repeat (2) @(negedge cfg_clk);
    request = core_cycle + 5;
    stall = request + offset;
    schedule_stall(stall, 1);
    write_reg(TOP_MAP_STALLED, rng_test.next());
    if (cfg_request_cycle != request)
      fail($sformatf("stimulus: clear requested in cycle %0d, aimed at %0d", cfg_request_cycle, request));
    kept = offset >= int'(delay);
    if ((stall >= cfg_ack_cycle && !kept) || (offset < 0 && kept))
      fail($sformatf("model: a clear performed %0d cycles after its request is outside its request and cfg_ack",
                     delay));
    stall_exact = 0;
    read_reg(TOP_MAP_STALLED, rdata);
    check_stall();
    certain = expected_read(TOP_MAP_STALLED, value);
    if (certain && rdata !== value)
      fail($sformatf("read after a clear with a stall %0d cycles after the clear's request returned %08h, the model gives %0d",
                     offset, rdata, value));
    if (kept && stall < cfg_request_cycle && rdata !== 32'd1)
      fail($sformatf("read after a clear missed a stall %0d cycles after the clear's request, before its own request",
                     offset));
    if ((!kept || stall >= cfg_ack_cycle) && rdata !== 32'd0)
      fail($sformatf("read after a clear saw a stall %0d cycles after the clear's request, which it cannot see",
                     offset));
    stall_exact = 1;
    stall_read(kept, $sformatf("clear with a stall %0d cycles after its request", offset));
  endtask

  // The core's cycle of an access is found from MAP_STATUS bit 1, which rises at the swap. the
  // swap is taken as the fourth edge before the edge where map_valid rises, so a read performed
  // 4 cycles before the first word sees it. every request of the run has the same cfg_clk
  // phase, so each access that an idle port takes is performed the same cycles after its request.
  task automatic stall_timing();
    int seen_offset;
    int unseen_offset;
    int unsigned delay;
    int unsigned ack_cycles;
    int unsigned gap;
    int unsigned late_ack_cycles;
    logic [31:0] rdata;
    longint write_request;
    int read_offsets[$];
    int clear_offsets[$];

    ready_mode = READY_HIGH;
    lone_frame(0, lone_frame_cycles[0]);
    lone_frame(1, lone_frame_cycles[1]);
    read_reg(TOP_MAP_STATUS, rdata);
    request_phase = cfg_request_cycle % 5;

    seen_offset = -10;
    unseen_offset = 40;
    access_before_map(seen_offset, 0, 0, rdata);
    if (!rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles after the first word was %03b", -seen_offset, rdata[2:0]));
    access_before_map(unseen_offset, 0, 0, rdata);
    if (rdata[1]) fail($sformatf("MAP_STATUS read %0d cycles before the first word was %03b", unseen_offset, rdata[2:0]));
    while (unseen_offset - seen_offset > 1) begin
      int offset;

      offset = (seen_offset + unseen_offset) / 2;
      access_before_map(offset, 0, 0, rdata);
      if (rdata[1]) seen_offset = offset;
      else unseen_offset = offset;
    end
    delay = seen_offset - 4;

    // back-to-back and idle reads
    write_reg(TOP_MAP_STALLED, 0);
    write_request = cfg_request_cycle;
    read_reg(TOP_MAP_STALLED, rdata);
    gap = cfg_request_cycle - write_request;
    late_ack_cycles = cfg_ack_cycle - cfg_request_cycle;
    repeat (2) @(negedge cfg_clk);
    read_reg(TOP_MAP_STALLED, rdata);
    ack_cycles = cfg_ack_cycle - cfg_request_cycle;
    $display("MAP_STATUS read requested %0d cycles before a first word sees the swap, %0d not", seen_offset,
             unseen_offset);
    $display("an access requested in cycle r is performed in cycle r+%0d, cfg_ack rises in cycle r+%0d", delay,
             ack_cycles);
    $display("a read requested as soon as a write is done follows it by %0d cycles, cfg_ack %0d cycles after it",
             gap, late_ack_cycles);
    if (seen_offset < 4 || delay > ack_cycles)
      fail($sformatf("access performed %0d cycles after its request, outside the %0d cycles to its acknowledge",
                     delay, ack_cycles));
    stall_exact = 1;
    stall_delay = delay;

    for (int offset = -3; offset <= int'(ack_cycles) + 1; offset++) begin
      if (offset <= 1 || (offset >= int'(delay) - 2 && offset <= int'(delay) + 2) || offset >= int'(ack_cycles) - 1)
        read_offsets.push_back(offset);
    end
    for (int offset = -3; offset <= int'(gap + late_ack_cycles) + 1; offset++) begin
      if (offset <= 0 || (offset >= int'(delay) - 2 && offset <= int'(delay) + 2) || offset == int'(ack_cycles) ||
          (offset >= int'(gap) - 2 && offset <= int'(gap) + 1) || offset >= int'(gap + late_ack_cycles) - 1)
        clear_offsets.push_back(offset);
    end
    push_frames(read_offsets.size() + clear_offsets.size());
    foreach (read_offsets[i]) stall_read_probe(read_offsets[i], delay);
    foreach (clear_offsets[i]) stall_clear_probe(clear_offsets[i], delay);
    $display("stall cycles swept from %0d to %0d cycles after a read's request and from %0d to %0d after a clear's",
             read_offsets[0], read_offsets[$], clear_offsets[0], clear_offsets[$]);
    drain(20000);
    stall_exact = 0;
  endtask

  // random stalls
  task automatic stall_traffic();
    int unsigned streamed;
    int unsigned outcomes[3];
    int unsigned reads;

    outcomes = '{0, 0, 0};
    reads = 0;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    streamed = maps_streamed;
    push_frames(3);
    while (maps_streamed < streamed + 3) begin
      logic [31:0] rdata;
      logic [31:0] value;

      if (reads % 5 == 0) write_reg(TOP_MAP_STALLED, rng_test.next());
      read_reg(TOP_MAP_STALLED, rdata);
      reads++;
      if (!expected_read(TOP_MAP_STALLED, value)) begin
        outcomes[2]++;
        if (rdata !== 32'd0 && rdata !== 32'd1) fail($sformatf("MAP_STALLED read %08h", rdata));
      end else begin
        outcomes[value]++;
        if (rdata !== value) fail($sformatf("MAP_STALLED read %08h in random stalls, the model gives %08h", rdata,
                                            value));
      end
    end
    ready_mode = READY_HIGH;
    drain(20000);
    $display("reads in random stalls: %0d clear, %0d set, %0d either", outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("stimulus: random stalls gave no certain read of each value");
  endtask

  bit stall_reset_request = 0;
  real stall_reset_rise = 0.0;

  initial forever begin
    wait (stall_reset_request);
    pulse_core_reset(0.0, stall_reset_rise);
    stall_reset_request = 0;
  end

  task automatic stall_core_reset(string what);
    stall_reset_request = 1;
    #(8.0);
    stall_read(0, $sformatf("read requested in a core reset, %s", what));
    if (cfg_ack_rise_time < stall_reset_rise) fail("read requested in a core reset acknowledged before it ended");
    wait_core_ready();
    stall_read(0, $sformatf("after a core reset, %s", what));
    program_settings(4, 5, 1);
  endtask

  // port reset keeps, core reset clears
  task automatic stall_resets();
    longint first_word;
    longint fall_cycle;
    logic [31:0] rdata;
    bit acked;

    ready_mode = READY_HIGH;
    push_frames(1);
    next_map_start(first_word);
    stall_cycles(first_word + 20, 1);
    drain(20000);
    pulse_port_reset(1.3);
    stall_read(1, "after a register port reset");
    pulse_offset = 3.6;
    pulse_kind = PULSE_PORT;
    cfg_access(0, TOP_MAP_STALLED, 0, rdata, acked);
    wait (pulse_kind == PULSE_NONE);
    stall_read(1, "after a register port reset during a read of it");
    write_reg(TOP_MAP_STALLED, 32'h0000_0001);
    pulse_port_reset(2.2);
    stall_read(0, "cleared, after a register port reset");

    push_frames(1);
    next_map_start(first_word);
    stall_cycles(first_word + 20, 1);
    drain(20000);
    stall_core_reset("with the flag set");

    // stall cycles into the reset
    push_frames(1);
    next_map_start(first_word);
    while (word_count < 20) @(negedge clk);
    ready_mode = READY_LOW;
    wait_clk(30);
    @(negedge clk);
    fall_cycle = core_cycle;
    stall_core_reset("with stall cycles into it");
    ready_mode = READY_HIGH;
    $display("stall cycles ran on until %0d cycles after rst_n fell", last_stall_cycle - fall_cycle);
    if (last_stall_cycle <= fall_cycle) fail("stimulus: no stall cycle after rst_n fell");
  endtask

  // with +map_stalled, after the run's own test and a core reset
  bit map_stalled_started = 0;
  bit map_stalled_done = 0;

  initial begin
    real rise_time;

    wait (map_stalled_started);
    wait_clk(300);
    ready_mode = READY_HIGH;
    pulse_core_reset(0.0, rise_time);
    stall_registers();
    stall_hold();
    stall_neighbours();
    stall_timing();
    stall_traffic();
    stall_resets();
    map_stalled_done = 1;
  end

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

    // A run can take several tests separated by commas, each after a core reset. The bench is
    // limited to twelve runs.
    test_names.delete();
    begin
      int unsigned from;

      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end

    start_bench();
    foreach (test_names[t]) begin
      real rise_time;

      if (t > 0) begin
        wait_clk(300);
        pulse_core_reset(0.0, rise_time);
        wait_core_ready();
      end
      $display("test %s at %0.1f ns", test_names[t], $realtime);
      case (test_names[t])
        "workload": test_workload(4, 5, 1);
        "gaps": test_workload(2, 9, 0);
        "map_drop": test_map_drop();
        "overrun": test_overrun();
        "partial_frame": test_partial_frame();
        "lost_row_zero_line": test_lost_row_zero(0);
        "lost_row_zero_sof": test_lost_row_zero(1);
        "lost_row_zero_waiting": test_lost_row_zero_waiting();
        "read_reset": test_read_reset();
        "core_reset": test_core_reset();
        "port_reset": test_port_reset();
        "both_reset": test_both_reset();
        "registers": test_registers();
        "counters": test_counters();
        default: fail($sformatf("unknown test %s", test_names[t]));
      endcase
    end
    if ($test$plusargs("drive_limit")) begin
      drive_limit_started = 1;
      wait (drive_limit_done);
    end
    if ($test$plusargs("map_stalled")) begin
      map_stalled_started = 1;
      wait (map_stalled_done);
    end
    wait_clk(300);
    finish_bench();
  end

endmodule
