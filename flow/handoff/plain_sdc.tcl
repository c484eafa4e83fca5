# ------------------------------------------------------------------------------
# plain_sdc.tcl
# Stand-alone SDC of one mode and corner
# ------------------------------------------------------------------------------

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF
              HANDOFF_SDC HANDOFF_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set level  $env(HANDOFF_LEVEL)
set mode   $env(HANDOFF_MODE)
set corner $env(HANDOFF_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

suppress_msg 1212
foreach lib $env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $env(HANDOFF_NETLIST)
if {![link_design $level]} {
    puts "MISS inputs: $level does not link"
    exit 1
}
read_spef $env(HANDOFF_SPEF)

# Own constraints with the tree built
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)

set written $env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 4 $written

# ------------------------------------------------------------------------------
# Reference arrivals
# ------------------------------------------------------------------------------

# Rising arrival, early and late, ps
proc rising_arrival {pin clock} {
    with_output_to_variable ::arrival_report [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_report -> early late]} {
        puts "MISS reference: no rising arrival of $clock at [get_full_name $pin]"
        exit 1
    }
    return [dict create min $early max $late]
}

# A port delay with a reference pin counts from that register's clock
# arrival, late for -max and early for -min. A generated clock already carries
# its source latency, so only the part below its source pin is added.
proc reference_arrival {pin clock side} {
    global arrivals latencies
    if {![dict exists $arrivals $pin $clock]} {
        set object [get_clocks $clock]
        if {[get_property $object is_generated] && ![dict exists $latencies $clock]} {
            set source [lindex [get_property $object sources] 0]
            dict set latencies $clock [dict merge [rising_arrival $source $clock] \
                [dict create pin [get_full_name $source]]]
        }
        dict set arrivals $pin $clock [rising_arrival [get_pins $pin] $clock]
    }
    set below 0.0
    if {[dict exists $latencies $clock]} {
        set below [dict get $latencies $clock $side]
    }
    return [expr {[dict get $arrivals $pin $clock $side] - $below}]
}
set arrivals  {}
set latencies {}

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------

# Reference delays as plain values. A line that sets -min and -max together
# is split, because the two count from different arrivals.
proc plain_lines {line} {
    if {![regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> command direction value before pin after]} {
        return [list $line]
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
        puts "MISS rewrite: no clock in: $line"
        exit 1
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set sides [lmap side {min max} {expr {[string match "*-$side *" " $before"] ? $side : [continue]}}]
    if {![llength $sides]} {
        set sides {min max}
    }
    set lines {}
    foreach side $sides {
        set flags [string map {"-min " "" "-max " ""} $before]
        set plain [expr {$value + $sign * [reference_arrival $pin $clock $side]}]
        lappend lines [format "%s %.4f %s-%s %s" $command $plain $flags $side $after]
    }
    return $lines
}

set source [open $written]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
file delete $written

set kept {}
set changed 0
foreach line $lines {
    if {[string match "#*" $line]} continue
    set plain [plain_lines $line]
    if {$plain ne [list $line]} {
        incr changed
    }
    lappend kept {*}$plain
}
if {[llength [lsearch -all $kept "*-reference_pin*"]]} {
    puts "MISS rewrite: a reference pin is left"
    exit 1
}

# ------------------------------------------------------------------------------
# Held test enables
# ------------------------------------------------------------------------------

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1. Such an enable (test_mode at the divider's gate) is set to 0
# instead, which passes the clock with the same arcs. An enable on scan_en
# stays free, to keep its paths timed.
set gate_enables {}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
foreach pin [get_pins -quiet -of_objects $gates -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend gate_enables $pin
    }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set out [open $env(HANDOFF_OUT) w]
puts $out "# [file tail $env(HANDOFF_OUT)]"
puts $out "# $level, mode $mode, corner $corner, from [file tail $env(HANDOFF_SDC)] on the final netlist and parasitics"
puts $out "#"
puts $out "# Port delays count from the clock's arrival at a register near the mean of its registers."
puts $out "# Each is written as a plain value, which holds at this corner alone:"
dict for {pin clocks} $arrivals {
    dict for {clock times} $clocks {
        puts $out [format "#   %-8s %9.4f ps early, %9.4f ps late, at %s" $clock \
            [dict get $times min] [dict get $times max] $pin]
    }
}
dict for {clock times} $latencies {
    puts $out [format "# source latency of %s: %.4f ps early, %.4f ps late, at %s" $clock \
        [dict get $times min] [dict get $times max] [dict get $times pin]]
}
if {[dict size $latencies]} {
    puts $out "# The own run credits the spread of a source latency back, so a delay moved onto the master clock"
    puts $out "# counts from the edge that the register inside sees: an input's -max delay adds the early"
    puts $out "# latency and its -min delay the late one; an output's -max delay takes off the late latency"
    puts $out "# and its -min delay the early one."
}
puts $out ""
puts $out [join $kept "\n"]
if {[llength $gate_enables]} {
    puts $out ""
    puts $out "# The timer passes no rising edge through a clock gate whose test enable is held at 1."
    puts $out "# The enables are given 0, which lets the clock through as the held enable does."
    foreach pin $gate_enables {
        puts $out "set_case_analysis 0 \[get_pins {[get_full_name $pin]}\]"
    }
}
close $out

puts "Plain SDC of $level, $mode, $corner: $changed port delays rewritten, [dict size $arrivals] reference registers, [llength $gate_enables] test enables, $env(HANDOFF_OUT)"
