# ------------------------------------------------------------------------------
# check_flat_timing.tcl
# Flat timing and skew across the hierarchy
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set skew_limit_ps          120.0
set port_spread_limit_ps   30.0
set tile_skew_limit_ps     30.0
set clock_gate_pattern     ICG*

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

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# One session a mode and corner. The block's netlist and parasitics go to
# every instance of it in the top. FLAT_CLOCK_TREE = 1 marks inputs with
# built trees, whose clocks are then propagated by the constraints.
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_BLOCK FLAT_NETLISTS FLAT_LIBS FLAT_SDC
              FLAT_TOP_SPEF FLAT_BLOCK_SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set mode   $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set clock_tree_built [expr {[info exists env(FLAT_CLOCK_TREE)] && $env(FLAT_CLOCK_TREE) eq "1"}]
set excluded_ports {}
if {[info exists env(FLAT_EXCLUDED_PORTS)]} {
    set excluded_ports $env(FLAT_EXCLUDED_PORTS)
}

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

# Taps and fillers have no timing view and stay black boxes. Any other cell
# without one would leave a hole in the timing graph.
set missing {}
foreach ref [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]] {
    if {[string match {TAPCELL*} $ref] || [string match {FILLER*} $ref] || [string match {DECAP*} $ref]} continue
    if {$ref eq $env(FLAT_BLOCK) || [llength [get_lib_cells -quiet */$ref]]} continue
    lappend missing $ref
}
if {[llength $missing]} {
    puts "MISS inputs: no timing view of [join $missing {, }]"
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

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, so the registers behind it would stay unclocked. This is the
# divider's gate in shift and capture, where test_mode is 1. Such a test
# enable is given 0 for the timer, which lets the clock through the gate as
# its enable does, with the same arcs. A test enable driven by scan_en is
# left as it is, so that its paths stay timed.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ $clock_gate_pattern"]
set held_enables {}
foreach pin [get_pins -quiet -of_objects $clock_gates -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_enables $pin
    }
}
if {[llength $held_enables]} {
    set_case_analysis 0 $held_enables
    puts "     [llength $held_enables] of [llength $clock_gates] clock gate test enables held at 1, given 0 for the timer,\
          such as [get_full_name [lindex $held_enables 0]]"
}

puts "Flat timing of $env(FLAT_TOP), mode $mode, corner $corner, [expr {$clock_tree_built ? "propagated" : "ideal"}] clocks"
foreach netlist $env(FLAT_NETLISTS) {
    puts "     netlist $netlist"
}
puts "     parasitics $env(FLAT_TOP_SPEF), and $env(FLAT_BLOCK_SPEF) on [llength $blocks] instances of $env(FLAT_BLOCK)"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach {check path_delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        miss $check "no constrained path"
        continue
    }
    set end   [lindex $ends 0]
    set slack [ps [$end slack]]
    set text [format "%s WNS %.1f ps at %s" $check $slack [get_full_name [$end pin]]]
    if {$slack < 0} {
        miss $check $text
    } else {
        pass $check $text
    }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

with_output_to_variable unconstrained_report {check_setup -unconstrained_endpoints -verbose}
set unconstrained_lines [split [string trim $unconstrained_report] "\n"]
if {![llength $unconstrained_lines]} {
    pass constrained "every endpoint is constrained"
} elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $unconstrained_lines 0] -> count]} {
    miss constrained "$count unconstrained endpoints, such as [string trim [lindex $unconstrained_lines 1]]"
} else {
    miss constrained "unread report line: [lindex $unconstrained_lines 0]"
}

# ------------------------------------------------------------------------------
# Inputs timed as data
# ------------------------------------------------------------------------------

# Each port in FLAT_TIMED_INPUTS must start constrained setup and hold paths
# (scan_en in shift). The worst slew in its fan-out is shown beside them.
set timed_inputs {}
if {[info exists env(FLAT_TIMED_INPUTS)]} {
    set timed_inputs $env(FLAT_TIMED_INPUTS)
}
foreach name $timed_inputs {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        miss timed_input "no port $name"
        continue
    }
    set figures {}
    set untimed 0
    set met 1
    foreach {check path_delay} {setup max hold min} {
        set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
            miss timed_input "$name starts no constrained $check path"
            incr untimed
            continue
        }
        set end [lindex $ends 0]
        lappend figures [format "%s %.1f ps at %s" $check [ps [$end slack]] [get_full_name [$end pin]]]
        if {[$end slack] < 0} {
            set met 0
        }
    }
    if {$untimed} continue

    set slews [lmap pin [get_fanout -from $port -flat] {list [get_property $pin slew_max] [get_full_name $pin]}]
    set slowest [lindex [lsort -real -decreasing -index 0 $slews] 0]
    set text [format "%s, %s, worst slew %.1f ps at %s" $name [join $figures ", "] {*}$slowest]
    if {$met} {
        pass timed_input $text
    } else {
        miss timed_input $text
    }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Rising clock arrival at every register and memory clock pin, late, in ps.
