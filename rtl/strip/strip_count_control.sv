module strip_count_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       count_enable,
  input  logic [2:0] count_column,
  input  logic       count_buffer,
  input  logic [1:0] count_generation,
  input  logic       search_buffer,
  output logic       update_enable,
  output logic [2:0] update_column,
  output logic       update_buffer,
  output logic [1:0] update_generation,
  output logic       write_enable,
  output logic [2:0] write_column,
  output logic       write_buffer,
  output logic [1:0] write_generation,
  output logic       search_buffer_read
);

  // update stage
  always_ff @(posedge clk) begin
    if (reset) begin
      update_enable <= 1'b0;
    end else begin
      update_enable <= count_enable;
    end
    update_column <= count_column;
    update_buffer <= count_buffer;
    update_generation <= count_generation;
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= update_enable;
    end
    write_column <= update_column;
    write_buffer <= update_buffer;
    write_generation <= update_generation;
  end

  // search read
  always_ff @(posedge clk) begin
    search_buffer_read <= search_buffer;
  end

endmodule
