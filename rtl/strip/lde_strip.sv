module lde_strip #(
  parameter int BINS_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [61:0] pix_data,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [4:0]  dec_row,
  output logic [2:0]  dec_col,
  output logic [5:0]  dec_level,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // other values fail elaboration on the missing module.
  if (BINS_PER_CYCLE != 2 && BINS_PER_CYCLE != 4) begin : g_bins_per_cycle_check
    lde_strip_bins_per_cycle_must_be_2_or_4 u_check ();
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic        reset;
  logic        beat_valid;
  logic [61:0] beat_data;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    beat_valid <= pix_valid;
    beat_data <= pix_data;
    access_valid <= reg_valid;
    access_write <= reg_write;
    access_address <= reg_addr;
    access_data <= reg_wdata;
  end

  // registers
  logic [63:1][9:0] programmed_thresholds;
  logic [6:0]       programmed_zone_width;
  logic [7:0]       programmed_zone_height;
  logic [15:0]      programmed_clip_count_budget;
  logic [25:0]      programmed_clip_luma_budget;
  logic [21:0]      programmed_leak_budget;
  logic [5:0]       programmed_dark_bin;
  logic             line_error;
  logic             sof_error;
  logic             extra_beat;
  logic             overrun;

  strip_registers u_registers (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .line_error        (line_error),
    .sof_error         (sof_error),
    .extra_beat        (extra_beat),
    .overrun           (overrun),
    .thresholds        (programmed_thresholds),
    .zone_width        (programmed_zone_width),
    .zone_height       (programmed_zone_height),
    .clip_count_budget (programmed_clip_count_budget),
    .clip_luma_budget  (programmed_clip_luma_budget),
    .leak_budget       (programmed_leak_budget),
    .dark_bin          (programmed_dark_bin),
    .read_data         (reg_rdata)
  );

  // frame and search copies
  logic             frame_start;
  logic             swap;
  logic [4:0]       swap_row;
  logic             swap_buffer;
  logic [63:1][9:0] frame_thresholds;
  logic [6:0]       frame_zone_width;
  logic [7:0]       frame_zone_height;
  logic [63:1][9:0] search_thresholds;
  logic [15:0]      search_clip_count_budget;
  logic [25:0]      search_clip_luma_budget;
  logic [21:0]      search_leak_budget;
  logic [5:0]       search_dark_bin;

  assign frame_start = beat_valid & beat_data[60] & ~reset;

  strip_settings u_settings (
    .clk                          (clk),
    .reset                        (reset),
    .scan_en                      (scan_en),
    .frame_start                  (frame_start),
    .swap                         (swap),
    .programmed_thresholds        (programmed_thresholds),
    .programmed_zone_width        (programmed_zone_width),
    .programmed_zone_height       (programmed_zone_height),
    .programmed_clip_count_budget (programmed_clip_count_budget),
    .programmed_clip_luma_budget  (programmed_clip_luma_budget),
    .programmed_leak_budget       (programmed_leak_budget),
    .programmed_dark_bin          (programmed_dark_bin),
    .frame_thresholds             (frame_thresholds),
    .frame_zone_width             (frame_zone_width),
    .frame_zone_height            (frame_zone_height),
    .search_thresholds            (search_thresholds),
    .search_clip_count_budget     (search_clip_count_budget),
    .search_clip_luma_budget      (search_clip_luma_budget),
    .search_leak_budget           (search_leak_budget),
    .search_dark_bin              (search_dark_bin)
  );

  // position
  logic       count_enable;
  logic [2:0] count_column;
  logic       count_clear;
  logic       count_swap;
  logic       count_buffer;
  logic [1:0] count_generation;

  strip_position u_position (
    .clk              (clk),
    .reset            (reset),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_data[60]),
    .beat_eol         (beat_data[61]),
    .zone_width       (frame_zone_width),
    .zone_height      (frame_zone_height),
    .swap             (swap),
    .swap_row         (swap_row),
    .swap_buffer      (swap_buffer),
    .count_enable     (count_enable),
    .count_column     (count_column),
    .count_clear      (count_clear),
    .count_swap       (count_swap),
    .count_buffer     (count_buffer),
    .count_generation (count_generation),
    .line_error       (line_error),
    .sof_error        (sof_error),
    .extra_beat       (extra_beat)
  );

  // binning and count, one pipeline per pixel lane
  logic             search_read;
  logic [6:0]       search_address;
  logic             search_buffer;
  logic [1:0][63:0] search_word;
  logic             update_enable;
  logic [2:0]       update_column;
  logic             update_buffer;
  logic [1:0]       update_generation;
  logic             write_enable;
  logic [2:0]       write_column;
  logic             write_buffer;
  logic [1:0]       write_generation;
  logic             search_buffer_read;

  strip_count_control u_count_control (
    .clk                (clk),
    .reset              (reset),
    .count_enable       (count_enable),
    .count_column       (count_column),
    .count_buffer       (count_buffer),
    .count_generation   (count_generation),
    .search_buffer      (search_buffer),
    .update_enable      (update_enable),
    .update_column      (update_column),
    .update_buffer      (update_buffer),
    .update_generation  (update_generation),
    .write_enable       (write_enable),
    .write_column       (write_column),
    .write_buffer       (write_buffer),
    .write_generation   (write_generation),
    .search_buffer_read (search_buffer_read)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [5:0] bin;

    strip_binning u_binning (
      .clk        (clk),
      .pixel      (beat_data[30 * lane +: 30]),
      .thresholds (frame_thresholds),
      .bin        (bin)
    );

    strip_count u_count (
      .clk                (clk),
      .reset              (reset),
      .count_enable       (count_enable),
      .count_bin          (bin),
      .count_column       (count_column),
      .count_clear        (count_clear),
      .count_swap         (count_swap),
      .count_buffer       (count_buffer),
      .count_generation   (count_generation),
      .update_enable      (update_enable),
      .update_column      (update_column),
      .update_buffer      (update_buffer),
      .update_generation  (update_generation),
      .write_enable       (write_enable),
      .write_column       (write_column),
      .write_buffer       (write_buffer),
      .write_generation   (write_generation),
      .search_read        (search_read),
      .search_address     (search_address),
      .search_buffer      (search_buffer),
      .search_buffer_read (search_buffer_read),
      .search_word        (search_word[lane])
    );
  end

  // search
  logic                            group_valid;
  logic                            group_zone_first;
  logic                            group_zone_last;
  logic                            group_row_first;
  logic                            group_frame_first;
  logic [4:0]                      group_row;
  logic [2:0]                      group_column;
  logic [BINS_PER_CYCLE-1:0][15:0] group_count;
  logic [BINS_PER_CYCLE-1:0][9:0]  group_threshold;
  logic [BINS_PER_CYCLE-1:0]       group_dark;

  strip_search #(
    .BINS_PER_CYCLE (BINS_PER_CYCLE)
  ) u_search (
    .clk              (clk),
    .reset            (reset),
    .swap             (swap),
    .swap_row         (swap_row),
    .swap_buffer      (swap_buffer),
    .thresholds       (search_thresholds),
    .dark_bin         (search_dark_bin),
    .search_read      (search_read),
    .search_address   (search_address),
    .search_buffer    (search_buffer),
    .lane0_word       (search_word[0]),
    .lane1_word       (search_word[1]),
    .overrun          (overrun),
    .group_valid      (group_valid),
    .group_zone_first (group_zone_first),
    .group_zone_last  (group_zone_last),
    .group_row_first  (group_row_first),
    .group_frame_first (group_frame_first),
    .group_row        (group_row),
    .group_column     (group_column),
    .group_count      (group_count),
    .group_threshold  (group_threshold),
    .group_dark       (group_dark)
  );

  logic                            dark_valid;
  logic                            dark_zone_first;
  logic                            dark_zone_last;
  logic                            dark_frame_first;
  logic [4:0]                      dark_row;
  logic [2:0]                      dark_column;
  logic [15:0]                     dark_sum;
  logic [21:0]                     row_leak_budget;
  logic                            loop_valid;
  logic                            loop_zone_first;
  logic                            loop_zone_last;
  logic [15:0]                     loop_count_sum;
  logic [25:0]                     loop_luma_sum;
  logic [BINS_PER_CYCLE-1:0][16:0] loop_count_limit;
  logic [BINS_PER_CYCLE-1:0][26:0] loop_luma_limit;

  strip_search_terms #(
    .BINS_PER_CYCLE (BINS_PER_CYCLE)
  ) u_terms (
    .clk               (clk),
    .reset             (reset),
    .group_valid       (group_valid),
    .group_zone_first  (group_zone_first),
    .group_zone_last   (group_zone_last),
    .group_row_first   (group_row_first),
    .group_frame_first (group_frame_first),
    .group_row         (group_row),
    .group_column      (group_column),
    .group_count       (group_count),
    .group_threshold   (group_threshold),
    .group_dark        (group_dark),
    .clip_count_budget (search_clip_count_budget),
    .clip_luma_budget  (search_clip_luma_budget),
    .leak_budget       (search_leak_budget),
    .dark_valid        (dark_valid),
    .dark_zone_first   (dark_zone_first),
    .dark_zone_last    (dark_zone_last),
    .dark_frame_first  (dark_frame_first),
    .dark_row          (dark_row),
    .dark_column       (dark_column),
    .dark_sum          (dark_sum),
    .row_leak_budget   (row_leak_budget),
    .loop_valid        (loop_valid),
    .loop_zone_first   (loop_zone_first),
    .loop_zone_last    (loop_zone_last),
    .loop_count_sum    (loop_count_sum),
    .loop_luma_sum     (loop_luma_sum),
    .loop_count_limit  (loop_count_limit),
    .loop_luma_limit   (loop_luma_limit)
  );

  logic       clip_valid;
  logic [5:0] clip_level;

  strip_clip_loop #(
    .BINS_PER_CYCLE (BINS_PER_CYCLE)
  ) u_clip_loop (
    .clk              (clk),
    .reset            (reset),
    .loop_valid       (loop_valid),
    .loop_zone_first  (loop_zone_first),
    .loop_zone_last   (loop_zone_last),
    .loop_count_sum   (loop_count_sum),
    .loop_luma_sum    (loop_luma_sum),
    .loop_count_limit (loop_count_limit),
    .loop_luma_limit  (loop_luma_limit),
    .clip_valid       (clip_valid),
    .clip_level       (clip_level)
  );

  // decision
  strip_decision u_decision (
    .clk             (clk),
    .reset           (reset),
    .dark_valid      (dark_valid),
    .dark_zone_first (dark_zone_first),
    .dark_zone_last  (dark_zone_last),
    .dark_frame_first (dark_frame_first),
    .dark_row        (dark_row),
    .dark_column     (dark_column),
    .dark_sum        (dark_sum),
    .row_leak_budget (row_leak_budget),
    .clip_valid      (clip_valid),
    .clip_level      (clip_level),
    .dec_valid       (dec_valid),
    .dec_first       (dec_first),
    .dec_row         (dec_row),
    .dec_col         (dec_col),
    .dec_level       (dec_level)
  );

endmodule
