module map_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        process_start,
  input  logic        process_done,
  input  logic        out_write,
  input  logic [6:0]  out_address,
  input  logic [63:0] out_data,
  input  logic        map_ready,
  input  logic [7:0]  drive_limit,
  output logic        map_valid,
  output logic        map_last,
  output logic [31:0] map_data,
  output logic        streaming,
  output logic        waiting,
  output logic        map_dropped
);

  localparam logic [7:0] LastWord = 8'd143;

  // Words in flight are limited to the output register and four skid entries. The
  // read side then never looks at map_ready, which arrives late in the cycle.
  localparam logic [2:0] Credits = 3'd5;

  logic             front;
  logic             swap;
  logic             drop;
  logic             take;
  logic             issuing;
  logic [7:0]       issue_word;
  logic [2:0]       outstanding;
  logic             issue_read;

  logic             stream_read;
  logic [6:0]       stream_address;
  logic             stream_half;
  logic             stream_last;
  logic             sram_read;
  logic             sram_half;
  logic             sram_last;
  logic             stage_valid;
  logic [31:0]      stage_data;
  logic [7:0]       stream_limit;
  logic [31:0]      limited_data;
  logic             stage_last;
  logic [63:0]      front_read;
  logic             stage_clk;

  logic [1:0]       chip_enable;
  logic [1:0]       write_enable;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] read_data;

  logic [3:0][32:0] skid;
  logic [32:0]      skid_head;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       skid_count;
  logic             skid_empty;
  logic             out_free;
  logic             push;
  logic             pop;
  logic [3:0]       skid_clk;

  // buffer roles
  assign swap = waiting & ~streaming;
  assign drop = process_start & waiting & ~swap;
  assign take = map_valid & map_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      front <= 1'b0;
      waiting <= 1'b0;
      streaming <= 1'b0;
      map_dropped <= 1'b0;
    end else begin
      map_dropped <= drop;
      waiting <= (waiting & ~swap & ~drop) | process_done;
      if (swap) begin
        front <= ~front;
      end
      if (swap) begin
        streaming <= 1'b1;
      end else if (take && map_last) begin
        streaming <= 1'b0;
      end
    end
  end

  // read issue
  assign issue_read = issuing & (outstanding != Credits);

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_word <= '0;
      outstanding <= '0;
    end else begin
      if (swap) begin
        issuing <= 1'b1;
        issue_word <= '0;
      end else if (issue_read) begin
        issue_word <= issue_word + 8'd1;
        if (issue_word == LastWord) begin
          issuing <= 1'b0;
        end
      end
      outstanding <= outstanding + 3'(issue_read) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_read <= 1'b0;
      sram_read <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stream_read <= issue_read;
      sram_read <= stream_read;
      stage_valid <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    stream_address <= {issue_word[7:3], issue_word[2:1]};
    stream_half <= issue_word[0];
    stream_last <= (issue_word == LastWord);
    sram_half <= stream_half;
    sram_last <= stream_last;
  end

  // the front buffer is read by the stream, the back one written by the processing
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign chip_enable[b] = (front == 1'(b)) ? stream_read : out_write;
    assign write_enable[b] = (front != 1'(b)) & out_write;
    assign address[b] = {1'b0, (front == 1'(b)) ? stream_address : out_address};
  end

  map_sram u_buffer0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (out_data),
    .read_data    (read_data[0])
  );

  map_sram u_buffer1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (out_data),
    .read_data    (read_data[1])
  );

  // read stage
  assign front_read = front ? read_data[1] : read_data[0];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (sram_read),
    .in_reset    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= sram_half ? front_read[63:32] : front_read[31:0];
    stage_last <= sram_last;
  end

  // The limit is taken when a map starts streaming, so every word of a map
  // is limited alike. The clamp sits after the stage register, off the SRAM
  // read path.
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_limit <= 8'hFF;
    end else if (swap) begin
      stream_limit <= drive_limit;
    end
  end

  for (genvar z = 0; z < 4; z++) begin : g_zone
    assign limited_data[8*z+7:8*z] = (stage_data[8*z+7:8*z] > stream_limit) ? stream_limit : stage_data[8*z+7:8*z];
  end

  // skid entries, written whenever a word arrives and kept only when pushed
  for (genvar i = 0; i < 4; i++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (stage_valid & (write_pointer == 2'(i))),
      .in_reset    (1'b0),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    logic [32:0] entry;

    always_ff @(posedge skid_clk[i]) begin
      entry <= {stage_last, limited_data};
    end

    assign skid[i] = entry;
  end

  assign skid_head = skid[read_pointer];
  assign skid_empty = (skid_count == 3'd0);
  assign out_free = ~map_valid | map_ready;
  assign pop = out_free & ~skid_empty;
  assign push = stage_valid & ~(out_free & skid_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      skid_count <= skid_count + 3'(push) - 3'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      map_valid <= 1'b0;
      map_last <= 1'b0;
    end else if (out_free) begin
      map_valid <= ~skid_empty | stage_valid;
      map_last <= skid_empty ? (stage_valid & stage_last) : skid_head[32];
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      map_data <= skid_empty ? limited_data : skid_head[31:0];
    end
  end

endmodule
