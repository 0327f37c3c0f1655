# the ECO's added logic mapped to the kit's cells as the top is synthesized:
# LVT at SS, the top's abc script and cells left out
read_verilog drive_limit_logic.v
synth -flatten -top drive_limit_logic
abc -script +/../../../opt/orfs/flow/scripts/abc_speed.script
