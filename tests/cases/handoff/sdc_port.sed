/^create_clock / s/get_ports {clk}/get_ports {clock}/
