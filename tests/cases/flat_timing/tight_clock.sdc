# the core clock at 1.6 GHz
create_clock -name clk -period 625 [get_ports clk]
