# ------------------------------------------------------------------------------
# check_stages.tcl
# Register-to-register stage use inside the tile
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# A stage's use is its data arrival, the capture register's setup and the
# clock uncertainty, less the capture clock's latency: the period less the
# slack, for a path within one cycle of clk.
set stage_limit_ps 750.0
set listed_paths   10

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# CHECK_SPEF, where given, holds the routed parasitics; placement estimates
# stand in without it. CHECK_CLOCK_TREE = 1 marks a database with a built
# tree, whose clocks are then propagated by the constraints.
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC KIT_WIRE_RC} {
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

if {[[ord::get_db_block] getName] ne $level} {
    puts "MISS inputs: the DEF holds [[ord::get_db_block] getName], not $level"
    exit 1
}

set clock_tree_built [expr {[info exists env(CHECK_CLOCK_TREE)] && $env(CHECK_CLOCK_TREE) eq "1"}]
read_sdc $env(CHECK_SDC)
source $env(KIT_WIRE_RC)

if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    read_spef $env(CHECK_SPEF)
    set parasitics "[file tail $env(CHECK_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

set registers_from [all_registers -clock_pins]
set registers_to   [all_registers -data_pins]
if {![llength $registers_from] || ![llength $registers_to]} {
    puts "MISS stages: no registers found"
    exit 1
}

set ends [find_timing_paths -from $registers_from -to $registers_to -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    puts "MISS stages: no constrained register-to-register path"
    exit 1
}

# Each endpoint's worst path, in ps.
set stages {}
foreach end $ends {
    set edge    [$end target_clk_edge]
    set capture [ps [expr {[sta::ClockEdge_time $edge] + [sta::Clock_period [sta::ClockEdge_clock $edge]]}]]
    set slack   [ps [$end slack]]
    set use     [expr {$capture - $slack}]
    lappend stages [list $use [ps [$end data_arrival_time]] [ps [$end margin]] $capture $end \
        [ps [$end target_clk_delay]]]
}
set stages [lsort -real -decreasing -index 0 $stages]

# The path's pins run from the endpoint back to the clock source, and the
# launching register is the first clock pin on the way.
proc path_ends {end} {
    set endpoint [get_full_name [$end pin]]
    set startpoint ""
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} {
            set startpoint [get_full_name $pin]
        }
    }
    return [list $startpoint $endpoint]
}
set over [lmap stage $stages {expr {[lindex $stage 0] > $stage_limit_ps ? $stage : [continue]}}]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

puts "Stage check of $level, [file tail $env(CHECK_DEF)] with $parasitics, [expr {$clock_tree_built ? "propagated" : "ideal"}] clocks"

# Arrival counts from the clock source, so with a built tree it holds the
# launch latency, and the capture latency is taken off.
lassign [lindex $stages 0] use arrival setup capture end capture_latency
lassign [path_ends $end] startpoint endpoint
set rest [expr {$use - $arrival - $setup + $capture_latency}]
set text [format "worst stage %.1f ps of %.0f (%.1f%%): arrival %.1f, setup %.1f, uncertainty net of pessimism removal %.1f, less capture clock %.1f, from %s to %s; limit %.0f ps" \
    $use $capture [expr {100 * $use / $capture}] $arrival $setup $rest $capture_latency \
    $startpoint $endpoint $stage_limit_ps]
puts [format "     register endpoints timed: %d" [llength $stages]]
if {[llength $over]} {
    puts "MISS stages: $text"
    foreach stage [lrange $over 1 $listed_paths] {
        lassign $stage use arrival setup capture end
        lassign [path_ends $end] startpoint endpoint
        puts [format "MISS stages: %.1f ps from %s to %s" $use $startpoint $endpoint]
    }
    if {[llength $over] > $listed_paths + 1} {
        puts "MISS stages: and [expr {[llength $over] - $listed_paths - 1}] more endpoints over $stage_limit_ps ps"
    }
    puts "Stage check of $level: [llength $over] endpoints over the limit"
    exit 1
}
puts "PASS stages: $text"
puts "Stage check of $level: passed"
exit 0
