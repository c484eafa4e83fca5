# ------------------------------------------------------------------------------
# port_timing.tcl
# Port slacks and port register clock arrivals
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set misses 0

proc miss {group text} {
    incr ::misses
    puts "MISS $group: $text"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# PORTS_TREE = 1 reads the level's own constraints with the tree built.
# PORTS_STRICT = 1 also holds the SDC to matching every object and leaving no
# endpoint unconstrained. PORTS_MODEL = 1 marks a run on the level's timing
# model, whose internal clock latency the table gives.
foreach name {PORTS_LABEL PORTS_DESIGN PORTS_LIBS PORTS_NETLISTS PORTS_SDC PORTS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set label  $env(PORTS_LABEL)
set strict [expr {[info exists env(PORTS_STRICT)] && $env(PORTS_STRICT) eq "1"}]

suppress_msg 1212
foreach lib $env(PORTS_LIBS) {
    read_liberty $lib
}
foreach netlist $env(PORTS_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $env(PORTS_DESIGN)]} {
    puts "MISS inputs: $env(PORTS_DESIGN) does not link"
    exit 1
}

# A cell without a timing view would leave a hole in the graph.
set missing [lsort -unique [lmap cell [get_cells -hierarchical *] {
    expr {[get_property $cell is_hierarchical] || [llength [get_lib_cells -quiet */[get_property $cell ref_name]]]
          ? [continue] : [get_property $cell ref_name]}
}]]
if {[llength $missing]} {
    miss inputs "no timing view of [join $missing {, }]"
}

if {[info exists env(PORTS_SPEF)] && $env(PORTS_SPEF) ne ""} {
    with_output_to_variable ::spef_messages [list read_spef $env(PORTS_SPEF)]
    if {[regexp -line {^Warning.*} $::spef_messages line]} {
        miss inputs "parasitics do not fit the netlist: $line"
    }
}

set clock_tree_built [expr {[info exists env(PORTS_TREE)] && $env(PORTS_TREE) eq "1"}]
with_output_to_variable ::sdc_messages [list read_sdc $env(PORTS_SDC)]
puts -nonewline $::sdc_messages

# With PORTS_GATE_ENABLES = 1 the clock gates' test enables that are held at 1
# are given 0, as the hand-off SDC does, because the timer passes no rising
# edge through such a gate. Test enables on scan_en stay free.
if {[info exists env(PORTS_GATE_ENABLES)] && $env(PORTS_GATE_ENABLES) eq "1"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    set held {}
    foreach pin [get_pins -quiet -of_objects $gates -filter "name == SE"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
}

puts "Port timing of $label: $env(PORTS_DESIGN), [file tail $env(PORTS_SDC)]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A hand-off SDC stands alone: it sources no file, and every port delay is a
# plain value.
if {$strict} {
    set source [open $env(PORTS_SDC)]
    set text [read $source]
    close $source
    set leaning [regexp -all -inline -line {^[ \t]*source[ \t].*$|^.*(at_mean_arrival|mean_clock_arrival|-reference_pin).*$} $text]
    if {[llength $leaning]} {
        miss sdc "[expr {[llength $leaning] / 2}] lines do not stand alone, such as: [lindex $leaning 0]"
    } else {
        puts "PASS sdc: no file sourced and no reference pin"
    }

    set unmatched [regexp -all -inline -line {^Warning.*not found.*$} $::sdc_messages]
    if {[llength $unmatched]} {
        miss sdc "[llength $unmatched] names match no object, such as: [lindex $unmatched 0]"
    } else {
        puts "PASS sdc: every name matches an object"
    }
    with_output_to_variable ::unconstrained {check_setup -unconstrained_endpoints -verbose}
    set ends [lmap line [split $::unconstrained "\n"] {
        expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]}
    }]
    if {[llength $ends]} {
        miss sdc "[llength $ends] unconstrained endpoints, such as [lindex $ends 0]"
    } else {
        puts "PASS sdc: no unconstrained endpoint"
    }
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

# Worst setup and hold slack of the paths through each port, in ps. A port
# held by case analysis, an input that nothing reads, or a port without a
# constrained path is written as none. The timer gives an input without loads
# its arrival, negated, as a slack, so such inputs are found by their net.
proc port_slack {port side} {
    set pin [sta::get_port_pin_error port $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return none
    }
    if {[get_property $port direction] eq "input"} {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            return none
        }
    }
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return none
    }
    return [format %.2f $slack]
}

