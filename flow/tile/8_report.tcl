# ------------------------------------------------------------------------------
# 8_report.tcl
# MAC tile final timing and cell report
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(KIT_LIBS_[string toupper $corner]) {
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
read_sdc constraints/wgrad_tile_func.sdc
read_corner_spef $build/final.spef

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report $build/final.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -corner ss -digits 1 >> $report
report_clock_skew -corner ff -hold -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -corner ss -from [all_registers] -to [all_registers] -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report

set block [ord::get_db_block]
set cells 0
set vt_cells [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr vt_cells $vt
    }
}

# Register fanout
set widest 0
set widest_name ""
foreach register [all_registers -cells] {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > $widest} {
            set widest $loads
            set widest_name [get_full_name $pin]
        }
    }
}

set summary [open $report a]
puts $summary "cells without fill and taps: $cells"
dict for {vt count} $vt_cells {
    puts $summary [format "cells of Vt %s: %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $summary "widest register fanout: $widest at $widest_name"
foreach corner {ss ff} {
    puts $summary [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts $summary "setup violators [sta::endpoint_violation_count max]"
puts $summary "hold violators [sta::endpoint_violation_count min]"
close $summary
