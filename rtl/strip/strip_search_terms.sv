module strip_search_terms #(
  parameter int BINS_PER_CYCLE = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            group_valid,
  input  logic                            group_zone_first,
  input  logic                            group_zone_last,
  input  logic                            group_row_first,
  input  logic                            group_frame_first,
  input  logic [4:0]                      group_row,
  input  logic [2:0]                      group_column,
  input  logic [BINS_PER_CYCLE-1:0][15:0] group_count,
  input  logic [BINS_PER_CYCLE-1:0][9:0]  group_threshold,
  input  logic [BINS_PER_CYCLE-1:0]       group_dark,
  input  logic [15:0]                     clip_count_budget,
  input  logic [25:0]                     clip_luma_budget,
  input  logic [21:0]                     leak_budget,
  output logic                            dark_valid,
  output logic                            dark_zone_first,
  output logic                            dark_zone_last,
  output logic                            dark_frame_first,
  output logic [4:0]                      dark_row,
  output logic [2:0]                      dark_column,
  output logic [15:0]                     dark_sum,
  output logic [21:0]                     row_leak_budget,
  output logic                            loop_valid,
  output logic                            loop_zone_first,
  output logic                            loop_zone_last,
  output logic [15:0]                     loop_count_sum,
  output logic [25:0]                     loop_luma_sum,
  output logic [BINS_PER_CYCLE-1:0][16:0] loop_count_limit,
  output logic [BINS_PER_CYCLE-1:0][26:0] loop_luma_limit
);

  // budgets of the zone row in the pipeline
  // the search copy is reloaded at the next swap while this row's last
  // groups are still here, so the row takes its own copy with its first group.
  logic [15:0] row_count_budget;
  logic [25:0] row_luma_budget;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count_budget <= '0;
      row_luma_budget <= '0;
      row_leak_budget <= '0;
    end else if (group_valid && group_row_first) begin
      row_count_budget <= clip_count_budget;
      row_luma_budget <= clip_luma_budget;
      row_leak_budget <= leak_budget;
    end
  end

  // count prefixes and dark sum
  logic [BINS_PER_CYCLE-1:0][15:0] count_prefix;
  logic [15:0]                     count_sum;
  logic [15:0]                     dark_total;

  always_comb begin
    count_sum = '0;
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      count_prefix[o] = '0;
      for (int above = 0; above < BINS_PER_CYCLE; above++) begin
        if (above > o) begin
          count_prefix[o] = count_prefix[o] + group_count[above];
        end
      end
      count_sum = count_sum + group_count[o];
    end
    dark_total = '0;
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      if (group_dark[o]) begin
        dark_total = dark_total + group_count[o];
      end
    end
  end

  logic [BINS_PER_CYCLE-1:0][20:0] product_low;
  logic [BINS_PER_CYCLE-1:0][20:0] product_high;
  logic [BINS_PER_CYCLE-1:0][15:0] product_count_prefix;
  logic [15:0]                     product_count_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      dark_valid <= 1'b0;
    end else begin
      dark_valid <= group_valid;
    end
    product_count_prefix <= count_prefix;
    product_count_sum <= count_sum;
    dark_zone_first <= group_zone_first;
    dark_zone_last <= group_zone_last;
    dark_frame_first <= group_frame_first;
    dark_row <= group_row;
    dark_column <= group_column;
    dark_sum <= dark_total;
  end

  // the 16 x 10 products are split at threshold bit 5 into two 16 x 5 parts
  for (genvar o = 0; o < BINS_PER_CYCLE; o++) begin : g_product
    always_ff @(posedge clk) begin
      product_low[o] <= {5'd0, group_count[o]} * {16'd0, group_threshold[o][4:0]};
      product_high[o] <= {5'd0, group_count[o]} * {16'd0, group_threshold[o][9:5]};
    end
  end

  // luminance terms and count limits
  logic                            term_valid;
  logic                            term_zone_first;
  logic                            term_zone_last;
  logic [BINS_PER_CYCLE-1:0][25:0] term_luma;
  logic [BINS_PER_CYCLE-1:0][16:0] term_count_limit;
  logic [15:0]                     term_count_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= dark_valid;
    end
    term_zone_first <= dark_zone_first;
    term_zone_last <= dark_zone_last;
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      term_luma[o] <= {5'd0, product_low[o]} + {product_high[o], 5'd0};
      term_count_limit[o] <= {1'b0, row_count_budget} - {1'b0, product_count_prefix[o]};
    end
    term_count_sum <= product_count_sum;
  end

  // luminance limits
  // each limit is its own sum of terms, so that it maps to one adder tree
  // and not to a chain through the other limits.
  logic [BINS_PER_CYCLE-1:0][26:0] luma_limit;
  logic [25:0]                     luma_sum;

  always_comb begin
    luma_sum = '0;
    for (int o = 0; o < BINS_PER_CYCLE; o++) begin
      luma_limit[o] = {1'b0, row_luma_budget};
      for (int above = 0; above < BINS_PER_CYCLE; above++) begin
        if (above > o) begin
          luma_limit[o] = luma_limit[o] - {1'b0, term_luma[above]};
        end
      end
      luma_sum = luma_sum + term_luma[o];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= term_valid;
    end
    loop_zone_first <= term_zone_first;
    loop_zone_last <= term_zone_last;
    loop_count_sum <= term_count_sum;
    loop_luma_sum <= luma_sum;
    loop_count_limit <= term_count_limit;
    loop_luma_limit <= luma_limit;
  end

endmodule
