# times in ps

# Constraints for writing the top's timing views, not for timing it. No port
# has a driving cell, because write_timing_model would count its delay into
# every arc, and scan_en is not held, so that each view has the scan arcs for
# shift mode beside the functional ones. Derates and uncertainty are left to
# the level above, which applies its own to the views.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# the clocks are asynchronous, and every crossing between them is
# synchronized inside the block
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks cfg_clk]
