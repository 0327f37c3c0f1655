include = "signoff/clackamas_lde.limits.toml"
design = "designs/clackamas_lde.json"
patience = 4

[files]
synth = "build/clackamas_lde/1_synth.v"
odb = "build/clackamas_lde/6_final.odb"
gds = "build/clackamas_lde/6_final.gds"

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

# the hand-off views as committed under views/ by the last release
[[rebuilt]]
committed = "views/clackamas_lde.lef"
built = "build/clackamas_lde/clackamas_lde.lef"

[[rebuilt]]
committed = "views/clackamas_lde_*.lib"
built = "build/clackamas_lde/clackamas_lde_*.lib"

[[rebuilt]]
committed = "views/clackamas_lde_*.sdc"
built = "build/clackamas_lde/clackamas_lde_*.sdc"

# release targets of 1.1: at least 5 ps of hold at FF and 10 ps of setup at
# SS, above the specification's limits of 0
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.010
