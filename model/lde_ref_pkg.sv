package lde_ref_pkg;

  localparam int unsigned ZONE_COLUMNS = 8;
  localparam int unsigned ZONE_ROWS = 18;
  localparam int unsigned MAP_COLUMNS = 32;
  localparam int unsigned BINS = 64;
  localparam int unsigned BINS_PER_CYCLE = 4;
  localparam int unsigned ZONE_CYCLES = BINS / BINS_PER_CYCLE;
  localparam int unsigned MAP_WORDS = 144;
  localparam int unsigned COUNTER_MAX = 65535;

  // strip register addresses
  localparam int unsigned ADDR_THRESHOLD1 = 'h01;
  localparam int unsigned ADDR_THRESHOLD63 = 'h3F;
  localparam int unsigned ADDR_ZONE_WIDTH = 'h40;
  localparam int unsigned ADDR_ZONE_HEIGHT = 'h41;
  localparam int unsigned ADDR_CLIP_COUNT_BUDGET = 'h42;
  localparam int unsigned ADDR_CLIP_LUMA_BUDGET = 'h43;
  localparam int unsigned ADDR_LEAK_BUDGET = 'h44;
  localparam int unsigned ADDR_DARK_BIN = 'h45;
  localparam int unsigned ADDR_LINE_ERRORS = 'h50;
  localparam int unsigned ADDR_SOF_ERRORS = 'h51;
  localparam int unsigned ADDR_EXTRA_BEATS = 'h52;
  localparam int unsigned ADDR_OVERRUNS = 'h53;

  // counter indices
  localparam int unsigned LINE_ERRORS = 0;
  localparam int unsigned SOF_ERRORS = 1;
  localparam int unsigned EXTRA_BEATS = 2;
  localparam int unsigned OVERRUNS = 3;

  // swap to first search read, in cycles at the pins
  localparam int unsigned SEARCH_DELAY_MIN = 1;
  localparam int unsigned SEARCH_DELAY_MAX = 8;

  typedef struct {
    int unsigned row;
    int unsigned col;
    int unsigned level;
    bit first;
    longint row_end;
    int unsigned search_id;
  } decision_t;

  typedef struct {
    int unsigned threshold[64];
    int unsigned zone_width;
    int unsigned zone_height;
    int unsigned clip_count_budget;
    int unsigned clip_luma_budget;
    int unsigned leak_budget;
    int unsigned dark_bin;
  } strip_settings_t;

  function automatic int unsigned pixel_value(bit [29:0] pixel);
    int unsigned red;
    int unsigned green;
    int unsigned blue;
    int unsigned value;

    red = pixel[29:20];
    green = pixel[19:10];
    blue = pixel[9:0];
    value = red;
    if (green > value) value = green;
    if (blue > value) value = blue;
    return value;
  endfunction

  function automatic int unsigned bin_of(int unsigned value, int unsigned thresholds[64]);
    int unsigned bin;

    bin = 0;
    for (int i = 1; i < 64; i++) begin
      if (value >= thresholds[i]) bin++;
    end
    return bin;
  endfunction

  function automatic int unsigned zone_level(int unsigned hist[64], int unsigned thresholds[64],
                                             int unsigned clip_count_budget,
                                             int unsigned clip_luma_budget,
                                             int unsigned leak_budget, int unsigned dark_bin);
    longint unsigned count;
    longint unsigned luma;
    longint unsigned dark;
    int unsigned clip_level;
    int unsigned leak_cap;

    // clip level, from the top bin down
    count = 0;
    luma = 0;
    clip_level = 63;
    for (int level = 62; level >= 0; level--) begin
      count += hist[level + 1];
      luma += longint'(hist[level + 1]) * longint'(thresholds[level + 1]);
      if (count <= clip_count_budget && luma <= clip_luma_budget) clip_level = level;
    end

    // leakage cap
    dark = 0;
    for (int bin = 0; bin < 64; bin++) begin
      if (bin < dark_bin) dark += hist[bin];
    end
    if (dark == 0) begin
      leak_cap = 63;
    end else if (leak_budget / dark >= 63) begin
      leak_cap = 63;
    end else begin
      leak_cap = int'(leak_budget / dark);
    end

    return (clip_level < leak_cap) ? clip_level : leak_cap;
  endfunction

  // the level that each limit allows alone, and the decision they give together
  typedef struct {
    int unsigned count_level;
    int unsigned luma_level;
    int unsigned leak_cap;
    int unsigned level;
  } zone_limits_t;

  function automatic longint unsigned clipped_count(int unsigned hist[64], int unsigned level);
    longint unsigned count;

    count = 0;
    for (int bin = level + 1; bin < 64; bin++) count += hist[bin];
    return count;
  endfunction

  function automatic longint unsigned clipped_luma(int unsigned hist[64], int unsigned thresholds[64],
                                                   int unsigned level);
    longint unsigned luma;

    luma = 0;
    for (int bin = level + 1; bin < 64; bin++) luma += longint'(hist[bin]) * longint'(thresholds[bin]);
    return luma;
  endfunction

  function automatic longint unsigned dark_count(int unsigned hist[64], int unsigned dark_bin);
    longint unsigned dark;

    dark = 0;
    for (int bin = 0; bin < 64 && bin < dark_bin; bin++) dark += hist[bin];
    return dark;
  endfunction

  function automatic zone_limits_t zone_limits(int unsigned hist[64], strip_settings_t settings);
    zone_limits_t limits;
    longint unsigned count;
    longint unsigned luma;
    longint unsigned dark;
    int unsigned clip_level;

    count = 0;
    luma = 0;
    limits.count_level = 63;
    limits.luma_level = 63;
    for (int level = 62; level >= 0; level--) begin
      count += hist[level + 1];
      luma += longint'(hist[level + 1]) * longint'(settings.threshold[level + 1]);
      if (count <= settings.clip_count_budget) limits.count_level = level;
      if (luma <= settings.clip_luma_budget) limits.luma_level = level;
    end

    dark = dark_count(hist, settings.dark_bin);
    limits.leak_cap = 63;
    if (dark != 0 && settings.leak_budget / dark < 63) limits.leak_cap = int'(settings.leak_budget / dark);

    clip_level = (limits.count_level > limits.luma_level) ? limits.count_level : limits.luma_level;
    limits.level = (clip_level < limits.leak_cap) ? clip_level : limits.leak_cap;
    return limits;
  endfunction

  function automatic void reset_settings(output strip_settings_t settings);
    settings.threshold[0] = 0;
    for (int i = 1; i < 64; i++) settings.threshold[i] = 16 * i;
    settings.zone_width = 120;
    settings.zone_height = 240;
    settings.clip_count_budget = 576;
    settings.clip_luma_budget = 589824;
    settings.leak_budget = 'h3FFFFF;
    settings.dark_bin = 4;
  endfunction

  // map processing of the top

  function automatic void spatial_step(input int unsigned raw[18][32], input int unsigned step,
                                       output int unsigned target[18][32]);
    for (int row = 0; row < 18; row++) begin
      for (int col = 0; col < 32; col++) begin
        int unsigned best;

        best = raw[row][col];
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            int r;
            int c;

            r = row + dr;
            c = col + dc;
            if ((dr != 0 || dc != 0) && r >= 0 && r < 18 && c >= 0 && c < 32) begin
              if (raw[r][c] > step && raw[r][c] - step > best) best = raw[r][c] - step;
            end
          end
        end
        target[row][col] = best;
      end
    end
  endfunction

  // target is the level t, the state carries 10 fractional bits
  function automatic int unsigned filter_step(int unsigned state, int unsigned target,
                                              int unsigned rise_gain, int unsigned fall_gain,
                                              bit first);
    longint scaled;
    longint current;
    longint difference;
    longint gain;
    longint next;

    scaled = longint'(target) << 10;
    current = longint'(state);
    if (first) return int'(scaled) & 'hFFFF;
    difference = scaled - current;
    gain = (scaled > current) ? longint'(rise_gain) : longint'(fall_gain);
    next = current + ((difference * gain) >>> 8);
    return int'(next) & 'hFFFF;
  endfunction

  function automatic int unsigned output_level(int unsigned state);
    return (state >> 8) & 'hFF;
  endfunction

  function automatic void map_words(input int unsigned levels[18][32], output int unsigned words[144]);
    for (int k = 0; k < 144; k++) begin
      int unsigned row;
      int unsigned group;
      int unsigned word;

      row = k / 8;
      group = k % 8;
      word = 0;
      for (int i = 0; i < 4; i++) word |= (levels[row][4 * group + i] & 'hFF) << (8 * i);
      words[k] = word;
    end
  endfunction

  // The drive limit acts only on the words as they leave map_data, so the output buffers and the
  // filter state keep the full levels and a raised limit needs no settling.
  function automatic int unsigned limit_word(int unsigned word, int unsigned limit);
    int unsigned limited;

    limited = 0;
    for (int i = 0; i < 4; i++) begin
      int unsigned zone;

      zone = (word >> (8 * i)) & 'hFF;
      if (zone > limit) zone = limit;
      limited |= zone << (8 * i);
    end
    return limited;
  endfunction

  // the words of one map as streamed, with the limit that the map took when it started streaming
  function automatic void limit_words(input int unsigned words[144], input int unsigned limit,
                                      output int unsigned limited[144]);
    for (int k = 0; k < 144; k++) limited[k] = limit_word(words[k], limit);
  endfunction

  // The stall flag after one clk cycle. A stall in the cycle of the clearing write is kept, and a
  // core reset wins over both. A read performed in a cycle returns the flag as it was before it.
  function automatic bit map_stalled_next(bit stalled, bit reset, bit map_valid, bit map_ready, bit clear);
    if (reset) return 0;
    if (map_valid && !map_ready) return 1;
    if (clear) return 0;
    return stalled;
  endfunction

  // one map from raw levels, with the filter state carried by the caller
  function automatic void map_process(input int unsigned raw[18][32], input int unsigned step,
                                      input int unsigned rise_gain, input int unsigned fall_gain,
                                      input bit first, inout int unsigned state[18][32],
                                      output int unsigned words[144]);
    int unsigned target[18][32];
    int unsigned levels[18][32];

    spatial_step(raw, step, target);
    for (int row = 0; row < 18; row++) begin
      for (int col = 0; col < 32; col++) begin
        state[row][col] = filter_step(state[row][col], target[row][col], rise_gain, fall_gain, first);
        levels[row][col] = output_level(state[row][col]);
      end
    end
    map_words(levels, words);
  endfunction

  // Call exactly one of step() or reset() for every clk cycle, with the pins of
  // that cycle. A register write is given with write() after step() of the
  // cycle in which it is on the bus.
  class strip_model;
    int unsigned search_delay;
    bit search_delay_measured;
    longint cycle;

    strip_settings_t programmed;
    strip_settings_t working;
    strip_settings_t search_copy;
    int unsigned counter[4];
    longint last_event[4];

    bit started;
    bit in_frame;
    int unsigned beat_index;
    int unsigned line;
    int unsigned row;
    int unsigned fill[8][64];

    bit search_valid;
    bit search_mark;
    longint search_row_end;
    int unsigned search_id;
    decision_t expected[$];

    longint last_sof;
    longint last_setting_write;
    bit ambiguous;
    string ambiguity;

    function new(int unsigned delay = 4);
      search_delay = delay;
      search_delay_measured = 0;
      cycle = 0;
      search_id = 0;
      ambiguous = 0;
      ambiguity = "";
      clear_state();
    endfunction

    function void clear_state();
      reset_settings(programmed);
      reset_settings(working);
      reset_settings(search_copy);
      foreach (counter[i]) begin
        counter[i] = 0;
        last_event[i] = -1000;
      end
      started = 0;
      in_frame = 0;
      beat_index = 0;
      line = 0;
      row = 0;
      clear_fill();
      search_valid = 0;
      search_mark = 0;
      search_row_end = 0;
      expected.delete();
      last_sof = -1000;
      last_setting_write = -1000;
    endfunction

    function void reset();
      cycle++;
      clear_state();
    endfunction

    function void clear_fill();
      foreach (fill[c, b]) fill[c][b] = 0;
    endfunction

    function void flag(string message);
      if (!ambiguous) ambiguity = $sformatf("cycle %0d: %s", cycle, message);
      ambiguous = 1;
    endfunction

    function void count(int unsigned index);
      if (counter[index] < COUNTER_MAX) counter[index]++;
      last_event[index] = cycle;
    endfunction

    // registers

    function void write(int unsigned address, int unsigned data);
      if (address >= ADDR_THRESHOLD1 && address <= ADDR_DARK_BIN) begin
        if (cycle - last_sof <= 5) flag("setting written within 5 cycles after a SOF");
        last_setting_write = cycle;
      end
      if (address >= ADDR_THRESHOLD1 && address <= ADDR_THRESHOLD63) begin
        programmed.threshold[address] = data & 'h3FF;
      end else begin
        case (address)
          ADDR_ZONE_WIDTH: programmed.zone_width = (data == 0) ? 1 : (data > 120) ? 120 : data;
          ADDR_ZONE_HEIGHT: programmed.zone_height = (data == 0) ? 1 : (data > 240) ? 240 : data;
          ADDR_CLIP_COUNT_BUDGET: programmed.clip_count_budget = data & 'hFFFF;
          ADDR_CLIP_LUMA_BUDGET: programmed.clip_luma_budget = data & 'h3FFFFFF;
          ADDR_LEAK_BUDGET: programmed.leak_budget = data & 'h3FFFFF;
          ADDR_DARK_BIN: programmed.dark_bin = data & 'h3F;
          ADDR_LINE_ERRORS: counter[LINE_ERRORS] = 0;
          ADDR_SOF_ERRORS: counter[SOF_ERRORS] = 0;
          ADDR_EXTRA_BEATS: counter[EXTRA_BEATS] = 0;
          ADDR_OVERRUNS: counter[OVERRUNS] = 0;
          default: ;
        endcase
      end
    endfunction

    function int unsigned read(int unsigned address);
      if (address >= ADDR_THRESHOLD1 && address <= ADDR_THRESHOLD63) return programmed.threshold[address];
      case (address)
        ADDR_ZONE_WIDTH: return programmed.zone_width;
        ADDR_ZONE_HEIGHT: return programmed.zone_height;
        ADDR_CLIP_COUNT_BUDGET: return programmed.clip_count_budget;
        ADDR_CLIP_LUMA_BUDGET: return programmed.clip_luma_budget;
        ADDR_LEAK_BUDGET: return programmed.leak_budget;
        ADDR_DARK_BIN: return programmed.dark_bin;
        ADDR_LINE_ERRORS: return counter[LINE_ERRORS];
        ADDR_SOF_ERRORS: return counter[SOF_ERRORS];
        ADDR_EXTRA_BEATS: return counter[EXTRA_BEATS];
        ADDR_OVERRUNS: return counter[OVERRUNS];
        default: return 0;
      endcase
    endfunction

    // a counter's value at the pins is only certain some cycles after its last event
    function bit settled(int unsigned address, int unsigned window = 48);
      if (address < ADDR_LINE_ERRORS || address > ADDR_OVERRUNS) return 1;
      return cycle - last_event[address - ADDR_LINE_ERRORS] >= window;
    endfunction

    // pixel stream

    function void step(bit valid, bit [61:0] beat);
      bit sof;
      bit eol;

      cycle++;
      if (!valid) return;
      sof = beat[60];
      eol = beat[61];

      if (sof) begin
        if (in_frame) begin
          count(SOF_ERRORS);
          clear_fill();
        end
        if (cycle - last_setting_write <= 5) flag("SOF within 5 cycles after a setting write");
        working = programmed;
        started = 1;
        in_frame = 1;
        beat_index = 0;
        line = 0;
        row = 0;
        last_sof = cycle;
      end else if (!started) begin
        return;
      end else if (!in_frame) begin
        count(EXTRA_BEATS);
        return;
      end

      if (beat_index < 8 * working.zone_width) begin
        int unsigned col;

        col = beat_index / working.zone_width;
        fill[col][bin_of(pixel_value(beat[29:0]), working.threshold)]++;
        fill[col][bin_of(pixel_value(beat[59:30]), working.threshold)]++;
      end

      if (eol) begin
        if (beat_index != 8 * working.zone_width - 1) count(LINE_ERRORS);
        beat_index = 0;
        line++;
        if (line == working.zone_height) begin
          swap();
          line = 0;
          row++;
          if (row == ZONE_ROWS) in_frame = 0;
        end
      end else if (beat_index < 'hFFFF) begin
        beat_index++;
      end
    endfunction

    // zones of the search that started at row_end whose reads end before this cycle
    function int unsigned zones_read(longint row_end, int unsigned delay);
      int unsigned done;

      done = 0;
      for (int c = 0; c < 8; c++) begin
        if (row_end + delay + ZONE_CYCLES * c + ZONE_CYCLES - 1 < cycle) done = c + 1;
      end
      return done;
    endfunction

    // The first decision issued for a frame is marked. A search of zone row 0
    // takes the mark, and a search that ends before zone column 0 is read
    // passes it on to the next one.
    // once the bench has measured the search delay, swaps at any cycle of a search are predicted
    function void swap();
      bit mark;

      mark = (row == 0);
      if (search_valid) begin
        int unsigned done;

        done = zones_read(search_row_end, search_delay);
        if (search_mark && done == 0) mark = 1;
        if (!search_delay_measured) begin
          if (zones_read(search_row_end, SEARCH_DELAY_MIN) != zones_read(search_row_end, SEARCH_DELAY_MAX)) begin
            flag("swap near a zone boundary of the running search");
          end
          if (cycle - search_row_end <= SEARCH_DELAY_MAX) flag("swap before the search can have started");
        end
        if (done < 8) begin
          count(OVERRUNS);
          for (int i = expected.size() - 1; i >= 0; i--) begin
            if (expected[i].search_id == search_id && expected[i].col >= done) expected.delete(i);
          end
        end
      end

      search_copy = working;
      search_id++;
      for (int c = 0; c < 8; c++) begin
        decision_t decision;

        decision.row = row;
        decision.col = c;
        decision.level = zone_level(fill[c], search_copy.threshold, search_copy.clip_count_budget,
                                    search_copy.clip_luma_budget, search_copy.leak_budget,
                                    search_copy.dark_bin);
        decision.first = mark && c == 0;
        decision.row_end = cycle;
        decision.search_id = search_id;
        expected.push_back(decision);
      end
      search_valid = 1;
      search_mark = mark;
      search_row_end = cycle;
      clear_fill();
    endfunction

    function int unsigned pending();
      return expected.size();
    endfunction

  endclass

endpackage
