source $::env(TOP_HOME)/flow/scripts/top_setup.tcl

# Extraction orders every wire of the database again and drops the router's
# patches, so the ECO's own session never runs it: this one reads a written
# stage, extracts it and is discarded.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
