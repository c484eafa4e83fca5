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

suppress_msg 1212
foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $env(POWER_NETLIST)
if {![link_design $env(POWER_TOP)]} {
    puts "MISS power: $env(POWER_TOP) does not link"
    exit 1
}

set clock_tree_built 1
read_sdc $env(POWER_SDC)

# The extraction still names the cut output pins on their nets.
suppress_msg 1651
read_spef $env(POWER_SPEF)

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
    if {[get_property $instance ref_name] in $env(POWER_MACROS)} continue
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
