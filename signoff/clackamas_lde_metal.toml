include = "signoff/clackamas_lde.limits.toml"
design = "designs/$bench.json"
patience = 4

# The base testbench, unpatched, runs on the ECO's RTL with
# -D bench=clackamas_lde_metal_base (lock, design and bench only).
[vars]
bench = "clackamas_lde_metal"

# The metal-only ECO of release 1.3 on the routed base top. The patched RTL
# is resynthesized with the base top's settings, and equiv compares the
# ECO's netlist with that netlist.
[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clackamas_lde/func.sdc", "constraints/clackamas_lde/partition_outputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clackamas_lde/shift.sdc", "constraints/clackamas_lde/partition_outputs.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "lde_strip"
lef = "build/lde_strip/lde_strip.lef"
gds = "build/lde_strip/6_final.gds"
lib = { slow = "build/lde_strip/lde_strip_ss.lib", fast = "build/lde_strip/lde_strip_ff.lib", typical = "build/lde_strip/lde_strip_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties the top's scan_out bits low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, each synchronized into its own domain by two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_reg_control.core_ack"]
reason = "the register port's request qualifier into clk and the core's acknowledge into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.port_write", "u_cfg_port.port_address", "u_cfg_port.port_write_data"]
reason = "port registers held from request to acknowledge; the core captures them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_control.core_read_data"]
reason = "core read data held while the acknowledge is high; cfg_rdata loads it when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["pix_data[62]", "pix_data[63]", "pix_data[126]", "pix_data[127]", "pix_data[190]", "pix_data[191]", "pix_data[254]", "pix_data[255]"]
reason = "bits 63:62 of each strip's pixel word are reserved and not read, as the interface specifies"

# hand-off views of the metal top, committed under views/eco by the release
# run
[[rebuilt]]
committed = "views/eco/clackamas_lde.lef"
built = "build/eco/clackamas_lde.lef"

[[rebuilt]]
committed = "views/eco/clackamas_lde_*.lib"
built = "build/eco/clackamas_lde_*.lib"

[[rebuilt]]
committed = "views/eco/clackamas_lde_*.sdc"
built = "build/eco/clackamas_lde_*.sdc"

# Against the routed base top, as make rebuilds it. Only metal may change:
# the ECO wires up spare cells that are already placed, and the spare
# flip-flops are sinks of the clk tree from the base top on.
[frozen]
start = "build/clackamas_lde/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# release targets of 1.3 for the metal ECO top: those of the base top, and
# no cell added
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "cells_added"
max = 0
