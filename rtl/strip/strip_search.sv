module strip_search #(
  parameter int BINS_PER_CYCLE = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            swap,
  input  logic [4:0]                      swap_row,
  input  logic                            swap_buffer,
  input  logic [63:1][9:0]                thresholds,
  input  logic [5:0]                      dark_bin,
  output logic                            search_read,
  output logic [6:0]                      search_address,
  output logic                            search_buffer,
  input  logic [63:0]                     lane0_word,
  input  logic [63:0]                     lane1_word,
  output logic                            overrun,
  output logic                            group_valid,
  output logic                            group_zone_first,
  output logic                            group_zone_last,
  output logic                            group_row_first,
  output logic                            group_frame_first,
  output logic [4:0]                      group_row,
  output logic [2:0]                      group_column,
  output logic [BINS_PER_CYCLE-1:0][15:0] group_count,
  output logic [BINS_PER_CYCLE-1:0][9:0]  group_threshold,
  output logic [BINS_PER_CYCLE-1:0]       group_dark
);

  localparam int STEP_BITS = (BINS_PER_CYCLE == 4) ? 4 : 5;
  localparam logic [STEP_BITS-1:0] LAST_STEP = '1;

  // read sequence
  logic [3:0]           start_delay;
  logic                 reading;
  logic [2:0]           column;
  logic [STEP_BITS-1:0] step;
  logic [4:0]           row;
  logic                 buffer;
  logic                 last_step;
  logic                 busy;
  logic                 frame_mark;
  logic                 first_zone_read;
  logic                 first_zone_done;

  assign last_step = step == LAST_STEP;
  assign busy = (|start_delay) | (reading & ~(last_step & column == 3'd7));
  assign first_zone_done = first_zone_read | (reading & last_step & column == 3'd0);

  // The first decision issued for a frame carries the frame mark. A search of
  // zone row 0 takes it, and a search cut before zone column 0 was read
  // passes it on to the next search, so the mark never depends on zone row 0
  // being decided.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_mark <= 1'b0;
      first_zone_read <= 1'b0;
    end else if (swap) begin
      frame_mark <= (swap_row == 5'd0) | (frame_mark & ~first_zone_done);
      first_zone_read <= 1'b0;
    end else if (first_zone_done) begin
      first_zone_read <= 1'b1;
    end
  end

  // the first read waits four cycles after the swap, until the last write
  // of the zone row has reached the SRAM.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= '0;
      reading <= 1'b0;
      column <= '0;
      step <= '0;
      row <= '0;
      buffer <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= swap & busy;
      if (swap) begin
        start_delay <= 4'b0001;
        reading <= 1'b0;
        row <= swap_row;
        buffer <= swap_buffer;
      end else begin
        start_delay <= start_delay << 1;
        if (start_delay[3]) begin
          reading <= 1'b1;
          column <= '0;
          step <= '0;
        end else if (reading) begin
          if (last_step) begin
            step <= '0;
            column <= column + 3'd1;
            if (column == 3'd7) begin
              reading <= 1'b0;
            end
          end else begin
            step <= step + 1'b1;
          end
        end
      end
    end
  end

  // word and bins of this read, top bins first
  logic [3:0] word_index;
  logic       half;
  logic [5:0] bin_base;

  assign word_index = ~step[STEP_BITS-1 -: 4];
  assign half = (BINS_PER_CYCLE == 2) & ~step[0];
  assign bin_base = {word_index, half, 1'b0};

  assign search_read = reading;
  assign search_address = {column, word_index};
  assign search_buffer = buffer;

  logic [63:0][9:0] threshold_table;

  always_comb begin
    threshold_table[0] = '0;
    for (int i = 1; i < 64; i++) begin
      threshold_table[i] = thresholds[i];
    end
  end

  // read issued
  logic                            issue_valid;
  logic                            issue_zone_first;
  logic                            issue_zone_last;
  logic                            issue_row_first;
  logic                            issue_frame_first;
  logic [4:0]                      issue_row;
  logic [2:0]                      issue_column;
  logic                            issue_half;
  logic [BINS_PER_CYCLE-1:0][9:0]  issue_threshold;
  logic [BINS_PER_CYCLE-1:0]       issue_dark;
  logic [BINS_PER_CYCLE-1:0][5:0]  issue_bin;

  always_comb begin
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      issue_bin[o] = bin_base | 6'(o);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= reading;
    end
    issue_zone_first <= step == '0;
    issue_zone_last <= last_step;
    issue_row_first <= step == '0 && column == '0;
    issue_frame_first <= frame_mark && column == '0;
    issue_row <= row;
    issue_column <= column;
    issue_half <= half;
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      issue_threshold[o] <= threshold_table[issue_bin[o]];
      issue_dark[o] <= issue_bin[o] < dark_bin;
    end
  end

  // words back from both lanes
  logic                            fetch_valid;
  logic                            fetch_zone_first;
  logic                            fetch_zone_last;
  logic                            fetch_row_first;
  logic                            fetch_frame_first;
  logic [4:0]                      fetch_row;
  logic [2:0]                      fetch_column;
  logic                            fetch_half;
  logic [BINS_PER_CYCLE-1:0][9:0]  fetch_threshold;
  logic [BINS_PER_CYCLE-1:0]       fetch_dark;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
    end
    fetch_zone_first <= issue_zone_first;
    fetch_zone_last <= issue_zone_last;
    fetch_row_first <= issue_row_first;
    fetch_frame_first <= issue_frame_first;
    fetch_row <= issue_row;
    fetch_column <= issue_column;
    fetch_half <= issue_half;
    fetch_threshold <= issue_threshold;
    fetch_dark <= issue_dark;
  end

  // sum of the lanes
  logic [BINS_PER_CYCLE-1:0][1:0]  field;
  logic [BINS_PER_CYCLE-1:0][15:0] lane0_count;
  logic [BINS_PER_CYCLE-1:0][15:0] lane1_count;

  always_comb begin
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      field[o] = {fetch_half, 1'b0} | 2'(o);
      lane0_count[o] = lane0_word[16 * field[o] +: 16];
      lane1_count[o] = lane1_word[16 * field[o] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= fetch_valid;
    end
    group_zone_first <= fetch_zone_first;
    group_zone_last <= fetch_zone_last;
    group_row_first <= fetch_row_first;
    group_frame_first <= fetch_frame_first;
    group_row <= fetch_row;
    group_column <= fetch_column;
    group_threshold <= fetch_threshold;
    group_dark <= fetch_dark;
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      group_count[o] <= lane0_count[o] + lane1_count[o];
    end
  end

endmodule
