# ------------------------------------------------------------------------------
# 9_final.tcl
# Engine top final database, netlist, parasitics and report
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
# Hand-off views
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# Both corners read the one extraction, as at sign-off.
extract_parasitics -ext_model_file $env(KIT_RCX_RULES)
write_spef $build/final.spef

# The port budgets' reference register is chosen when the constraints are
# read, so they are read once the wires are annotated, and the parasitics are
# then annotated again for the ports' loads.
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

source flow/top/clock_report.tcl

set report $build/final.rpt
set channel [open $report w]
report_slack $channel
report_clock_budgets $channel
close $channel
report_checks -path_delay max -scene ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scene ff -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_slack
report_design_area
