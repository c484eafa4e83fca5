# ------------------------------------------------------------------------------
# 9_views.tcl
# MAC tile abstract and timing models for the top
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build  build/wgrad_tile
set corner [string tolower $env(KIT_CORNER)]

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output.
read_kit_libraries $corner
read_db $build/final.odb

# The models come from the functional constraints without set_driving_cell,
# which would put the clock port's driver into every arc.
set source [open constraints/wgrad_tile_func.sdc]
set lines  [split [read $source] "\n"]
close $source
set kept [open $build/views_func_$corner.sdc w]
puts $kept [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $kept

set ::clock_tree_built 1
read_sdc $build/views_func_$corner.sdc
set_kit_wires
read_spef $build/final.spef

# Model timing hook
if {[info exists env(MODEL_TIMING)] && $env(MODEL_TIMING) ne ""} {
    source $env(MODEL_TIMING)
}

write_timing_model -library_name wgrad_tile_$corner -cell_name wgrad_tile $build/wgrad_tile_$corner.lib

# Routing blockage over the die
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/wgrad_tile.lef
}
