source [file dirname [info script]]/strip_setup.tcl

load_strip_stage 3_3_spares
estimate_parasitics -placement

# Electrical repair. The resizer leaves a net under case analysis alone, so
# the scan enable is freed while its buffer tree is built, for shift mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# setup repair against ideal clocks
repair_timing -setup -verbose
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area

save_strip_stage 3_place
