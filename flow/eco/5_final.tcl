# ------------------------------------------------------------------------------
# 5_final.tcl
# ECO top final database and netlist
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/eco

read_kit_libraries ss
read_db $build/4_repair.odb
set_kit_wires

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
