# ------------------------------------------------------------------------------
# check_vt.tcl
# Threshold voltage mix of one level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set slvt_limit 0.28

# Threshold flavour by the kit's cell name suffix.
set flavours {
    *_ASAP7_75t_SL SLVT
    *_ASAP7_75t_L  LVT
    *_ASAP7_75t_R  RVT
}

# Taps, fillers, decaps and diodes are not logic and are left out of the
# count, so that they cannot dilute it.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The level comes as a DEF (CHECK_DEF) or a netlist (CHECK_NETLIST).
foreach name {CHECK_LEVEL CHECK_LEFS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set level $env(CHECK_LEVEL)

foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
if {[info exists env(CHECK_DEF)] && $env(CHECK_DEF) ne ""} {
    set source $env(CHECK_DEF)
    read_def $source
} elseif {[info exists env(CHECK_NETLIST)] && $env(CHECK_NETLIST) ne ""} {
    set source $env(CHECK_NETLIST)
    read_verilog $source
    link_design $level
} else {
    puts "MISS inputs: neither CHECK_DEF nor CHECK_NETLIST is set"
    exit 1
}

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "MISS inputs: [file tail $source] holds [$block getName], not $level"
    exit 1
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set counts    [dict create SLVT 0 LVT 0 RVT 0]
set unknown   {}
set physical  0
set macros    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in $physical_types} {
        incr physical
        continue
    }
    set flavour ""
    foreach {pattern name} $flavours {
        if {[string match $pattern [$master getName]]} {
            set flavour $name
            break
        }
    }
    if {$flavour eq ""} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set misses 0
puts "Threshold check of $level, [file tail $source]"
puts [format "     cells: %d LVT, %d SLVT, %d RVT; left out: %d taps and other physical cells, %d macros" \
    [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] $physical $macros]

if {[llength $unknown]} {
    set unknown [lsort -unique $unknown]
    puts "MISS vt: [llength $unknown] masters of no known flavour, such as [lindex $unknown 0]"
    incr misses
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "MISS vt: no logic cells found"
    incr misses
} else {
    set share [expr {double([dict get $counts SLVT]) / $total}]
    set text [format "SLVT %d of %d cells (%.1f%%), limit %.0f%%" [dict get $counts SLVT] $total \
        [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    if {$share > $slvt_limit} {
        puts "MISS vt: $text"
        incr misses
    } else {
        puts "PASS vt: $text"
    }
}

puts "Threshold check of $level: [expr {$misses ? "$misses missed" : "passed"}]"
exit [expr {$misses ? 1 : 0}]
