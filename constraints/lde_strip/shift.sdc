# times in ps, capacitances in fF

# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held high in shift mode, so every flip-flop loads from its
# scan input and every clock gate is open, as the chains need
set_case_analysis 1 [get_ports scan_en]

# boundary drive and load, as at the top level
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the histogram macro has only a typical view, so it takes a wider margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# Bus ports take 40 % of the shift period. The scan ports take 60 %, because
# the top's own scan ports already take 40 % and the wire to the partition
# comes on top. The decision and read-data outputs hold their value for 50 ps
# after the clock, as in func, because their capture registers at the top may
# be clocked that much later.
set inputs [get_ports {rst_n pix_valid pix_data[*] reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$clk_arrival -max 2000 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs
set outputs [get_ports {reg_rdata[*] dec_valid dec_first dec_row[*] dec_col[*] dec_level[*]}]
set_output_delay {*}$clk_arrival -max 2000 $outputs
set_output_delay {*}$clk_arrival -min -50 $outputs
set_input_delay {*}$clk_arrival -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
