# ------------------------------------------------------------------------------
# 4_scan.tcl
# Engine top scan flops
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_top

read_db $build/3_grid.odb

source flow/scan_swap.tcl
global_connect

write_db  $build/4_scan.odb
write_def $build/4_scan.def
