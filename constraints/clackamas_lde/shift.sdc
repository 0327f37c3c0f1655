# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held high while shifting, so only the chains are timed from
# the scan ports and functional capture is left to mode func
set_case_analysis 1 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# The partitions' views carry no slew limit on their pins, so the library's
# limit is held at every pin of the top, partition inputs included.
set_max_transition 320 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the top srams have only a typical view, so they take a wider margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# every port takes 40 % of its clock while shifting
set core_inputs [get_ports {pix_valid[*] pix_data[*] map_ready}]
set core_outputs [get_ports {map_valid map_last map_data[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 2000 $core_inputs
set_input_delay {*}$clk_arrival -min 0 $core_inputs
set_output_delay {*}$clk_arrival -max 2000 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs

set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[20]}]
set_input_delay {*}$cfg_arrival -max 2000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[20]}]
set_output_delay {*}$cfg_arrival -max 2000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# clock crossings
# clk and cfg_clk are asynchronous. Every crossing is a two-flop synchronizer
# or data held stable by a synchronized qualifier, both inside the left
# column, so the crossing keeps the functional bound of one core period and
# is not hold-checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge and the core read-data register go back to cfg_clk the
# same way, under the same one-period bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# asynchronous resets
# rst_n and cfg_rst_n have no clock and reach only the first stage of their
# own two-flop synchronizer, so the wire is bounded and not hold-checked.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
