# ------------------------------------------------------------------------------
# compare_ports.tcl
# Port slacks of two timing runs compared
# ------------------------------------------------------------------------------

# Arguments: LABEL REFERENCE OTHER TOLERANCE_PS EXCLUDED REASON. EXCLUDED is a
# list of port patterns that are left out of the comparison, for REASON.
if {[llength $argv] != 6} {
    puts "MISS inputs: expected LABEL REFERENCE OTHER TOLERANCE_PS EXCLUDED REASON"
    exit 1
}
lassign $argv label reference other tolerance excluded reason

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

proc read_table {path} {
    if {![file exists $path]} {
        puts "MISS inputs: no table $path"
        exit 1
    }
    set ports {}
    set figures {}
    set source [open $path]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^port (\S+)\s+(in|out)\s+setup\s+(\S+)\s+hold\s+(\S+)$} $line -> name direction setup hold]} {
            dict set ports $name [dict create direction $direction setup $setup hold $hold]
        } elseif {[regexp {^(arrival|internal) } $line]} {
            lappend figures $line
        }
    }
    close $source
    if {![dict size $ports]} {
        puts "MISS inputs: no port in $path"
        exit 1
    }
    return [list $ports $figures]
}

lassign [read_table $reference] reference_ports reference_figures
lassign [read_table $other] other_ports other_figures

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set misses 0
set skipped {}
set worst {}
foreach name [lsort -dictionary [dict keys $reference_ports]] {
    if {[llength [lmap pattern $excluded {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        lappend skipped $name
        continue
    }
    if {![dict exists $other_ports $name]} {
        puts "MISS ports: $name is not in $other"
        incr misses
        continue
    }
    set direction [dict get $reference_ports $name direction]
    foreach check {setup hold} {
        set expected [dict get $reference_ports $name $check]
        set found    [dict get $other_ports $name $check]
        set group "$direction $check"
        if {($expected eq "none") != ($found eq "none")} {
            puts "MISS $group: $name has slack $expected in the reference and $found here"
            incr misses
            continue
        }
        if {$expected eq "none"} continue
        set difference [expr {$found - $expected}]
        dict incr counts $group
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $difference $name $expected $found]
        }
    }
}
foreach name [dict keys $other_ports] {
    if {![dict exists $reference_ports $name]} {
        puts "MISS ports: $name is not in $reference"
        incr misses
    }
}

foreach group {{in setup} {in hold} {out setup} {out hold}} {
    if {![dict exists $worst $group]} {
        puts "N/A  $group: no constrained port"
        continue
    }
    lassign [dict get $worst $group] difference name expected found
    set text [format "%s: %d ports, worst difference %.2f ps at %s (%.2f against %.2f ps), limit %.2f ps" \
        $group [dict get $counts $group] [expr {abs($difference)}] $name $found $expected $tolerance]
    if {abs($difference) > $tolerance} {
        puts "MISS $text"
        incr misses
    } else {
        puts "PASS $text"
    }
}
if {[llength $skipped]} {
    puts "N/A  ports: [join $skipped {, }] not compared, $reason"
}

# Clock arrivals at the port registers are reported, not judged.
foreach line $reference_figures {
    puts "     reference $line"
}
foreach line $other_figures {
    puts "     compared  $line"
}

puts "Port comparison of $label: [expr {$misses ? "$misses missed" : "passed"}]"
exit [expr {$misses ? 1 : 0}]
