# ------------------------------------------------------------------------------
# 2_scan.tcl
# MAC tile scan flops
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

read_db $build/2_1_power.odb

source flow/scan_swap.tcl
global_connect

write_db  $build/2_2_scan.odb
write_def $build/2_2_scan.def
