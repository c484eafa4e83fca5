# ------------------------------------------------------------------------------
# 3_grid.tcl
# Engine top power grid from rails to M9
# ------------------------------------------------------------------------------

source flow/kit.tcl
source flow/top/settings.tcl

set build build/wgrad_top

read_db $build/2_taps.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# First VDD strap offset for a phase
proc strap_offset {core_edge pitch width phase} {
    set centre [expr {$phase + ceil(($core_edge + $width / 2 - $phase) / $pitch) * $pitch}]
    return [format %.3f [expr {$centre - $core_edge}]]
}

set m9_offset  [strap_offset $core_x0 $m9_pitch $m9_width $m9_vdd_phase]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m8_offset  [strap_offset $core_y0 $m8_pitch $m8_width $m8_vdd_phase]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m5_spacing [expr {$m5_pitch / 2 - $m5_width}]

# Core grid, pins on M9
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.000
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Cut pitches on V6 and V8 keep the kit's via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Token buffer SRAMs, M4 pins
define_pdn_grid -name sram -macro -cells [list $buffer_master] \
    -voltage_domains CORE -halo [list $halo_pin_edge $halo_edge $halo_pin_edge $halo_edge]
add_pdn_connect -grid sram -layers {M4 M5}

# Block SRAMs, denser straps
define_pdn_grid -name block_sram -macro -cells [list $block_master] \
    -voltage_domains CORE -halo [list $halo_pin_edge $halo_edge $halo_pin_edge $halo_edge]
foreach {layer width pitch offset} $block_sram_straps {
    add_pdn_stripe -grid block_sram -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid block_sram -layers {M4 M5}
add_pdn_connect -grid block_sram -layers {M5 M6}
add_pdn_connect -grid block_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block_sram -layers {M7 M8}

# Tiles, M6 pins
define_pdn_grid -name tile -macro -cells [list $tile_master] \
    -voltage_domains CORE -halo [list $halo_pin_edge $halo_edge $halo_pin_edge $halo_edge]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# Bump feed points
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set half   [expr {$bump_pad / 2}]

proc straps_under {net x0 x1 y0 y1} {
    set centres {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set left   [expr {[$wire xMin] / double($::dbu)}]
            set right  [expr {[$wire xMax] / double($::dbu)}]
            set bottom [expr {[$wire yMin] / double($::dbu)}]
            set top    [expr {[$wire yMax] / double($::dbu)}]
            if {$left >= $x0 && $right <= $x1 && $bottom <= $y0 && $top >= $y1} {
                lappend centres [expr {($left + $right) / 2}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set sources {}
foreach {net offset} [list VDD $bump_vdd_offset VSS $bump_vss_offset] {
    set points {}
    for {set x $offset} {$x + $half <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y + $half <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
            foreach centre [straps_under $net [expr {$x - $half}] [expr {$x + $half}] \
                                [expr {$y - $half}] [expr {$y + $half}]] {
                foreach step {-6 -2 2 6} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step}]]
                }
            }
        }
    }
    dict set sources $net $points
    puts "Feed points of $net: [llength $points]"
}

set channel [open $build/feed_points.toml w]
puts $channel "# M9 feed points under the bumps, written by flow/top/3_grid.tcl"
puts $channel "\[power\]"
dict for {net points} $sources {
    puts $channel "sources.$net = \[\n    [join $points ",\n    "]\n\]"
}
close $channel

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/3_grid.odb
write_def $build/3_grid.def
