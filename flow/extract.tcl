# ------------------------------------------------------------------------------
# extract.tcl
# Routed parasitics by the sign-off extraction
# ------------------------------------------------------------------------------

source flow/kit.tcl

# Layout by DEF
read_lef $env(KIT_TECH_LEF)
foreach lef [concat $env(KIT_CELL_LEFS) $env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)
set_kit_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(KIT_RCX_RULES)
write_spef $env(EXTRACT_SPEF)
