# ------------------------------------------------------------------------------
# 5_report.tcl
# ECO top timing, clock budgets and new paths
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/eco

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $env(KIT_LIBS_[string toupper $corner]) $env(KIT_MACRO_LIBS_[string toupper $corner])] {
        read_liberty -corner $corner $lib
    }
}

read_db $build/final.odb
set_kit_wires

read_corner_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/wgrad_top_func.sdc
read_corner_spef $build/final.spef

source flow/top/clock_report.tcl

set block [ord::get_db_block]
set channel [open $build/2_place_cells.txt]
set new_cells [split [string trim [read $channel]] "\n"]
close $channel

# ------------------------------------------------------------------------------
# Clock arrivals of the new registers
# ------------------------------------------------------------------------------

# Each new register against the mean of the registers of its own clock, at
# SS and FF, beside the clock budgets of the whole top
set report [open $build/final.rpt w]
report_slack $report
report_clock_budgets $report

set config [register_clock_pins cfg_clk]
set clk_pins [lmap pin [register_clock_pins clk] {expr {$pin in $config ? [continue] : $pin}}]
foreach corner {ss ff} {
    set mean(clk)     [lindex [spread [lmap pin $clk_pins {rise_arrival $pin $corner clk}]] 2]
    set mean(cfg_clk) [lindex [spread [lmap pin $config {rise_arrival $pin $corner cfg_clk}]] 2]
    foreach name $new_cells {
        set inst [$block findInst $name]
        if {![[$inst getMaster] isSequential]} continue
        set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        set clock [expr {$pin in $config ? "cfg_clk" : "clk"}]
        set arrival [rise_arrival $pin $corner $clock]
        puts $report [format "%s new register %s: %s arrival %.1f ps, %+.1f ps from the mean of its clock (%.1f)" \
            $corner $name $clock $arrival [expr {$arrival - $mean($clock)}] $mean($clock)]
    }
}

# ------------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------------

# Paths through any new cell, worst first, setup at SS and hold at FF
set through [get_cells $new_cells]
foreach {kind corner} {max ss min ff} {
    with_output_to_variable text {report_checks -path_delay $kind -scene $corner -through [get_pins -of_objects $through] -format slack_only -digits 1}
    puts $report "new paths, [expr {$kind eq "max" ? "setup" : "hold"}] at [string toupper $corner]:"
    puts $report [string trim $text]
}
close $report
report_checks -path_delay max -scene ss -through [get_pins -of_objects $through] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/final.rpt
report_checks -path_delay min -scene ff -through [get_pins -of_objects $through] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/final.rpt

report_slack
