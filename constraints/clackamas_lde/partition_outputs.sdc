# times in ps

# partition outputs that are constant
# reg_rdata[31:26] of every partition is tied low inside it, because no strip
# register is wider than 26 bits, and its timing views have no arc for these
# bits. The case analysis states the constant, so that the top's return
# registers that capture them are not left unconstrained.
for {set bit 26} {$bit < 32} {incr bit} {
  set_case_analysis 0 [get_pins "u_strip*/reg_rdata\[$bit\]"]
}
