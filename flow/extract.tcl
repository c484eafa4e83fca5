# ------------------------------------------------------------------------------
# extract.tcl
# Routed parasitics by the sign-off extraction
# ------------------------------------------------------------------------------

# OpenROAD's extractor with the kit's rules and cut resistances, as the
# sign-off run extracts. The router's own extraction reads 5 to 9% more
# capacitance, so every stage that repairs or reports on routed wires reads
# this one. One extraction serves every corner: the kit has one set of rules.

source flow/kit.tcl

# The layout comes in by its DEF, which every release of the extractor reads.
read_lef $env(KIT_TECH_LEF)
foreach lef [concat $env(KIT_CELL_LEFS) $env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)
set_kit_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(KIT_RCX_RULES)
write_spef $env(EXTRACT_SPEF)
