module decision_collect (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      dec_valid,
  input  logic [3:0]      dec_first,
  input  logic [3:0][4:0] dec_row,
  input  logic [3:0][2:0] dec_col,
  input  logic [3:0][5:0] dec_level,
  input  logic            process_start,
  input  logic            process_active,
  input  logic            raw_request,
  input  logic [4:0]      raw_row,
  input  logic [1:0]      raw_strip,
  output logic            raw_grant,
  output logic [63:0]     raw_data,
  output logic            frames_ready,
  output logic [3:0]      partial_events
);

  localparam logic [4:0] LastRow = 5'd17;

  logic [3:0]           frame_start;
  logic [3:0]           frame_abort;
  logic [3:0]           word_ready;
  logic [3:0]           word_taken;
  logic [3:0][4:0]      word_row;
  logic [3:0][7:0][5:0] word_levels;

  logic [3:0]           frame_open;
  logic [3:0]           fill_half;
  logic [3:0]           ready_valid;
  logic [3:0]           ready_half;
  logic [3:0]           read_half;

  logic [1:0]           next_strip;
  logic                 write_any;
  logic [1:0]           write_strip;
  logic                 write_enable;
  logic [7:0]           write_address;
  logic [7:0][5:0]      write_levels;
  logic [63:0]          write_word;

  logic                 raw_chip_enable;
  logic                 raw_write_enable;
  logic [7:0]           raw_address;
  logic [63:0]          raw_write_data;
  logic                 write_data_clk;

  // one staging word per strip
  for (genvar s = 0; s < 4; s++) begin : g_stage
    decision_stage u_stage (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .dec_valid   (dec_valid[s]),
      .dec_first   (dec_first[s]),
      .dec_row     (dec_row[s]),
      .dec_col     (dec_col[s]),
      .dec_level   (dec_level[s]),
      .word_taken  (word_taken[s]),
      .frame_start (frame_start[s]),
      .frame_abort (frame_abort[s]),
      .word_ready  (word_ready[s]),
      .word_row    (word_row[s]),
      .word_levels (word_levels[s])
    );
  end

  // round-robin writer, one word a cycle, ahead of every processing read
  always_comb begin
    write_strip = next_strip;
    for (int k = 3; k >= 0; k--) begin
      if (word_ready[2'(next_strip + 2'(k))]) begin
        write_strip = 2'(next_strip + 2'(k));
      end
    end
  end

  assign write_any = |word_ready;
  assign word_taken = write_any ? (4'b0001 << write_strip) : 4'b0000;
  assign raw_grant = ~write_any;

  // a word outside an open frame is taken and dropped
  assign write_enable = write_any & frame_open[write_strip] & (word_row[write_strip] <= LastRow);
  assign write_address = {fill_half[write_strip], word_row[write_strip], write_strip};

  assign write_levels = word_levels[write_strip];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      write_word[8*c +: 8] = {2'b00, write_levels[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_strip <= '0;
    end else if (write_any) begin
      next_strip <= write_strip + 2'd1;
    end
  end

  // raw-map pins
  always_ff @(posedge clk) begin
    if (reset) begin
      raw_chip_enable <= 1'b0;
      raw_write_enable <= 1'b0;
    end else begin
      raw_chip_enable <= write_enable | (raw_request & raw_grant);
      raw_write_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    raw_address <= write_any ? write_address : {read_half[raw_strip], raw_row, raw_strip};
  end

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_enable),
    .in_reset    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    raw_write_data <= write_word;
  end

  map_sram u_raw_map (
    .clk          (clk),
    .chip_enable  (raw_chip_enable),
    .write_enable (raw_write_enable),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_data)
  );

  // frames of each strip and the halves they use
  for (genvar s = 0; s < 4; s++) begin : g_frame
    logic [17:0] present;
    logic        written;

    assign written = write_enable & (write_strip == 2'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        frame_open[s] <= 1'b0;
        present <= '0;
        fill_half[s] <= 1'b0;
        ready_valid[s] <= 1'b0;
        ready_half[s] <= 1'b0;
        read_half[s] <= 1'b0;
        partial_events[s] <= 1'b0;
      end else begin
        partial_events[s] <= (frame_start[s] | frame_abort[s]) & frame_open[s];

        if (frame_start[s]) begin
          frame_open[s] <= 1'b1;
          present <= '0;
          ready_valid[s] <= 1'b0;
          if (process_start) begin
            fill_half[s] <= ~ready_half[s];
          end else if (process_active) begin
            fill_half[s] <= ~read_half[s];
          end
        end else if (frame_abort[s]) begin
          frame_open[s] <= 1'b0;
          present <= '0;
          ready_valid[s] <= 1'b0;
        end else begin
          if (written) begin
            present <= present | (18'd1 << word_row[s]);
          end
          if (frame_open[s] && &present) begin
            frame_open[s] <= 1'b0;
            ready_valid[s] <= 1'b1;
            ready_half[s] <= fill_half[s];
          end
        end

        if (process_start) begin
          ready_valid[s] <= 1'b0;
          read_half[s] <= ready_half[s];
        end
      end
    end
  end

  assign frames_ready = &ready_valid;

endmodule
