# ------------------------------------------------------------------------------
# 9_final.tcl
# Engine top final database and netlist
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $env(KIT_LIBS_[string toupper $corner]) $env(KIT_MACRO_LIBS_[string toupper $corner])] {
        read_liberty -corner $corner $lib
    }
}

read_db $build/8_eco.odb
set_kit_wires

# ------------------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------------------

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
