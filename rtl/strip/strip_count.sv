module strip_count (
  input  logic        clk,
  input  logic        reset,
  input  logic        count_enable,
  input  logic [5:0]  count_bin,
  input  logic [2:0]  count_column,
  input  logic        count_clear,
  input  logic        count_swap,
  input  logic        count_buffer,
  input  logic [1:0]  count_generation,
  input  logic        update_enable,
  input  logic [2:0]  update_column,
  input  logic        update_buffer,
  input  logic [1:0]  update_generation,
  input  logic        write_enable,
  input  logic [2:0]  write_column,
  input  logic        write_buffer,
  input  logic [1:0]  write_generation,
  input  logic        search_read,
  input  logic [6:0]  search_address,
  input  logic        search_buffer,
  input  logic        search_buffer_read,
  output logic [63:0] search_word
);

  logic [6:0] count_address;

  assign count_address = {count_column, count_bin[5:2]};

  // word-valid vectors, buffer 1 in the upper half
  // a pixel sets the bit of its word when its read is issued. A SOF empties
  // the buffer that it fills and a swap the buffer that becomes the fill.
  logic [255:0] word_valid;
  logic [255:0] word_valid_next;
  logic         count_sampled;

  assign count_sampled = word_valid[{count_buffer, count_address}] & ~count_clear;

  always_comb begin
    word_valid_next = word_valid;
    for (int b = 0; b < 2; b++) begin
      if ((count_clear && count_buffer == 1'(b)) || (count_swap && count_buffer != 1'(b))) begin
        word_valid_next[128 * b +: 128] = '0;
      end
    end
    if (count_enable) begin
      word_valid_next[{count_buffer, count_address}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
    end else begin
      word_valid <= word_valid_next;
    end
  end

  // read-modify-write, with the stage controls shared by both lanes
  logic [3:0]  update_word;
  logic [6:0]  update_address;
  logic [1:0]  update_field;
  logic        update_sampled;
  logic        update_from_write;
  logic        update_from_held;
  logic [3:0]  write_word;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] held_data;
  logic        near_match;
  logic        far_match;

  // the SRAM misses the two writes still in flight when a read is issued,
  // so their data is taken instead. A SOF pixel starts an empty buffer and
  // never takes older data.
  assign update_address = {update_column, update_word};
  assign write_address = {write_column, write_word};
  assign near_match = update_enable & update_address == count_address & update_buffer == count_buffer
                    & update_generation == count_generation & ~count_clear;
  assign far_match = write_enable & write_address == count_address & write_buffer == count_buffer
                   & write_generation == count_generation & ~count_clear;

  always_ff @(posedge clk) begin
    update_word <= count_bin[5:2];
    update_field <= count_bin[1:0];
    update_sampled <= count_sampled;
    update_from_write <= near_match;
    update_from_held <= far_match;
  end

  logic [1:0][63:0] read_data;
  logic [63:0]      old_word;
  logic [63:0]      new_word;

  always_comb begin
    if (update_from_write) begin
      old_word = write_data;
    end else if (update_from_held) begin
      old_word = held_data;
    end else if (update_sampled) begin
      old_word = read_data[update_buffer];
    end else begin
      old_word = '0;
    end
    for (int f = 0; f < 4; f++) begin
      new_word[16 * f +: 16] = old_word[16 * f +: 16] + {15'd0, update_field == 2'(f)};
    end
  end

  always_ff @(posedge clk) begin
    write_word <= update_word;
    write_data <= new_word;
    held_data <= write_data;
  end

  // buffer SRAMs
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       count_reads;
    logic       read_enable;
    logic [6:0] read_address;

    assign count_reads = count_enable & count_buffer == 1'(b);
    assign read_enable = count_reads | (search_read & search_buffer == 1'(b));
    assign read_address = count_reads ? count_address : search_address;

    hist_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable & write_buffer == 1'(b)),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // search read
  logic search_sampled;

  always_ff @(posedge clk) begin
    search_sampled <= search_read & word_valid[{search_buffer, search_address}];
    search_word <= search_sampled ? read_data[search_buffer_read] : '0;
  end

endmodule
