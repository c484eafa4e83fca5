# ------------------------------------------------------------------------------
# flat_arrivals.tcl
# Port register clock arrivals in the flat design
# ------------------------------------------------------------------------------

# The tables are each level's own run with the hand-off SDC (FLAT_*_TABLE)
# and its model in the wrapper (FLAT_*_MODEL).
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_BLOCK FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC
              FLAT_TOP_TABLE FLAT_BLOCK_TABLE FLAT_TOP_MODEL FLAT_BLOCK_MODEL FLAT_TOLERANCE FLAT_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The block's netlist and parasitics go to every instance of it in the top.
suppress_msg 1212
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $env(FLAT_TOP)]} {
    puts "MISS inputs: $env(FLAT_TOP) does not link"
    exit 1
}
set blocks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $env(FLAT_BLOCK)" *] {get_full_name $cell}]]
if {![llength $blocks]} {
    puts "MISS inputs: no instance of $env(FLAT_BLOCK) in $env(FLAT_TOP)"
    exit 1
}
read_spef $env(FLAT_TOP_SPEF)
foreach block $blocks {
    read_spef -path $block $env(FLAT_BLOCK_SPEF)
}
read_sdc $env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Port registers of each level
# ------------------------------------------------------------------------------

# The registers on port paths, by clock, the pin that their arrivals count
# from, and the figures, as a level's run listed them.
proc read_table {path} {
    set registers {}
    set roots {}
    set figures {}
    set source [open $path]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^register (\S+) (\S+)$} $line -> clock pin]} {
            dict lappend registers $clock $pin
        } elseif {[regexp {^arrival (\S+) .* early\s+(\S+) late\s+(\S+) from (\S+)$} $line -> clock early late root]} {
            dict set roots $clock $root
            dict set figures $clock [list $early $late]
        } elseif {[regexp {^internal (\S+)\s+early\s+(\S+) late\s+(\S+)$} $line -> clock early late]} {
            dict set figures $clock [list $early $late]
        }
    }
    close $source
    return [list $registers $roots $figures]
}

proc rising_arrival {pin clock} {
    with_output_to_variable ::arrival_report [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_report -> early late]} {
        puts "MISS arrivals: no rising arrival of $clock at [get_full_name $pin]"
        exit 1
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean early and late arrival at the pins, less the arrival at the root pins.
proc mean_arrival {pins clock roots root_clock} {
    set root_times [lmap pin $roots {rising_arrival $pin $root_clock}]
    set root_early [mean [lmap times $root_times {lindex $times 0}]]
    set root_late  [mean [lmap times $root_times {lindex $times 1}]]
    set times [lmap pin $pins {rising_arrival $pin $clock}]
    return [list [llength $pins] [expr {[mean [lmap time $times {lindex $time 0}]] - $root_early}] \
                 [expr {[mean [lmap time $times {lindex $time 1}]] - $root_late}]]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each level's registers count from the pin that its own run counted from, in
# the flat design a block's pin inside each instance.
proc level_arrivals {table prefix} {
    lassign [read_table $table] registers roots
    if {![dict size $registers] || ![dict exists $roots clk]} {
        puts "MISS inputs: no port register or clock root in $table"
        exit 1
    }
    set found {}
    dict for {clock names} $registers {
        set pins [get_pins [lmap name $names {string cat $prefix $name}]]
        dict set found $clock [lrange [mean_arrival $pins $clock [get_pins $prefix[dict get $roots clk]] clk] 1 2]
    }
    return $found
}

set flat_top [level_arrivals $env(FLAT_TOP_TABLE) ""]
set flat_blocks [lmap block $blocks {dict get [level_arrivals $env(FLAT_BLOCK_TABLE) $block/] clk}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc figure {times} {
    return [format "%7.1f %7.1f" {*}$times]
}

set out [open $env(FLAT_OUT) w]
puts $out "Clock arrival at the registers on port paths, from the level's clock pin, early and late, in ps"
puts $out [format "%-11s %-8s %15s %15s %15s" level clock "own run" model flat]
lassign [read_table $env(FLAT_TOP_TABLE)] - - own
lassign [read_table $env(FLAT_TOP_MODEL)] - - model
dict for {clock times} $flat_top {
    set model_times [expr {[dict exists $model $clock] ? [figure [dict get $model $clock]] : "(on clk)"}]
    puts $out [format "%-11s %-8s %15s %15s %15s" $env(FLAT_TOP) $clock [figure [dict get $own $clock]] \
        $model_times [figure $times]]
}
lassign [read_table $env(FLAT_BLOCK_TABLE)] - - own
lassign [read_table $env(FLAT_BLOCK_MODEL)] - - model
foreach block $blocks times $flat_blocks {
    puts $out [format "%-11s %-8s %15s %15s %15s  %s" $env(FLAT_BLOCK) clk [figure [dict get $own clk]] \
        [figure [dict get $model clk]] [figure $times] $block]
}
close $out
puts [exec cat $env(FLAT_OUT)]

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

# Each level's own run, which its model matches port by port, must give its
# port registers the clock arrival of the flat design, early and late, at
# every instance: a level that is timed against another clock than the flat
# design's hides hold misses at the level above.
set misses 0
proc judge {label own flat} {
    global misses
    set worst 0.0
    foreach a $own b $flat {
        set worst [expr {max($worst, abs($a - $b))}]
    }
    if {$worst > $::env(FLAT_TOLERANCE)} {
        incr misses
        puts [format "MISS arrival: %s %.2f ps from the flat design, limit %.2f ps" $label $worst $::env(FLAT_TOLERANCE)]
    } else {
        puts [format "PASS arrival: %s within %.2f ps of the flat design, limit %.2f ps" $label $worst $::env(FLAT_TOLERANCE)]
    }
}
lassign [read_table $env(FLAT_TOP_TABLE)] - - own
dict for {clock times} $flat_top {
    judge "$env(FLAT_TOP) $clock" [dict get $own $clock] $times
}
lassign [read_table $env(FLAT_BLOCK_TABLE)] - - own
foreach block $blocks times $flat_blocks {
    judge "$env(FLAT_BLOCK) clk at $block" [dict get $own clk] $times
}
if {$misses} {
    puts "Flat arrivals: $misses missed, $env(FLAT_OUT)"
    exit 1
}
puts "Flat arrivals: $env(FLAT_OUT)"
