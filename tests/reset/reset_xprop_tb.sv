`timescale 1ns/1ps

module reset_xprop_tb;

  // minimum length of either reset, 4 cfg_clk cycles
  localparam realtime ResetLength = 20.0ns;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [3:0]   pix_valid = '0;
  logic [255:0] pix_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         map_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          map_valid;
  wire          map_last;
  wire  [31:0]  map_data;
  wire  [20:0]  scan_out;

  clackamas_lde dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .map_valid (map_valid),
    .map_last  (map_last),
    .map_data  (map_data),
    .map_ready (map_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks, cfg_clk off the core grid
  always #0.5ns clk = ~clk;

  initial begin
    #0.37ns;
    forever begin
      cfg_clk = 1'b1;
      #2.5ns;
      cfg_clk = 1'b0;
      #2.5ns;
    end
  end

  initial begin
    #20us;
    $display("RESET FAIL watchdog");
    $finish;
  end

  `include "reset_registers.svh"

  // control outputs, from the end of each domain's reset
  bit watch_core;
  bit watch_port;
  int unknown_outputs;

  always @(posedge clk) begin
    if (watch_core) begin
      if ((^{map_valid, map_last}) === 1'bx) begin
        unknown_outputs++;
        if (unknown_outputs <= 10)
          $display("%t map_valid %b map_last %b", $realtime, map_valid, map_last);
      end
      if ((^{dut.u_strip0.dec_valid, dut.u_strip1.dec_valid, dut.u_strip2.dec_valid, dut.u_strip3.dec_valid,
             dut.u_strip0.dec_first, dut.u_strip1.dec_first, dut.u_strip2.dec_first, dut.u_strip3.dec_first}) === 1'bx) begin
        unknown_outputs++;
        if (unknown_outputs <= 10)
          $display("%t dec_valid %b %b %b %b dec_first %b %b %b %b", $realtime, dut.u_strip0.dec_valid,
                   dut.u_strip1.dec_valid, dut.u_strip2.dec_valid, dut.u_strip3.dec_valid, dut.u_strip0.dec_first,
                   dut.u_strip1.dec_first, dut.u_strip2.dec_first, dut.u_strip3.dec_first);
      end
      if ((^{dut.u_strip0.reg_rdata, dut.u_strip1.reg_rdata, dut.u_strip2.reg_rdata, dut.u_strip3.reg_rdata}) === 1'bx) begin
        unknown_outputs++;
        if (unknown_outputs <= 10)
          $display("%t reg_rdata %h %h %h %h", $realtime, dut.u_strip0.reg_rdata, dut.u_strip1.reg_rdata,
                   dut.u_strip2.reg_rdata, dut.u_strip3.reg_rdata);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (watch_port && (^cfg_ack) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 10)
        $display("%t cfg_ack %b", $realtime, cfg_ack);
    end
  end

  // a reset pulse of the minimum length, starting a set time after a cfg_clk edge
  task automatic pulse(input bit core, input bit port, input realtime phase);
    @(posedge cfg_clk);
    #(phase);
    if (core)
      rst_n = 1'b0;
    if (port)
      cfg_rst_n = 1'b0;
    #(ResetLength);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (core)
      watch_core = 1'b1;
    if (port)
      watch_port = 1'b1;
  endtask

  int unknown_registers;

  task automatic check(input string phase, input bit core, input bit port);
    int previous;
    previous = unknown_registers;
    if (core)
      check_clk_registers(phase, unknown_registers);
    if (port)
      check_cfg_clk_registers(phase, unknown_registers);
    $display("%t %s: %0d unknown registers", $realtime, phase, unknown_registers - previous);
  endtask

  initial begin
    string   scenario;
    int      phase_ps;
    realtime phase;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 1900;
    phase = phase_ps * 1ps;

    // every register starts unknown, with both clocks running
    repeat (10) @(posedge cfg_clk);

    if (scenario == "together") begin
      pulse(1'b1, 1'b1, phase);
      #40ns;
      check("both resets", 1'b1, 1'b1);
    end else if (scenario == "alone") begin
      // the port domain first, since the core takes its request without a reset
      pulse(1'b0, 1'b1, phase);
      #40ns;
      check("cfg_rst_n alone", 1'b0, 1'b1);
      #100ns;
      pulse(1'b1, 1'b0, phase);
      #40ns;
      check("rst_n alone", 1'b1, 1'b1);
    end else if (scenario == "running") begin
      pulse(1'b1, 1'b1, phase);
      #200ns;
      pulse(1'b1, 1'b0, phase);
      #40ns;
      check("rst_n alone while running", 1'b1, 1'b1);
      #200ns;
      pulse(1'b0, 1'b1, phase);
      #40ns;
      check("cfg_rst_n alone while running", 1'b1, 1'b1);
    end else begin
      $display("RESET FAIL unknown scenario %s", scenario);
      $finish;
    end

    // idle afterwards
    #400ns;
    check("400 ns idle", watch_core, watch_port);

    $display("%0d unknown registers, %0d unknown control outputs", unknown_registers, unknown_outputs);
    if (unknown_registers == 0 && unknown_outputs == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
