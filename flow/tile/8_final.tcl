# ------------------------------------------------------------------------------
# 8_final.tcl
# MAC tile final database and netlist
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(KIT_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

read_db $build/7_eco.odb
set_kit_wires

# ------------------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------------------

write_db  $build/final.odb
write_def $build/final.def

# Netlist without fill and taps
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $build/final.v
