# times in ps, capacitances in fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held low in functional mode, so every flip-flop loads its
# functional input and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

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

# pixel and register bus inputs, reset, registered at the pin
set inputs [get_ports {rst_n pix_valid pix_data[*] reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$clk_arrival -max 600 $inputs
set_input_delay {*}$clk_arrival -min 0 $inputs

# Decision and read data outputs, straight from registers. Their capture
# registers at the top may be clocked up to 50 ps after this partition's
# registers, so each output holds its value for 50 ps after the clock.
set outputs [get_ports {reg_rdata[*] dec_valid dec_first dec_row[*] dec_col[*] dec_level[*]}]
set_output_delay {*}$clk_arrival -max 600 $outputs
set_output_delay {*}$clk_arrival -min -50 $outputs

# Scan ports, 70 % of the period. Between partitions the chains run through
# the top's hold buffers for shift, which leave 300 ps inside the partition
# for a path from a port to one flip-flop.
set_input_delay {*}$clk_arrival -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
