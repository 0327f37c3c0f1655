module clackamas_lde (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [3:0]   pix_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] pix_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         map_valid,
  output logic         map_last,
  output logic [31:0]  map_data,
  input  logic         map_ready,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  logic             reset;
  logic             cfg_reset;
  logic             strip_reset;

  logic [3:0][61:0] pix_bits;
  logic [3:0]       beat_valid;
  logic [3:0][61:0] beat_data;
  logic [3:0]       strip_rst_n;
  logic [3:0]       strip_pix_valid;
  logic [3:0][61:0] strip_pix_data;

  logic             request;
  logic             port_write;
  logic [11:0]      port_address;
  logic [31:0]      port_write_data;
  logic             core_ack;
  logic [31:0]      core_read_data;

  logic [3:0]       bus_strip_valid;
  logic             bus_top_valid;
  logic             bus_write;
  logic [7:0]       bus_address;
  logic [31:0]      bus_write_data;
  logic [3:0]       reg_valid;
  logic [3:0]       reg_write;
  logic [3:0][7:0]  reg_addr;
  logic [3:0][31:0] reg_wdata;
  logic [3:0][31:0] reg_rdata;
  logic [3:0][31:0] strip_read_data;
  logic [31:0]      top_read_data;

  logic [3:0]       dec_valid;
  logic [3:0]       dec_first;
  logic [3:0][4:0]  dec_row;
  logic [3:0][2:0]  dec_col;
  logic [3:0][5:0]  dec_level;

  logic [5:0]       spatial_step;
  logic [7:0]       rise_gain;
  logic [7:0]       fall_gain;
  logic [7:0]       drive_limit;
  logic             frames_ready;
  logic [3:0]       partial_events;
  logic             raw_request;
  logic [4:0]       raw_row;
  logic [1:0]       raw_strip;
  logic             raw_grant;
  logic [63:0]      raw_data;
  logic             process_start;
  logic             process_active;
  logic             process_done;
  logic             out_write;
  logic [6:0]       out_address;
  logic [63:0]      out_data;
  logic             streaming;
  logic             waiting;
  logic             map_dropped;

  // resets
  reset_control u_reset (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .reset       (reset),
    .cfg_reset   (cfg_reset),
    .strip_reset (strip_reset)
  );

  // pixel input, bits 63:62 of each slice are reserved
  for (genvar s = 0; s < 4; s++) begin : g_pix_bits
    assign pix_bits[s] = pix_data[64*s +: 62];
  end

  pix_input u_pix_input (
    .clk        (clk),
    .reset      (reset),
    .pix_valid  (pix_valid),
    .pix_bits   (pix_bits),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  // The strip resets take the same two stations as the beats, so the first beat
  // accepted at the block input meets a strip that is already out of reset.
  pix_station u_pix_station0 (
    .clk         (clk),
    .strip_reset (strip_reset),
    .beat_valid  (beat_valid[0]),
    .beat_data   (beat_data[0]),
    .strip_rst_n (strip_rst_n[0]),
    .strip_valid (strip_pix_valid[0]),
    .strip_data  (strip_pix_data[0])
  );

  pix_station u_pix_station1 (
    .clk         (clk),
    .strip_reset (strip_reset),
    .beat_valid  (beat_valid[1]),
    .beat_data   (beat_data[1]),
    .strip_rst_n (strip_rst_n[1]),
    .strip_valid (strip_pix_valid[1]),
    .strip_data  (strip_pix_data[1])
  );

  pix_station u_pix_station2 (
    .clk         (clk),
    .strip_reset (strip_reset),
    .beat_valid  (beat_valid[2]),
    .beat_data   (beat_data[2]),
    .strip_rst_n (strip_rst_n[2]),
    .strip_valid (strip_pix_valid[2]),
    .strip_data  (strip_pix_data[2])
  );

  pix_station u_pix_station3 (
    .clk         (clk),
    .strip_reset (strip_reset),
    .beat_valid  (beat_valid[3]),
    .beat_data   (beat_data[3]),
    .strip_rst_n (strip_rst_n[3]),
    .strip_valid (strip_pix_valid[3]),
    .strip_data  (strip_pix_data[3])
  );

  // register port
  cfg_port u_cfg_port (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data)
  );

  reg_control u_reg_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request         (request),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .top_read_data   (top_read_data),
    .strip_read_data (strip_read_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .bus_strip_valid (bus_strip_valid),
    .bus_top_valid   (bus_top_valid),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data)
  );

  // register bus, a forward station in the channel left of each strip
  reg_station u_reg_station0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .bus_valid      (bus_strip_valid[0]),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .reg_valid      (reg_valid[0]),
    .reg_write      (reg_write[0]),
    .reg_addr       (reg_addr[0]),
    .reg_wdata      (reg_wdata[0])
  );

  reg_station u_reg_station1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .bus_valid      (bus_strip_valid[1]),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .reg_valid      (reg_valid[1]),
    .reg_write      (reg_write[1]),
    .reg_addr       (reg_addr[1]),
    .reg_wdata      (reg_wdata[1])
  );

  reg_station u_reg_station2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .bus_valid      (bus_strip_valid[2]),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .reg_valid      (reg_valid[2]),
    .reg_write      (reg_write[2]),
    .reg_addr       (reg_addr[2]),
    .reg_wdata      (reg_wdata[2])
  );

  reg_station u_reg_station3 (
    .clk            (clk),
    .scan_en        (scan_en),
    .bus_valid      (bus_strip_valid[3]),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .reg_valid      (reg_valid[3]),
    .reg_write      (reg_write[3]),
    .reg_addr       (reg_addr[3]),
    .reg_wdata      (reg_wdata[3])
  );

  // read data, a return station below each strip
  reg_return u_reg_return0 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_issued (reg_valid[0] & ~reg_write[0]),
    .reg_rdata   (reg_rdata[0]),
    .read_data   (strip_read_data[0])
  );

  reg_return u_reg_return1 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_issued (reg_valid[1] & ~reg_write[1]),
    .reg_rdata   (reg_rdata[1]),
    .read_data   (strip_read_data[1])
  );

  reg_return u_reg_return2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_issued (reg_valid[2] & ~reg_write[2]),
    .reg_rdata   (reg_rdata[2]),
    .read_data   (strip_read_data[2])
  );

  reg_return u_reg_return3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_issued (reg_valid[3] & ~reg_write[3]),
    .reg_rdata   (reg_rdata[3]),
    .read_data   (strip_read_data[3])
  );

  top_registers u_top_registers (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .bus_valid      (bus_top_valid),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data[7:0]),
    .map_completed  (process_done),
    .map_dropped    (map_dropped),
    .partial_events (partial_events),
    .processing     (process_active),
    .streaming      (streaming),
    .waiting        (waiting),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .spatial_step   (spatial_step),
    .rise_gain      (rise_gain),
    .fall_gain      (fall_gain),
    .drive_limit    (drive_limit),
    .read_data      (top_read_data)
  );

  // strip partitions
  lde_strip u_strip0 (
    .clk       (clk),
    .rst_n     (strip_rst_n[0]),
    .pix_valid (strip_pix_valid[0]),
    .pix_data  (strip_pix_data[0]),
    .reg_valid (reg_valid[0]),
    .reg_write (reg_write[0]),
    .reg_addr  (reg_addr[0]),
    .reg_wdata (reg_wdata[0]),
    .reg_rdata (reg_rdata[0]),
    .dec_valid (dec_valid[0]),
    .dec_first (dec_first[0]),
    .dec_row   (dec_row[0]),
    .dec_col   (dec_col[0]),
    .dec_level (dec_level[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  lde_strip u_strip1 (
    .clk       (clk),
    .rst_n     (strip_rst_n[1]),
    .pix_valid (strip_pix_valid[1]),
    .pix_data  (strip_pix_data[1]),
    .reg_valid (reg_valid[1]),
    .reg_write (reg_write[1]),
    .reg_addr  (reg_addr[1]),
    .reg_wdata (reg_wdata[1]),
    .reg_rdata (reg_rdata[1]),
    .dec_valid (dec_valid[1]),
    .dec_first (dec_first[1]),
    .dec_row   (dec_row[1]),
    .dec_col   (dec_col[1]),
    .dec_level (dec_level[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  lde_strip u_strip2 (
    .clk       (clk),
    .rst_n     (strip_rst_n[2]),
    .pix_valid (strip_pix_valid[2]),
    .pix_data  (strip_pix_data[2]),
    .reg_valid (reg_valid[2]),
    .reg_write (reg_write[2]),
    .reg_addr  (reg_addr[2]),
    .reg_wdata (reg_wdata[2]),
    .reg_rdata (reg_rdata[2]),
    .dec_valid (dec_valid[2]),
    .dec_first (dec_first[2]),
    .dec_row   (dec_row[2]),
    .dec_col   (dec_col[2]),
    .dec_level (dec_level[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  lde_strip u_strip3 (
    .clk       (clk),
    .rst_n     (strip_rst_n[3]),
    .pix_valid (strip_pix_valid[3]),
    .pix_data  (strip_pix_data[3]),
    .reg_valid (reg_valid[3]),
    .reg_write (reg_write[3]),
    .reg_addr  (reg_addr[3]),
    .reg_wdata (reg_wdata[3]),
    .reg_rdata (reg_rdata[3]),
    .dec_valid (dec_valid[3]),
    .dec_first (dec_first[3]),
    .dec_row   (dec_row[3]),
    .dec_col   (dec_col[3]),
    .dec_level (dec_level[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[20:16] = '0;

  // decision collection, map processing and output
  decision_collect u_collect (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_row        (dec_row),
    .dec_col        (dec_col),
    .dec_level      (dec_level),
    .process_start  (process_start),
    .process_active (process_active),
    .raw_request    (raw_request),
    .raw_row        (raw_row),
    .raw_strip      (raw_strip),
    .raw_grant      (raw_grant),
    .raw_data       (raw_data),
    .frames_ready   (frames_ready),
    .partial_events (partial_events)
  );

  map_process u_process (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .frames_ready   (frames_ready),
    .spatial_step   (spatial_step),
    .rise_gain      (rise_gain),
    .fall_gain      (fall_gain),
    .raw_grant      (raw_grant),
    .raw_data       (raw_data),
    .raw_request    (raw_request),
    .raw_row        (raw_row),
    .raw_strip      (raw_strip),
    .process_start  (process_start),
    .process_active (process_active),
    .process_done   (process_done),
    .out_write      (out_write),
    .out_address    (out_address),
    .out_data       (out_data)
  );

  map_output u_output (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .process_start (process_start),
    .process_done  (process_done),
    .out_write     (out_write),
    .out_address   (out_address),
    .out_data      (out_data),
    .map_ready     (map_ready),
    .drive_limit   (drive_limit),
    .map_valid     (map_valid),
    .map_last      (map_last),
    .map_data      (map_data),
    .streaming     (streaming),
    .waiting       (waiting),
    .map_dropped   (map_dropped)
  );

endmodule
