`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int SPARE = 256
);

  localparam int MAX_EDGES = 4096;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  int   inverted [CHAINS];
  bit   sent [CHAINS][MAX_EDGES];
  logic seen [CHAINS][MAX_EDGES];

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both shift clocks at 200 MHz
  always #2.5 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  initial begin
    #1ms;
    $display("SCAN FAIL watchdog");
    $finish;
  end

  initial begin
    string table_file;
    int    handle;
    int    index;
    int    edges;
    int    longest;
    int    seed;
    int    failures;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains= table");
      $finish;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot open %s", table_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d\n", index, length[chain], inverted[chain]) != 3 || index != chain) begin
        $display("SCAN FAIL chain table %s is short at chain %0d", table_file, chain);
        $finish;
      end
    end
    $fclose(handle);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    edges = longest + SPARE;
    if (edges > MAX_EDGES) begin
      $display("SCAN FAIL chains of %0d exceed the bench", longest);
      $finish;
    end

    // pseudo-random pattern, one stream a chain
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int edge_index = 0; edge_index < edges; edge_index++)
        sent[chain][edge_index] = $urandom_range(1, 0);

    // inputs change and outputs are read at the falling edge
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][edge_index];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edge_index] = scan_out[chain];
    end

    // bit k enters at edge k and leaves after edge k + length - 1
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int polarity;
      measured = -1;
      polarity = 0;
      for (int lag = 1; lag <= edges - SPARE / 2 && measured < 0; lag++) begin
        for (int invert = 0; invert < 2 && measured < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int k = 0; k + lag - 1 < edges && match; k++)
            match = seen[chain][k + lag - 1] === (sent[chain][k] ^ invert[0]);
          if (match) begin
            measured = lag;
            polarity = invert;
          end
        end
      end
      if (measured == length[chain] && polarity == inverted[chain] && length[chain] > 0) begin
        $display("chain %0d length %0d inverted %0d shifted %0d bits PASS", chain, measured, polarity,
                 edges - measured + 1);
      end else begin
        failures++;
        if (measured < 0)
          $display("chain %0d length %0d inverted %0d no shift seen FAIL", chain, length[chain], inverted[chain]);
        else
          $display("chain %0d length %0d inverted %0d shifted with length %0d inverted %0d FAIL", chain,
                   length[chain], inverted[chain], measured, polarity);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
