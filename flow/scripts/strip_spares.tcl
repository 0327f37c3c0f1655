source [file dirname [info script]]/strip_setup.tcl
source [file dirname [info script]]/spare_cells.tcl

load_strip_stage 3_2_scan_stitch
set block [ord::get_db_block]

# clusters on a grid over the core, each moved clear of the macros' halo
set core [$block getCoreArea]
lassign $::env(STRIP_SPARE_GRID) columns rows
set points [spare_grid [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $columns $rows]
place_spare_clusters $points $::env(STRIP_SPARE_MIX) $::env(STRIP_SPARE_FLAVOUR) $::env(STRIP_SPARE_TIE) clk \
  $::env(STRIP_MACRO_HALO) {} $::env(STRIP_SPARE_SEARCH)
global_connect
hold_spare_gates

save_strip_stage 3_3_spares
