# ------------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ------------------------------------------------------------------------------

# Run from the repository root as: gatesyn tools/synth.tcl LEVEL
# LEVEL is wgrad_tile or wgrad_top. The kit and macro views come from the
# variables that flow/kit.mk and the Makefile export. SYNTH_BUILD and
# SYNTH_RTL move the build folder and the module folder, for a patched copy
# of the RTL.

set top   [lindex $argv 0]
set build build/$top
set rtl   rtl
if {[info exists env(SYNTH_BUILD)] && $env(SYNTH_BUILD) ne ""} {
    set build $env(SYNTH_BUILD)
}
if {[info exists env(SYNTH_RTL)] && $env(SYNTH_RTL) ne ""} {
    set rtl $env(SYNTH_RTL)
}

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The LVT logic library comes first, since it sets the units (ps, fF). Macro
# views are in ns and pF and come last.
foreach lib $env(KIT_LIBS_SS) {
    read_liberty $lib
}
if {[info exists env(KIT_MACRO_LIBS_SS)]} {
    foreach lib $env(KIT_MACRO_LIBS_SS) {
        read_liberty $lib
    }
}

read_lef $env(KIT_TECH_LEF)
foreach lef $env(KIT_CELL_LEFS) {
    read_lef $lef
}

# Scan flops come in by the scan swap after the floorplan, and the only clock
# gates are those that the RTL instantiates.
set_dont_use $env(KIT_DONT_USE)
set_dont_use {SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The file list names the package and the level's own module. Every other
# module is found by name in the module folder, one module per file.
set sources {}
foreach line [split [read [open $build/rtl.f]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}

if {$top eq "wgrad_top"} {
    read_rtl -top $top -library_dir $rtl -blackbox wgrad_tile {*}$sources
} else {
    read_rtl -top $top -library_dir $rtl {*}$sources
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep the names, count and polarity of the RTL, so that the register
# check of sign-off and the equivalence proof can pair them. Registers with more
# than 31 readers are copied: the scan chain adds one SI to each, and no
# register may drive more than 32 sinks. Many datapath registers have no reset,
# and -unreset lets those be copied too. A copy may power up unlike its source,
# which the first clocks of a reset flush.
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity
set_register_copies -max_fanout 31

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# No stage of the tile may take more than 90% of the period, so its synthesis
# aims at that share.
if {$top eq "wgrad_tile"} {
    set_layout_estimate -figures {aim 0.9}
}

synthesize -stages $build/stages
write_hints $build/hints

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $build/synth.v
report_results > $build/synth_results.rpt
report_cell_usage > $build/synth_cells.rpt
report_estimate -path_count 4 > $build/synth_estimate.rpt
report_checks -from [all_registers] -to [all_registers] -digits 1 > $build/synth_reg2reg.rpt
report_checks -path_count 20 -format end -digits 1 > $build/synth_ends.rpt
