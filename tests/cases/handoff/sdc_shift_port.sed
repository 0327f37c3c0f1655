0,/^set_case_analysis 1 \[get_pins {.*\/SE}\]$/ s//set_case_analysis 1 [get_ports {scan_en}]/
/^set_case_analysis 1 \[get_pins {.*\/SE}\]$/d
