module decision_stage (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           dec_valid,
  input  logic           dec_first,
  input  logic [4:0]     dec_row,
  input  logic [2:0]     dec_col,
  input  logic [5:0]     dec_level,
  input  logic           word_taken,
  output logic           frame_start,
  output logic           frame_abort,
  output logic           word_ready,
  output logic [4:0]     word_row,
  output logic [7:0][5:0] word_levels
);

  logic           decision_valid;
  logic           decision_first;
  logic [4:0]     decision_row;
  logic [2:0]     decision_col;
  logic [5:0]     decision_level;
  logic           open;
  logic [4:0]     stage_row;
  logic [2:0]     next_col;
  logic [6:0][5:0] stage_levels;
  logic           starts_word;
  logic           extends_word;
  logic           completes_word;
  logic           stage_clk;
  logic           word_clk;

  // capture at the strip's decision pins
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_first <= 1'b0;
    end else begin
      decision_valid <= dec_valid;
      decision_first <= dec_valid & dec_first;
    end
  end

  always_ff @(posedge clk) begin
    decision_row <= dec_row;
    decision_col <= dec_col;
    decision_level <= dec_level;
  end

  assign starts_word = decision_valid & (decision_col == 3'd0);
  assign extends_word = decision_valid & open & (decision_col != 3'd0)
                      & (decision_col == next_col) & (decision_row == stage_row);
  assign completes_word = extends_word & (decision_col == 3'd7);
  // a frame whose zone row 0 was never decided is not collected
  assign frame_start = decision_first & (decision_row == 5'd0);
  assign frame_abort = decision_first & (decision_row != 5'd0);

  // staging word, dropped by any decision that does not continue it
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (decision_valid) begin
      open <= starts_word | (extends_word & ~completes_word);
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (starts_word | extends_word),
    .in_reset    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (starts_word) begin
      stage_row <= decision_row;
    end
    next_col <= decision_col + 3'd1;
    for (int c = 0; c < 7; c++) begin
      if (decision_col == 3'(c)) begin
        stage_levels[c] <= decision_level;
      end
    end
  end

  // complete word, waiting for the writer
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (completes_word),
    .in_reset    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_row <= stage_row;
    word_levels <= {decision_level, stage_levels};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_ready <= 1'b0;
    end else if (completes_word) begin
      word_ready <= 1'b1;
    end else if (word_taken) begin
      word_ready <= 1'b0;
    end
  end

endmodule
