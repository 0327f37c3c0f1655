source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/scan_stitch.tcl

read_db $top_build/3_1_global_place.odb

scan_stitch [setting TOP_SCAN_PLAN] scan_in scan_out [setting TOP_SCAN_SYNC_FIRST] port
global_connect

write_stage 3_2_scan_stitch