set table [open $env(PORTS_OUT).part w]
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
        puts $table [format "port %-24s %-3s setup %10s hold %10s" $port $direction \
            [port_slack [get_ports $port] max] [port_slack [get_ports $port] min]]
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The registers that capture the inputs and launch the outputs, by clock.
# Macros (PORTS_MACROS, name patterns) are no sinks of the level's tree and
# are left out. The timer frees the paths of a search at the next one, so each
# is read at once.
set macros {}
if {[info exists env(PORTS_MACROS)]} {
    set macros $env(PORTS_MACROS)
}
proc add_register {clock pin} {
    global register_cells macros
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[llength [lmap pattern $macros {expr {[string match $pattern $reference] ? 1 : [continue]}}]]} {
        return
    }
    dict set register_cells [get_name $clock] [get_full_name $cell] 1
}

set register_cells {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {[$end is_output_delay] || $clock eq ""} continue
    add_register $clock [$end pin]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $end startpoint_clock]
    set start [get_property $end startpoint]
    if {$clock eq "" || [get_ports -quiet [get_full_name $start]] ne ""} continue
    add_register $clock $start
}

# Register clock pins are looked up once the graph is timed.
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict for {clock cells} $register_cells {
        if {[dict exists $cells $cell]} {
            dict set registers $clock [get_full_name $pin] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Rising arrival of a clock at a pin, early and late, in ps.
proc rising_arrival {name clock} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports $name]
    }
    with_output_to_variable ::arrival_report [list report_arrival -digits 4 $object]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_report -> early late]} {
        return {}
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The level's own run gives the mean arrival at the registers on port paths,
# less the arrival at the loads of the clock port, so that the port's driver
# drops out. A macro view gives its internal clock latency instead, which the
# timer adds behind the macro's clock pin.
set root [lindex [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? [continue] : $clock}}] 0]
set root_port [get_full_name [lindex [get_property $root sources] 0]]
set root_loads [get_pins -quiet -of_objects [get_nets -quiet $root_port] -filter "direction == input"]
if {![llength $root_loads]} {
    puts "MISS inputs: no net $root_port with loads of the clock port"
    exit 1
}
set root_times [lmap pin $root_loads {rising_arrival [get_full_name $pin] [get_name $root]}]
set root_early [mean [lmap times $root_times {lindex $times 0}]]
set root_late  [mean [lmap times $root_times {lindex $times 1}]]
dict for {clock pins} $registers {
    set early {}
    set late {}
    foreach pin [lsort [dict keys $pins]] {
        set times [rising_arrival $pin $clock]
        if {![llength $times]} continue
        lappend early [expr {[lindex $times 0] - $root_early}]
        lappend late  [expr {[lindex $times 1] - $root_late}]
        puts $table "register $clock $pin"
    }
    if {[llength $late]} {
        puts $table [format "arrival %-8s registers %5d early %8.2f late %8.2f from %s" \
            $clock [llength $late] [mean $early] [mean $late] [get_full_name [lindex $root_loads 0]]]
    }
}
# A level's own run holds the tiles' models too, whose internal latency is
# not the level's, so only a run on the level's own model reads it.
set model_run [expr {[info exists env(PORTS_MODEL)] && $env(PORTS_MODEL) eq "1"}]
with_output_to_variable ::latency_report {report_clock_latency -include_internal_latency -digits 4}
foreach line [expr {$model_run ? [split $::latency_report "\n"] : {}}] {
    if {[regexp {^\s*Clock (\S+)} $line -> clock]} {
        set current $clock
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $line -> early late]} {
        puts $table [format "internal %-8s early %8.2f late %8.2f" $current $early $late]
        break
    }
}
close $table
file rename -force $env(PORTS_OUT).part $env(PORTS_OUT)

if {$misses} {
    puts "Port timing of $label: $misses missed"
    exit 1
}
puts "Port timing of $label: table $env(PORTS_OUT)"