# Clock gates are nodes of the tree, not sinks. Arrivals are searched in full
# first, since the paths above only search as far as they need.
sta::find_timing_cmd 1
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[string match $clock_gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set arrivals [get_full_name $pin] [ps [$path arrival]]
}
puts [format "     clock sinks: %d with a rising clock edge" [dict size $arrivals]]
if {[llength $unclocked]} {
    miss clocks "[llength $unclocked] register clock pins receive no rising clock edge, such as [lindex $unclocked 0]"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# With ideal clocks every arrival is the edge itself, so no skew can be
# measured and the skew groups miss.
if {!$clock_tree_built} {
    foreach group {skew port_spread tile_skew} {
        miss $group "not measured: the inputs have no clock tree (ideal clocks)"
    }
    puts "Flat timing of $env(FLAT_TOP), $mode, $corner: $passes passed, $misses missed"
    exit 1
}

if {![dict size $arrivals]} {
    miss skew "no clock arrival at any register"
} else {
    set values [dict values $arrivals]
    set lowest  [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set early [lindex [dict keys $arrivals] [lsearch -exact -real $values $lowest]]
    set late  [lindex [dict keys $arrivals] [lsearch -exact -real $values $highest]]
    set text [format "skew across the hierarchy %.1f ps (latency %.1f at %s to %.1f at %s), limit %.0f ps" \
        [expr {$highest - $lowest}] $lowest $early $highest $late $skew_limit_ps]
    if {$highest - $lowest > $skew_limit_ps} {
        miss skew $text
    } else {
        pass skew $text
    }
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

proc port_excluded {port} {
    foreach pattern $::excluded_ports {
        if {[string match $pattern [get_full_name $port]]} {
            return 1
        }
    }
    return 0
}

set inputs  [lmap port [all_inputs -no_clocks] {expr {[port_excluded $port] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[port_excluded $port] ? [continue] : $port}}]

# The launching register of a path is the first register clock pin on it, and
# the capturing register owns the endpoint. Each is grouped by its clock.
set port_registers {}
if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end is_unconstrained]} continue
        set clock [get_name [$end target_clk]]
        foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]]] {
            if {[get_property $pin is_register_clock]} {
                dict set port_registers $clock [get_full_name $pin] 1
            }
        }
    }
}
if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set launch [get_pins -quiet [get_full_name [get_property $end startpoint]]]
        if {![llength $launch] || ![get_property $launch is_register_clock]} continue
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} continue
        dict set port_registers [get_name $clock] [get_full_name $launch] 1
    }
}

if {![dict size $port_registers]} {
    miss port_spread "no register on a port path"
}
dict for {clock pins} $port_registers {
    set values {}
    foreach pin [dict keys $pins] {
        if {[dict exists $arrivals $pin]} {
            lappend values [list [dict get $arrivals $pin] $pin]
        }
    }
    if {![llength $values]} {
        miss port_spread "no arrival on $clock port registers"
        continue
    }
    set middle [mean [lmap value $values {lindex $value 0}]]
    set worst [lindex [lsort -real -decreasing -index 0 \
        [lmap value $values {list [expr {abs([lindex $value 0] - $middle)}] [lindex $value 1]}]] 0]
    set text [format "%d registers on %s port paths within %.1f ps of their mean arrival %.1f ps (worst %s), limit %.0f ps" \
        [llength $values] $clock [lindex $worst 0] $middle [lindex $worst 1] $port_spread_limit_ps]
    if {[lindex $worst 0] > $port_spread_limit_ps} {
        miss port_spread $text
    } else {
        pass port_spread $text
    }
}

# ------------------------------------------------------------------------------
# Adjacent tiles
# ------------------------------------------------------------------------------

# Tiles are ordered by the index in their instance names, west to east.
proc block_index {name} {
    if {![regexp {\[(\d+)\]} $name -> index]} {
        return -1
    }
    return $index
}
set ordered [lsort -integer -index 0 [lmap block $blocks {list [block_index $block] $block}]]

set means {}
foreach entry $ordered {
    set block [lindex $entry 1]
    set values {}
    dict for {pin arrival} $arrivals {
        if {[string first "$block/" $pin] == 0} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        miss tile_skew "no clock arrival inside $block"
        continue
    }
    lappend means [list $block [mean $values]]
    puts [format "     %s: %d registers, mean arrival %.1f ps" $block [llength $values] [mean $values]]
}

if {[llength $means] > 1} {
    set worst {-1 {} {}}
    foreach west [lrange $means 0 end-1] east [lrange $means 1 end] {
        set difference [expr {abs([lindex $east 1] - [lindex $west 1])}]
        if {$difference > [lindex $worst 0]} {
            set worst [list $difference [lindex $west 0] [lindex $east 0]]
        }
    }
    set text [format "adjacent tiles within %.1f ps (%s and %s), limit %.0f ps" {*}$worst $tile_skew_limit_ps]
    if {[lindex $worst 0] > $tile_skew_limit_ps} {
        miss tile_skew $text
    } else {
        pass tile_skew $text
    }
}

puts "Flat timing of $env(FLAT_TOP), $mode, $corner: $passes passed, $misses missed"
exit [expr {$misses ? 1 : 0}]
