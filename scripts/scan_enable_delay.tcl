# ------------------------------------------------------------------------------
# scan_enable_delay.tcl
# Insertion delay of scan_en to every scan enable
# ------------------------------------------------------------------------------

foreach name {FLAT_CORNER FLAT_TOP FLAT_BLOCK FLAT_NETLISTS FLAT_LIBS FLAT_SDC FLAT_TOP_SPEF
              FLAT_BLOCK_SPEF ENABLE_PORT ENABLE_PINS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS scan enable: $name is not set"
        exit 1
    }
}
foreach file [concat $env(FLAT_NETLISTS) $env(FLAT_LIBS) $env(FLAT_SDC) $env(FLAT_TOP_SPEF) $env(FLAT_BLOCK_SPEF)] {
    if {![file exists $file]} {
        puts "MISS scan enable: no file $file"
        exit 1
    }
}
set corner $env(FLAT_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

suppress_msg 1212
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $env(FLAT_TOP)]} {
    puts "MISS scan enable: $env(FLAT_TOP) does not link"
    exit 1
}

set blocks [lmap cell [get_cells -filter "ref_name == $env(FLAT_BLOCK)" *] {get_full_name $cell}]
if {![llength $blocks]} {
    puts "MISS scan enable: no instance of $env(FLAT_BLOCK) in $env(FLAT_TOP)"
    exit 1
}
read_spef $env(FLAT_TOP_SPEF)
foreach block $blocks {
    read_spef -path $block $env(FLAT_BLOCK_SPEF)
}
set clock_tree_built 1
read_sdc $env(FLAT_SDC)

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set port [get_ports -quiet $env(ENABLE_PORT)]
if {![llength $port]} {
    puts "MISS scan enable: no port $env(ENABLE_PORT)"
    exit 1
}
sta::find_timing_cmd 1

# Latest and earliest arrival of a pin over both edges, in ps, or {} where
# no path reaches it.
proc arrival {pin min_max} {
    set times {}
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
        if {$path ne "NULL" && $path ne ""} {
            lappend times [expr {[$path arrival] * 1e12}]
        }
    }
    if {![llength $times]} {
        return {}
    }
    return [tcl::mathfunc::$min_max {*}$times]
}

set port_pin [sta::get_port_pin $port]
set start_late  [arrival $port_pin max]
set start_early [arrival $port_pin min]
if {$start_late eq "" || $start_early eq ""} {
    puts "MISS scan enable: $env(ENABLE_PORT) has no input arrival"
    exit 1
}

# Every endpoint in the fan-out must be one of ENABLE_PINS (SE of the scan
# flops and of the clock gates).
set ends [get_fanout -from $port -flat -endpoints_only]
set others [lmap pin $ends {expr {[get_property $pin lib_pin_name] in $env(ENABLE_PINS) ? [continue] : [get_full_name $pin]}}]
if {![llength $ends]} {
    puts "MISS scan enable: $env(ENABLE_PORT) reaches no endpoint"
    exit 1
}
if {[llength $others]} {
    puts "MISS scan enable: [llength $others] endpoints that are no scan enable, such as [lindex $others 0]"
    exit 1
}

# Pins inside a block count as the block's, all others as the top's.
set groups [dict create top {} block {}]
set unreached {}
foreach pin $ends {
    set name [get_full_name $pin]
    set late  [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
        lappend unreached $name
        continue
    }
    set group [expr {[lindex [split $name /] 0] in $blocks ? "block" : "top"}]
    dict lappend groups $group [list [expr {$early - $start_early}] [expr {$late - $start_late}] $name]
}
if {[llength $unreached]} {
    puts "MISS scan enable: [llength $unreached] scan enables without an arrival, such as [lindex $unreached 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Scan enable insertion delay of $env(FLAT_TOP), corner $corner, from $env(ENABLE_PORT)"
foreach group {top block} {
    set entries [dict get $groups $group]
    if {![llength $entries]} {
        puts "MISS scan enable: no scan enable in the $group"
        exit 1
    }
    set earliest [lindex [lsort -real -index 0 $entries] 0]
    set latest   [lindex [lsort -real -decreasing -index 1 $entries] 0]
    puts [format "ENABLE %s %s pins %d earliest %.1f ps at %s latest %.1f ps at %s" $corner $group \
              [llength $entries] [lindex $earliest 0] [lindex $earliest 2] [lindex $latest 1] [lindex $latest 2]]
}

set slews [lmap pin [get_fanout -from $port -flat] {list [get_property $pin slew_max] [get_full_name $pin]}]
set slowest [lindex [lsort -real -decreasing -index 0 $slews] 0]
puts [format "ENABLE %s slew %.1f ps at %s" $corner {*}$slowest]
