# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held low in functional mode, so shift paths through the
# scan muxes are not timed here
set_case_analysis 0 [get_ports scan_en]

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

# pixel input
set pixel_inputs [get_ports {pix_valid[*] pix_data[*]}]
set_input_delay {*}$clk_arrival -max 450 $pixel_inputs
set_input_delay {*}$clk_arrival -min 0 $pixel_inputs

# drive-map output
set_input_delay {*}$clk_arrival -max 500 [get_ports map_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports map_ready]
set map_outputs [get_ports {map_valid map_last map_data[*]}]
set_output_delay {*}$clk_arrival -max 500 $map_outputs
set_output_delay {*}$clk_arrival -min 0 $map_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_arrival -max 2200 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_arrival -max 2200 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# scan ports, 40 % of their clock, chain 20 on cfg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 400 $core_scan_in
set_input_delay {*}$clk_arrival -min 0 $core_scan_in
set_output_delay {*}$clk_arrival -max 400 $core_scan_out
set_output_delay {*}$clk_arrival -min 0 $core_scan_out
set_input_delay {*}$cfg_arrival -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$cfg_arrival -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[20]}]

# clock crossings
# clk and cfg_clk are asynchronous. Every crossing is a two-flop synchronizer
# or data held stable by a synchronized qualifier, both inside the left
# column, so the crossing is bounded to one core period and not hold-checked.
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
