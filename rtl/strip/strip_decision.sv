module strip_decision (
  input  logic        clk,
  input  logic        reset,
  input  logic        dark_valid,
  input  logic        dark_zone_first,
  input  logic        dark_zone_last,
  input  logic        dark_frame_first,
  input  logic [4:0]  dark_row,
  input  logic [2:0]  dark_column,
  input  logic [15:0] dark_sum,
  input  logic [21:0] row_leak_budget,
  input  logic        clip_valid,
  input  logic [5:0]  clip_level,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [4:0]  dec_row,
  output logic [2:0]  dec_col,
  output logic [5:0]  dec_level
);

  // dark count
  logic [15:0] dark_count;
  logic [15:0] dark_total;

  assign dark_total = (dark_zone_first ? '0 : dark_count) + dark_sum;

  always_ff @(posedge clk) begin
    if (dark_valid) begin
      dark_count <= dark_total;
    end
  end

  // leakage cap
  // one bit of the level is decided each cycle from the top: the bit stays
  // set when the level with it, times the dark count, is within the budget.
  logic [5:0]  probe;
  logic [20:0] dark_step;
  logic [22:0] product;
  logic [21:0] budget;
  logic [5:0]  cap;
  logic        zone_frame_first;
  logic [4:0]  zone_row;
  logic [2:0]  zone_column;
  logic [22:0] trial_product;
  logic        trial_fits;
  logic [5:0]  cap_next;

  assign trial_product = product + {2'd0, dark_step};
  assign trial_fits = trial_product <= {1'b0, budget};
  assign cap_next = trial_fits ? (cap | probe) : cap;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe <= '0;
    end else if (dark_valid && dark_zone_last) begin
      probe <= 6'b100000;
    end else begin
      probe <= probe >> 1;
    end
    if (dark_valid && dark_zone_last) begin
      dark_step <= {dark_total, 5'd0};
      product <= '0;
      budget <= row_leak_budget;
      cap <= '0;
      zone_frame_first <= dark_frame_first;
      zone_row <= dark_row;
      zone_column <= dark_column;
    end else begin
      dark_step <= dark_step >> 1;
      if (trial_fits) begin
        product <= trial_product;
      end
      cap <= cap_next;
    end
  end

  // decision
  logic [5:0] zone_clip;

  always_ff @(posedge clk) begin
    if (clip_valid) begin
      zone_clip <= clip_level;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_row <= '0;
      dec_col <= '0;
      dec_level <= '0;
    end else begin
      dec_valid <= probe[0];
      if (probe[0]) begin
        dec_first <= zone_frame_first;
        dec_row <= zone_row;
        dec_col <= zone_column;
        dec_level <= (zone_clip < cap_next) ? zone_clip : cap_next;
      end
    end
  end

endmodule
