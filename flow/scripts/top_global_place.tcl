source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_gather.tcl

read_db $top_build/2_4_scan_swap.odb
load_top_timing
set block [ord::get_db_block]

# synthesis buffers go, so that timing-driven placement sees the real nets
remove_buffers
buffer_ports

# The timing-driven placer keeps the buffers of its repair by default. Those
# stay behind when the gathering below moves their registers, and left pixel
# nets of the column running through buffers 200 um away, so its repair stays
# virtual here and the placement stage buffers the gathered nets.
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] \
  -keep_resize_below_overflow 0

# The left column logic and each strip's stations are gathered where the plan
# has them, because timing-driven placement pulls the pixel input registers
# of the far strips 300 um along the bus towards their stations, and draws
# the read-data return stations towards the read multiplexer in the left
# column. Each member moves to the nearest point of its area, and detailed
# placement legalizes it there. Placement regions would hold them too, but
# global placement diverges on one as narrow as a channel, and detailed
# placement then refuses every other cell, repair buffers included, inside
# them.
set areas [gather_areas]
foreach name [dict keys $areas] {
  gather $name $areas
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global_place
