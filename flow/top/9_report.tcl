# ------------------------------------------------------------------------------
# 9_report.tcl
# Engine top final timing and clock report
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

read_db $build/final.odb
set_kit_wires

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints are read after the wires, because the port budgets'
# reference register is chosen then. The wires are then read again for the
# ports' loads.
read_corner_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
read_corner_spef $build/final.spef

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
