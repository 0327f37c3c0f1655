module top_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  input  logic [7:0]  bus_write_data,
  input  logic        map_completed,
  input  logic        map_dropped,
  input  logic [3:0]  partial_events,
  input  logic        processing,
  input  logic        streaming,
  input  logic        waiting,
  input  logic        map_valid,
  input  logic        map_ready,
  output logic [5:0]  spatial_step,
  output logic [7:0]  rise_gain,
  output logic [7:0]  fall_gain,
  output logic [7:0]  drive_limit,
  output logic [31:0] read_data
);

  localparam logic [7:0] AddrSpatialStep = 8'h00;
  localparam logic [7:0] AddrRiseGain = 8'h01;
  localparam logic [7:0] AddrFallGain = 8'h02;
  localparam logic [7:0] AddrDriveLimit = 8'h18;
  localparam logic [7:0] AddrMapsDone = 8'h10;
  localparam logic [7:0] AddrMapsDropped = 8'h11;
  localparam logic [7:0] AddrPartialFrames = 8'h12;
  localparam logic [7:0] AddrMapStatus = 8'h13;
  localparam logic [7:0] AddrMapStalled = 8'h1A;

  logic        write;
  logic        read;
  logic [15:0] maps_done;
  logic [15:0] maps_dropped;
  logic [15:0] partial_frames;
  logic [2:0]  partial_count;
  logic [16:0] partial_sum;
  logic        map_stalled;
  logic        config_clk;
  logic        read_clk;

  assign write = bus_valid & bus_write;
  assign read = bus_valid & ~bus_write;

  // programmed registers
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write),
    .in_reset    (reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      spatial_step <= 6'd8;
      rise_gain <= 8'd128;
      fall_gain <= 8'd32;
      drive_limit <= 8'hFF;
    end else begin
      case (bus_address)
        AddrSpatialStep: spatial_step <= bus_write_data[5:0];
        AddrRiseGain: rise_gain <= bus_write_data[7:0];
        AddrFallGain: fall_gain <= bus_write_data[7:0];
        AddrDriveLimit: drive_limit <= bus_write_data[7:0];
        default: ;
      endcase
    end
  end

  // event counters, a write clears and wins over an event
  assign partial_count = 3'(partial_events[0]) + 3'(partial_events[1])
                       + 3'(partial_events[2]) + 3'(partial_events[3]);
  assign partial_sum = {1'b0, partial_frames} + {14'd0, partial_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      maps_done <= '0;
      maps_dropped <= '0;
      partial_frames <= '0;
    end else begin
      if (write && bus_address == AddrMapsDone) begin
        maps_done <= '0;
      end else if (map_completed && maps_done != 16'hFFFF) begin
        maps_done <= maps_done + 16'd1;
      end

      if (write && bus_address == AddrMapsDropped) begin
        maps_dropped <= '0;
      end else if (map_dropped && maps_dropped != 16'hFFFF) begin
        maps_dropped <= maps_dropped + 16'd1;
      end

      if (write && bus_address == AddrPartialFrames) begin
        partial_frames <= '0;
      end else if (partial_sum[16]) begin
        partial_frames <= 16'hFFFF;
      end else begin
        partial_frames <= partial_sum[15:0];
      end
    end
  end

  // map stall flag, a stall wins over the clearing write
  always_ff @(posedge clk) begin
    if (reset) begin
      map_stalled <= 1'b0;
    end else if (map_valid && !map_ready) begin
      map_stalled <= 1'b1;
    end else if (write && bus_address == AddrMapStalled) begin
      map_stalled <= 1'b0;
    end
  end

  // read register, held until the next read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .in_reset    (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (bus_address)
      AddrSpatialStep: read_data <= {26'd0, spatial_step};
      AddrRiseGain: read_data <= {24'd0, rise_gain};
      AddrFallGain: read_data <= {24'd0, fall_gain};
      AddrDriveLimit: read_data <= {24'd0, drive_limit};
      AddrMapsDone: read_data <= {16'd0, maps_done};
      AddrMapsDropped: read_data <= {16'd0, maps_dropped};
      AddrPartialFrames: read_data <= {16'd0, partial_frames};
      AddrMapStatus: read_data <= {29'd0, waiting, streaming, processing};
      AddrMapStalled: read_data <= {31'd0, map_stalled};
      default: read_data <= '0;
    endcase
  end

endmodule
