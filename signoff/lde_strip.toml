include = ["signoff/lde_strip.limits.toml", "signoff/lde_strip.sources.toml"]
design = "designs/lde_strip.json"

[files]
synth = "build/lde_strip/1_synth.v"
odb = "build/lde_strip/6_final.odb"
gds = "build/lde_strip/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lde_strip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_strip/shift.sdc"]

# partition budgets, 600 ps of each 1.0 ns outside the partition
[[timing.port]]
name = ["rst_n", "pix_valid", "pix_data", "reg_valid", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["reg_rdata", "dec_valid", "dec_first", "dec_row", "dec_col", "dec_level"]
modes = ["func"]
output_ns = [-0.05, 0.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["reg_rdata", "dec_valid", "dec_first", "dec_row", "dec_col", "dec_level"]
modes = ["shift"]
output_ns = [-0.05, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no strip register is wider than 26 bits, and unused bits read as zero"

# the hand-off views as committed under views/ by the last release
[[rebuilt]]
committed = "views/lde_strip.lef"
built = "build/lde_strip/lde_strip.lef"

[[rebuilt]]
committed = "views/lde_strip_*.lib"
built = "build/lde_strip/lde_strip_*.lib"

[[rebuilt]]
committed = "views/lde_strip_*.sdc"
built = "build/lde_strip/lde_strip_*.sdc"

# release targets of 1.1: at least 5 ps of hold at FF and 10 ps of setup at
# SS, above the specification's limits of 0
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.010
