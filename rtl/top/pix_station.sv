module pix_station (
  input  logic        clk,
  input  logic        strip_reset,
  input  logic        beat_valid,
  input  logic [61:0] beat_data,
  output logic        strip_rst_n,
  output logic        strip_valid,
  output logic [61:0] strip_data
);

  // Every strip keeps its own reset register in its own channel. Without the
  // attribute synthesis merges the four equal registers into one, which then
  // drives all four partitions from one channel.
  (* keep *)
  always_ff @(posedge clk) begin
    strip_rst_n <= ~strip_reset;
  end

  always_ff @(posedge clk) begin
    strip_valid <= beat_valid;
    strip_data <= beat_data;
  end

endmodule
