# ------------------------------------------------------------------------------
# 5_cts.tcl
# MAC tile clock tree and repair at two corners
# ------------------------------------------------------------------------------

source flow/kit.tcl

set build build/wgrad_tile

# Setup is repaired at SS and hold at FF in one session. The kit has one set
# of wire values, so both corners take the same estimates.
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

# The clock routes on M4 to M6, and M5 gives its estimate.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT buffers alone, so that every branch tracks the same corner. The 65 clock
# gates of the accumulator and shadow banks stay, and their branches are
# balanced against the free registers. Repair after the tree can stop on
# clock nets that carry a non-default rule, so the tree takes none.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  BUFx16f_ASAP7_75t_L \
    -apply_ndr none

# ------------------------------------------------------------------------------
# Clock input buffer
# ------------------------------------------------------------------------------

# The clock enters by one buffer beside its pin, so that the chip's driver
# sees one input and a few microns of wire, the load that a timing model's
# plain pin capacitance stands for, rather than the wire to the tree's root.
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

# Port delays now count from the mean arrival at the registers, which the
# constraints find once the clock is propagated.
set ::clock_tree_built 1
read_sdc constraints/wgrad_tile_func.sdc

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# The wires are estimated after scan_en's case is lifted, since the
# estimator skips nets held by case analysis.
lift_scan_enable
estimate_parasitics -placement
repair_design

# A register-to-register stage in the tile may use 750 ps of the 833 ps
# period, so setup is repaired with the difference and some room for the
# routes. Buffers stay, so that each port keeps the buffer beside its pin,
# whose input is the load that the timing model gives the pin. Hold is
# repaired 18 ps above its limit, because flat timing at the top reads hold
# inside a tile some picoseconds worse than the tile's own run.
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
