// These stand in for the kit's SDFH and ICG models, which are a third as fast
// in Icarus and change QN in the same time step as the clock. QN follows the
// edge by 10 ps, so that a flip-flop behind a deeper branch of the zero-delay
// clock tree still samples the old value of its neighbour.

`timescale 1ns/1ps

module scan_cell_sdfh (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= #0.01 ~(SE ? SI : D);
endmodule

module scan_cell_icg (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_cell_sdfh model (QN, D, SE, SI, CLK);
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_cell_sdfh model (QN, D, SE, SI, CLK);
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_cell_sdfh model (QN, D, SE, SI, CLK);
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  scan_cell_sdfh model (QN, D, SE, SI, CLK);
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  scan_cell_icg model (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  scan_cell_icg model (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  scan_cell_icg model (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  scan_cell_icg model (GCLK, ENA, SE, CLK);
endmodule
