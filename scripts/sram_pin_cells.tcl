# ------------------------------------------------------------------------------
# sram_pin_cells.tcl
# Cells, slews and loads at the SRAM pins
# ------------------------------------------------------------------------------

foreach name {PINS_LIBS PINS_NETLIST PINS_SPEF PINS_SDC PINS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS SRAM pins: $name is not set"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

suppress_msg 1212
foreach lib $env(PINS_LIBS) {
    read_liberty $lib
}
read_verilog $env(PINS_NETLIST)
link_design wgrad_top
read_spef $env(PINS_SPEF)
set clock_tree_built 1
read_sdc $env(PINS_SDC)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc net_load {net} {
    sta::with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
    if {![regexp {Total capacitance: *([0-9.e+]+)(-([0-9.e+]+))?} $text -> low - high]} {
        puts "MISS SRAM pins: no load on [get_full_name $net]"
        exit 1
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Each SRAM input gives its driver, at the driver's slowest input slew and the
# load of the net. Each SRAM output gives each cell that it drives, at the
# slew on that cell's pin and the load of the cell's own output.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_* || ref_name =~ fakeregfile_*"]
if {![llength $srams]} {
    puts "MISS SRAM pins: no SRAM in wgrad_top"
    exit 1
}
set out [open $env(PINS_OUT) w]
puts $out [join {place sram pin cell cell_pin slew_ps load_ff} \t]
set rows 0
set clock_pins 0
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]]} {
            incr clock_pins
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue

        if {[get_property $pin direction] eq "input"} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[string match TIE* [get_property $cell ref_name]]} continue
                set slew 0
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    set slew [expr {max($slew, [get_property $input slew_max])}]
                }
                puts $out [join [list drives [get_property $sram ref_name] [get_property $pin lib_pin_name] \
                                     [get_property $cell ref_name] [get_property $driver lib_pin_name] \
                                     $slew [net_load $net]] \t]
                incr rows
            }
        } else {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set output [get_pins -of_objects $cell -filter "direction == output"]
                if {[llength $output] != 1} continue
                puts $out [join [list takes [get_property $sram ref_name] [get_property $pin lib_pin_name] \
                                     [get_property $cell ref_name] [get_property $load lib_pin_name] \
                                     [get_property $load slew_max] [net_load [get_nets -of_objects $output]]] \t]
                incr rows
            }
        }
    }
}
close $out
puts "SRAM pins: $rows cell rows at [llength $srams] SRAMs, $clock_pins clock pins left out, in $env(PINS_OUT)"
