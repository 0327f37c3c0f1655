// The logic that the drive-limit ECO adds to the routed top, between
// existing and new flip-flops. Every input is the QN output of a flip-flop
// (the kit's scan flip-flops have no Q), except read_old, the present D net
// of read_data[7:0]. The ECO stage maps it to cells and wires it in.
module drive_limit_logic (
  input  [31:0] stage_n,
  input  [7:0]  limit_n,
  input  [7:0]  drive_n,
  input  [7:0]  address_n,
  input  [7:0]  write_data_n,
  input         reset_n,
  input         waiting_n,
  input         streaming_n,
  input  [7:0]  read_old,
  output [31:0] limited_n,
  output [7:0]  drive_d,
  output [7:0]  limit_d,
  output [7:0]  read_d
);

  wire [31:0] stage = ~stage_n;
  wire [7:0]  limit = ~limit_n;
  wire [7:0]  drive = ~drive_n;
  wire        reset = ~reset_n;
  wire        match = (~address_n == 8'h18);
  wire        swap = ~waiting_n & streaming_n;

  // DRIVE_LIMIT on the config gate's clock, which runs only on a write or in reset
  assign drive_d = reset ? 8'hFF : (match ? ~write_data_n : drive);

  // the map's limit, taken at the swap
  assign limit_d = reset ? 8'hFF : (swap ? drive : limit);

  // At 0x018 the released read mux gives zero, so the limit is ORed in.
  assign read_d = read_old | ({8{match}} & drive);

  // clamp of each zone
  genvar z;
  generate
    for (z = 0; z < 4; z = z + 1) begin : g_zone
      wire [7:0] value = stage[8*z+7:8*z];
      assign limited_n[8*z+7:8*z] = ~((value > limit) ? limit : value);
    end
  endgenerate

endmodule
