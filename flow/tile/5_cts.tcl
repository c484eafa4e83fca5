# ------------------------------------------------------------------------------
# 5_cts.tcl
# MAC tile clock tree and repair at two corners
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

# Corners
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(KIT_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

read_db $build/3_place.odb
read_sdc constraints/wgrad_tile_func.sdc
set_kit_wires
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock estimated on M5
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair after the tree can stop on clock nets that carry a non-default rule,
# so the tree takes none.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  BUFx16f_ASAP7_75t_L \
    -apply_ndr none

# ------------------------------------------------------------------------------
# Clock input buffer
# ------------------------------------------------------------------------------

# The clock enters by one buffer beside its pin, so that the chip's driver
# sees the load that the timing model's pin capacitance stands for.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clock_pin  [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set core       [$block getCoreArea]
set clock_x    [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set clock_y    [expr {[$core yMax] / double($dbu) - 1.0}]
insert_buffer -net clk -buffer_cell BUFx6f_ASAP7_75t_L -location [list $clock_x $clock_y] \
    -buffer_name clk_input -net_name clk_input

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port delays count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/wgrad_tile_func.sdc

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# scan_en's case is lifted before the wires are estimated, because the
# estimator skips nets held by case analysis.
lift_scan_enable
estimate_parasitics -placement
repair_design

# Setup margin covers the 83 ps between the 750 ps stage limit and the
# period, plus room for the routes. Hold takes 18 ps, because flat timing at
# the top reads hold inside a tile a few picoseconds worse. Buffers stay, to
# keep each port's buffer beside its pin.
repair_timing -setup -hold -setup_margin 95 -hold_margin 18 -skip_pin_swap -skip_buffer_removal
hold_scan_enable
detailed_placement
check_placement
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/5_cts.odb
write_def $build/5_cts.def

estimate_parasitics -placement

set report $build/5_cts_timing.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report

set summary [open $report a]
puts $summary "setup violators [sta::endpoint_violation_count max]"
puts $summary "hold violators [sta::endpoint_violation_count min]"
close $summary
