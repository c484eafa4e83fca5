# ------------------------------------------------------------------------------
# clock_report.tcl
# Engine top clock budgets and slack by corner
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Worst slack of a corner, ps
proc worst_slack {kind corner} {
    with_output_to_variable text [list report_checks -path_delay $kind -scene $corner -format slack_only -digits 3]
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
    if {![llength $slacks]} {
        error "no $kind slack at $corner in: $text"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc report_slack {{channel stdout}} {
    foreach corner {ss ff} {
        puts $channel [format "%s setup %.1f ps, hold %.1f ps" $corner [worst_slack max $corner] [worst_slack min $corner]]
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising arrival, mid or late, ps
proc rise_arrival {pin corner clock {which mid}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {$which eq "late" ? $late : ($early + $late) / 2}]
}

proc rise_slew {pin} {
    return [get_property $pin slew_max_rise]
}

# Quoted Liberty list after a position
proc quoted_list {text from} {
    set open  [string first "\"" $text $from]
    set close [string first "\"" $text [expr {$open + 1}]]
    return [split [string map {" " ""} [string range $text [expr {$open + 1}] [expr {$close - 1}]]] ,]
}

# Tile clock latency at a slew, min and max
proc tile_latency {corner slew} {
    global env tile_master
    foreach lib $env(KIT_MACRO_LIBS_[string toupper $corner]) {
        if {[string match *${tile_master}_* [file tail $lib]]} {
            set path $lib
        }
    }
    if {![info exists ::liberty_text($path)]} {
        set channel [open $path]
        set ::liberty_text($path) [read $channel]
        close $channel
    }
    set text $::liberty_text($path)
    set result {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
        if {$at < 0} {
            error "no ${kind}_clock_tree_path arc in $path"
        }
        set values   [quoted_list $text [string first "values(" $text $at]]
        set rise     [string first "cell_rise(" $text $at]
        set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
        set defined  [string first "lu_table_template($template)" $text]
        set slews    [quoted_list $text [string first "index_1(" $text $defined]]
        set value [lindex $values end]
        for {set i 0} {$i < [llength $slews] - 1} {incr i} {
            set low  [lindex $slews $i]
            set high [lindex $slews [expr {$i + 1}]]
            if {$slew <= $high || $i == [llength $slews] - 2} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set value [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# The SRAMs' Liberty views do not mark them as macros, so they are left out
# by their cells.
proc register_clock_pins {clock} {
    global buffer_master block_master tile_master
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[get_property $cell ref_name] in [list $buffer_master $block_master $tile_master]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Registers on port paths
proc port_register_pins {} {
    set cells {}
    foreach port [all_inputs -no_clocks] {
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            dict set cells [get_full_name $cell] $cell
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            dict set cells [get_full_name $cell] $cell
        }
    }
    set pins {}
    dict for {name cell} $cells {
        if {$name eq "" || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin ne ""} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc report_clock_budgets {{channel stdout}} {
    global buffer_master block_master tile_master
    set config    [register_clock_pins cfg_clk]
    set registers [lmap pin [register_clock_pins clk] {expr {$pin in $config ? [continue] : $pin}}]
    set ports     [port_register_pins]
    set srams     [get_pins -of_objects [get_cells -filter "ref_name == $buffer_master || ref_name == $block_master"] -filter "name =~ *clk"]
    set tiles     {}
    foreach cell [get_cells -filter "ref_name == $tile_master"] {
        lappend tiles [list [get_full_name $cell] [get_pins -of_objects $cell -filter "name == clk"]]
    }
    set tiles [lmap entry [lsort -dictionary -index 0 $tiles] {lindex $entry 1}]
    puts $channel "clock buffers: [clock_buffer_count]"

    set figures {}
    foreach corner {ss ff} {
        set top {}
        foreach pin $registers {
            dict set top [get_full_name $pin] [rise_arrival $pin $corner clk]
        }
        lassign [spread [dict values $top]] low high mean
        puts $channel [format "%s clk registers: %d, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" \
            $corner [dict size $top] $low $high $mean [expr {$high - $low}]]

        set config_arrivals {}
        foreach pin $config {
            dict set config_arrivals [get_full_name $pin] [rise_arrival $pin $corner cfg_clk]
        }
        lassign [spread [dict values $config_arrivals]] low high config_mean
        puts $channel [format "%s cfg_clk registers: %d, arrival %.1f to %.1f ps, mean %.1f" \
            $corner [dict size $config_arrivals] $low $high $config_mean]

        # Each against its own clock's mean
        set worst 0.0
        set worst_pin ""
        foreach pin $ports {
            set name [get_full_name $pin]
            if {[dict exists $top $name]} {
                set gap [expr {[dict get $top $name] - $mean}]
            } elseif {[dict exists $config_arrivals $name]} {
                set gap [expr {[dict get $config_arrivals $name] - $config_mean}]
            } else {
                continue
            }
            if {abs($gap) > abs($worst)} {
                set worst $gap
                set worst_pin $name
            }
        }
        puts $channel [format "%s port registers: %d, farthest from the mean of their clock %+.1f ps (%s)" \
            $corner [llength $ports] $worst $worst_pin]
        dict set figures $corner ports [expr {abs($worst)}]

        set sram_late [lmap pin $srams {rise_arrival $pin $corner clk late}]
        set sram_gaps [lmap pin $srams {expr {[rise_arrival $pin $corner clk] - $mean}}]
        lassign [spread $sram_gaps] low high
        puts $channel [format "%s SRAM clock pins: %d, %+.1f to %+.1f ps from the register mean" \
            $corner [llength $srams] $low $high]

        set tile_arrivals {}
        set inner_low  {}
        set inner_high {}
        foreach pin $tiles {
            set arrival [rise_arrival $pin $corner clk]
            set late    [rise_arrival $pin $corner clk late]
            lassign [tile_latency $corner [rise_slew $pin]] inner_min inner_max
            lappend tile_arrivals $arrival
            lappend inner_low  [expr {$late + $inner_min}]
            lappend inner_high [expr {$late + $inner_max}]
            set tap   [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
            puts $channel [format "%s tile %s: pin %.1f ps, own latency %.1f to %.1f, registers %.1f to %.1f, tap %s with %d load(s)" \
                $corner [get_full_name [$pin instance]] $arrival $inner_min $inner_max \
                [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}] [get_full_name $tap] $loads]
        }
        set adjacent 0.0
        foreach left [lrange $tile_arrivals 0 end-1] right [lrange $tile_arrivals 1 end] {
            set adjacent [expr {max($adjacent, abs($right - $left))}]
        }
        puts $channel [format "%s adjacent tiles: largest step %.1f ps" $corner $adjacent]
        dict set figures $corner adjacent $adjacent

        # Late arrivals, as flat timing counts them
        set top_late [lmap pin $registers {rise_arrival $pin $corner clk late}]
        lassign [spread [concat $top_late $sram_late $inner_low $inner_high]] low high
        puts $channel [format "%s skew across the hierarchy: %.1f ps (late arrivals at the registers of the top and of the tiles and at the SRAM clock pins, %.1f to %.1f)" \
            $corner [expr {$high - $low}] $low $high]
        dict set figures $corner hierarchy [expr {$high - $low}]
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

# Stop on a miss at either corner
proc check_clock_budgets {figures} {
    global clock_skew_limit port_skew_limit adjacent_skew_limit
    set limits [dict create hierarchy $clock_skew_limit ports $port_skew_limit adjacent $adjacent_skew_limit]
    set names  [dict create hierarchy "skew across the hierarchy" ports "port registers from their mean" \
                            adjacent "step between adjacent tiles"]
    set misses 0
    dict for {corner values} $figures {
        dict for {kind value} $values {
            if {$value > [dict get $limits $kind]} {
                puts [format "CLOCK BUDGET MISS %s: %s %.1f ps, limit %.1f ps" $corner [dict get $names $kind] \
                    $value [dict get $limits $kind]]
                incr misses
            }
        }
    }
    if {$misses} {
        puts "The clock tree breaks $misses clock budget(s); the stage stops."
        exit 1
    }
    puts "Clock budgets met at SS and FF."
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Clock buffers behind clk
proc clock_buffer_count {} {
    set block [ord::get_db_block]
    set nets  [list [[$block findBTerm clk] getNet]]
    set count 0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                incr count
            } elseif {![string match ICG* [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}
