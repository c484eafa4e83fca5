# ------------------------------------------------------------------------------
# 8_extract.tcl
# MAC tile parasitics for its views and the hand-off
# ------------------------------------------------------------------------------

# The timing views of the tile, which the top is built and signed off with,
# must give the tile's port timing as the sign-off extraction does, within
# 5 ps. This stage extracts the final database with OpenROAD's extractor and
# the kit's rules and cut resistances, as the sign-off run extracts it, and
# writes final.spef. One extraction serves every corner: the kit has one set
# of rules.

source flow/kit.tcl

set build build/wgrad_tile

# The layout comes in by its DEF, which every release of the extractor reads.
read_lef $env(KIT_TECH_LEF)
foreach lef $env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $build/final.def
set_kit_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(KIT_RCX_RULES)
write_spef $build/final.spef
