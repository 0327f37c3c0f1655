// The kit models the clock gate in RVT only. An unknown gated clock is taken
// as low here: Icarus counts a change to or from X as an edge, and a gated
// register could otherwise take its reset value while its gate is unknown.
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  wire kit_clock;

  ICGx2_ASAP7_75t_R kit_model (
    .GCLK (kit_clock),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

  assign GCLK = kit_clock === 1'b1;
endmodule
