interface lde_strip_pins (
  input logic clk
);

  logic rst_n;
  logic pix_valid;
  logic [61:0] pix_data;
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic dec_valid;
  logic dec_first;
  logic [4:0] dec_row;
  logic [2:0] dec_col;
  logic [5:0] dec_level;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

endinterface
