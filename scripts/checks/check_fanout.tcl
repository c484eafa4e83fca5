# ------------------------------------------------------------------------------
# check_fanout.tcl
# Register fanout of a placed or routed level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set sink_limit 32

# A buffer tree would meet the limit without a single copied register, so
# sinks are counted through buffers and inverters, up to the first cell that
# is neither. Every input pin and output port there counts as one sink.
#
# A tile output leaves from a register of the tile, so in the top it counts as
# a register output, with the tile's own sink (its port buffer) counted by the
# tile's run.
set register_macros {wgrad_tile}
set clock_gate_pattern ICG*
set scan_in_pin        SI

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set misses 0
set passes 0

proc pass {group text} {
    incr ::passes
    puts "PASS $group: $text"
}

proc miss {group text} {
    incr ::misses
    puts "MISS $group: $text"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_LIBS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set level $env(CHECK_LEVEL)

suppress_message STA 1212
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "MISS inputs: the DEF holds [$block getName], not $level"
    exit 1
}

# ------------------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------------------

# Buffers and inverters are taken from the Liberty functions. A standard cell
# without a Liberty view stops the check, because its role is unknown.
set roles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $roles $name]} continue
    if {[$master isBlock]} {
        dict set roles $name [expr {$name in $register_macros ? "register_macro" : "macro"}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        dict set roles $name physical
        continue
    }
    set lib_cell [sta::find_liberty_cell $name]
    if {$lib_cell eq "NULL" || $lib_cell eq ""} {
        puts "MISS inputs: no Liberty view of $name"
        exit 1
    }
    if {[string match $clock_gate_pattern $name]} {
        dict set roles $name clock_gate
    } elseif {[$master isSequential]} {
        dict set roles $name register
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set roles $name repeater
    } else {
        dict set roles $name logic
    }
}

proc role_of {inst} {
    return [dict get $::roles [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Sink counts
# ------------------------------------------------------------------------------

# Sinks of one net, through repeaters. Returns the sink count, the number of
# repeaters passed and how many of the sinks are scan inputs.
proc count_sinks {net driver} {
    set sinks 0
    set repeaters 0
    set scan 0
    set pending [list [list $net $driver]]
    set seen [dict create [$net getId] 1]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net driver
        incr sinks [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[role_of $inst] ne "repeater"} {
                incr sinks
                if {[[$iterm getMTerm] getName] eq $::scan_in_pin && [role_of $inst] eq "register"} {
                    incr scan
                }
                continue
            }
            incr repeaters
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getId]]} continue
                dict set seen [$next getId] 1
                lappend pending [list $next $output]
            }
        }
    }
    return [list $sinks $repeaters $scan]
}

set counts {}
set direct_worst {0 none}
set drivers 0
foreach inst [$block getInsts] {
    if {[role_of $inst] ni {register register_macro}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr drivers
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend counts [list $pin {*}[count_sinks $net $iterm]]
        set direct [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$direct > [lindex $direct_worst 0]} {
            set direct_worst [list $direct $pin]
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

puts "Fanout check of $level, [file tail $env(CHECK_DEF)]"

if {!$drivers} {
    miss fanout "no register output found"
} else {
    set counts [lsort -integer -decreasing -index 1 $counts]
    lassign [lindex $counts 0] worst_pin worst_sinks worst_repeaters worst_scan
    set over [lmap entry $counts {expr {[lindex $entry 1] > $sink_limit ? $entry : [continue]}}]

    set functional [tcl::mathfunc::max {*}[lmap entry $counts {expr {[lindex $entry 1] - [lindex $entry 3]}}]]
    puts [format "     register outputs: %d, direct net fanout at most %d (%s), at most %d sinks apart from scan inputs" \
        $drivers [lindex $direct_worst 0] [lindex $direct_worst 1] $functional]
    set text [format "worst register output %s drives %d sinks (%d scan inputs) through %d buffers and inverters, limit %d" \
        $worst_pin $worst_sinks $worst_scan $worst_repeaters $sink_limit]
    if {[llength $over]} {
        miss fanout $text
        foreach entry [lrange $over 1 10] {
            lassign $entry pin sinks repeaters scan
            miss fanout "$pin drives $sinks sinks ($scan scan inputs, $repeaters buffers and inverters)"
        }
        if {[llength $over] > 11} {
            miss fanout "and [expr {[llength $over] - 11}] more register outputs over $sink_limit sinks"
        }
    } else {
        pass fanout $text
    }
}

puts "Fanout check of $level: $passes passed, $misses missed"
exit [expr {$misses ? 1 : 0}]
