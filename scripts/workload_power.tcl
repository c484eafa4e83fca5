# ------------------------------------------------------------------------------
# workload_power.tcl
# Power of the routed top from the workload's activity
# ------------------------------------------------------------------------------

foreach name {POWER_LIBS POWER_NETLIST POWER_TOP POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE
              POWER_MACROS POWER_CUT_PORTS POWER_CUT_DRIVER POWER_CORNER} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS power: $name is not set"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# A block, such as the tile, is either a macro of POWER_MACROS or read from
# its own netlist among POWER_NETLIST with its extraction in POWER_BLOCK_SPEF.
set block ""
if {[info exists env(POWER_BLOCK)] && $env(POWER_BLOCK) ne ""} {
    set block $env(POWER_BLOCK)
    if {![info exists env(POWER_BLOCK_SPEF)] || ![file exists $env(POWER_BLOCK_SPEF)]} {
        puts "MISS power: POWER_BLOCK_SPEF is not set or not found for $block"
        exit 1
    }
}

suppress_msg 1212
foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $env(POWER_NETLIST) {
    read_verilog $netlist
}
if {![link_design $env(POWER_TOP)]} {
    puts "MISS power: $env(POWER_TOP) does not link"
    exit 1
}

set block_instances {}
if {$block ne ""} {
    set block_instances [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $block_instances]} {
        puts "MISS power: no instance of $block in $env(POWER_TOP)"
        exit 1
    }
}

set clock_tree_built 1
read_sdc $env(POWER_SDC)

# The extraction still names the cut output pins on their nets.
suppress_msg 1651
read_spef $env(POWER_SPEF)
foreach instance $block_instances {
    read_spef -path [get_full_name $instance] $env(POWER_BLOCK_SPEF)
}

# The outputs of the tiles and SRAMs are input ports of this netlist, because
# the timer takes activity only on nets that it reaches from ports and
# registers. Each is driven as a tile's port budget assumes.
set stream [open $env(POWER_CUT_PORTS)]
set cut_ports [get_ports [split [string trim [read $stream]] "\n"]]
close $stream
set_driving_cell -lib_cell $env(POWER_CUT_DRIVER) $cut_ports

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
set total [sta::design_power [sta::cmd_scene]]

# Every output of a cell with a function must take its activity from the run.
set missing {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set instance [get_cells -of_objects $pin]
    set reference [get_property $instance ref_name]
    if {$reference in $env(POWER_MACROS) || $reference eq $block} continue
    set origin [lindex [get_property $pin activity] 2]
    incr origins($origin)
    if {$origin ni {vcd clock constant}} {
        lappend missing [get_full_name $pin]
    }
}
set counts {}
foreach origin [lsort [array names origins]] {
    lappend counts "$origin $origins($origin)"
}
puts "Activity of cell outputs: [join $counts {, }]"
if {[llength $missing]} {
    puts "MISS power: [llength $missing] cell outputs without activity from the run, first [lrange $missing 0 4]"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Power of $env(POWER_TOP) at $env(POWER_CORNER) in the workload"
report_power -digits 4
puts [format "POWER total %.3f mW (internal %.3f, switching %.3f, leakage %.3f) at %s" \
          [expr {[lindex $total 3] * 1e3}] [expr {[lindex $total 0] * 1e3}] \
          [expr {[lindex $total 1] * 1e3}] [expr {[lindex $total 2] * 1e3}] $env(POWER_CORNER)]

# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

# Leaf cells are summed by the block instance that holds them, the macros of
# POWER_MACROS and the top's own cells.
set block_names [lmap instance $block_instances {get_full_name $instance}]
set shares [dict create top 0.0 macros 0.0]
foreach name $block_names {
    dict set shares $name 0.0
}
foreach instance [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
    set name [get_full_name $instance]
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $block_names} {
        set share [string range $name 0 [expr {$slash - 1}]]
    } elseif {[get_property $instance ref_name] in $env(POWER_MACROS)} {
        set share macros
    } else {
        set share top
    }
    dict set shares $share [expr {[dict get $shares $share] + $watts}]
}
dict for {share watts} $shares {
    puts [format "POWER share %s %.3f mW" $share [expr {$watts * 1e3}]]
}
