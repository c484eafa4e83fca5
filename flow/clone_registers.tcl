# ------------------------------------------------------------------------------
# clone_registers.tcl
# Register copies by placement for the sink limit
# ------------------------------------------------------------------------------

# Stitching adds one load to every open register output, so 30 sinks here
# leave 31, one under the limit of 32.
set sink_limit  30
set scan_in_pin SI

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------------------

# Cell roles from Liberty arcs
set cell_roles {}
proc cell_role {master} {
    set name [$master getName]
    if {[dict exists $::cell_roles $name]} {
        return [dict get $::cell_roles $name]
    }
    set role other
    set cell [sta::find_liberty_cell $name]
    if {![$master isBlock] && $cell ne "NULL" && $cell ne ""} {
        set arcs [lmap arc [$cell timing_arc_sets] {$arc role}]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set role repeater
        } elseif {"Reg Set/Clr" in $arcs || "recovery" in $arcs || "removal" in $arcs} {
            set role asynchronous
        } elseif {"Reg Clk to Q" in $arcs} {
            set role register
        }
    }
    dict set ::cell_roles $name $role
    return $role
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Sink trees
# ------------------------------------------------------------------------------

# Sinks as the fanout check counts them
proc tree_sinks {net} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_role [$inst getMaster]] ne "repeater"} {
            incr sinks
            continue
        }
        set output [[signal_pin $inst OUTPUT] getNet]
        if {$output ne "NULL"} {
            incr sinks [tree_sinks $output]
        }
    }
    return $sinks
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads as {kind object path sinks x y}
proc loads_of {net path} {
    set loads {}
    foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm $path 1 {*}[centre [$bterm getBBox]]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_role [$inst getMaster]] eq "repeater"} {
            set output [[signal_pin $inst OUTPUT] getNet]
            set sinks  [expr {$output eq "NULL" ? 0 : [tree_sinks $output]}]
            lappend loads [list repeater $inst $path $sinks {*}[centre [$inst getBBox]]]
        } else {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [centre [$inst getBBox]] x y
            }
            lappend loads [list sink $iterm $path 1 $x $y]
        }
    }
    return $loads
}

proc total_sinks {loads} {
    return [tcl::mathop::+ 0 {*}[lmap load $loads {lindex $load 3}]]
}

proc centroid {loads} {
    set weight 0
    set x 0.0
    set y 0.0
    foreach load $loads {
        set sinks [expr {max([lindex $load 3], 1)}]
        incr weight $sinks
        set x [expr {$x + $sinks * [lindex $load 4]}]
        set y [expr {$y + $sinks * [lindex $load 5]}]
    }
    return [list [expr {int($x / $weight)}] [expr {int($y / $weight)}]]
}

# ------------------------------------------------------------------------------
# Split by location
# ------------------------------------------------------------------------------

# Bisection across the longer side
proc split_loads {loads} {
    set total [total_sinks $loads]
    if {$total <= $::sink_limit || [llength $loads] < 2} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 4}]
    set ys [lmap load $loads {lindex $load 5}]
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 4 : 5}]
    set loads [lsort -integer -index $across $loads]

    set drivers [expr {($total + $::sink_limit - 1) / $::sink_limit}]
    set share   [expr {$total * ($drivers / 2) / double($drivers)}]
    set best    {}
    set left    0
    for {set cut 1} {$cut < [llength $loads]} {incr cut} {
        incr left [lindex $loads [expr {$cut - 1}] 3]
        set right [expr {$total - $left}]
        set cost [list [expr {($left + $::sink_limit - 1) / $::sink_limit + ($right + $::sink_limit - 1) / $::sink_limit}] \
                       [expr {abs($left - $share)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
            ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
            set best [list {*}$cost $cut]
        }
    }
    set cut [lindex $best 2]
    return [list {*}[split_loads [lrange $loads 0 [expr {$cut - 1}]]] {*}[split_loads [lrange $loads $cut end]]]
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

proc free_name {base} {
    set number 1
    while {[$::block findInst "${base}_clone$number"] ne "NULL"} {
        incr number
    }
    return "${base}_clone$number"
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    for {set number 1} {$net eq "NULL"} {incr number} {
        set net [odb::dbNet_create $::block "${name}_$number"]
    }
    return $net
}

# Copy of a register at a point
proc place_copy {original x y} {
    set master [$original getMaster]
    set copy   [odb::dbInst_create $::block $master [free_name [$original getName]]]
    foreach iterm [$original getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        if {$name eq $::scan_in_pin || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm $name] connect [$iterm getNet]
    }
    set x [expr {min(max($x - [$master getWidth] / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

# Net feeding a group behind split repeaters
proc group_net {group path} {
    if {![llength $path]} {
        return [dict get $::group_roots $group]
    }
    set repeater [lindex $path end]
    if {[dict exists $::group_repeaters $group $repeater]} {
        return [[signal_pin [dict get $::group_repeaters $group $repeater] OUTPUT] getNet]
    }
    set input [group_net $group [lrange $path 0 end-1]]
    if {[dict get $::repeater_owners $repeater] == $group} {
        set inst [lindex $path end]
        set pin  [signal_pin $inst INPUT]
        if {[$pin getNet] ne $input} {
            $pin disconnect
            $pin connect $input
        }
    } else {
        set share [lmap load [lindex $::groups $group] {expr {$repeater in [lindex $load 2] ? $load : [continue]}}]
        set inst  [place_copy $repeater {*}[centroid $share]]
        set pin   [signal_pin $inst INPUT]
        $pin disconnect
        $pin connect $input
        set pin   [signal_pin $inst OUTPUT]
        $pin connect [new_net "[$inst getName]_[[$pin getMTerm] getName]"]
        incr ::repeater_copies
    }
    dict set ::group_repeaters $group $repeater $inst
    return [[signal_pin $inst OUTPUT] getNet]
}

# ------------------------------------------------------------------------------
# Registers over the limit
# ------------------------------------------------------------------------------

# Candidates, without synchronizer first stages or asynchronous registers
set candidates {}
set left_alone {}
foreach inst [$block getInsts] {
    set role [cell_role [$inst getMaster]]
    if {$role ni {register asynchronous}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set sinks [tree_sinks [$iterm getNet]]
        if {$sinks <= $sink_limit} continue
        if {$role eq "asynchronous"} {
            lappend left_alone "[$inst getName] drives $sinks sinks and has an asynchronous pin"
        } elseif {[string match *synchronizer*first_stage* [$inst getName]]} {
            lappend left_alone "[$inst getName] drives $sinks sinks and is a synchronizer's first stage"
        } else {
            lappend candidates [list $inst $iterm $sinks]
        }
    }
}

# ------------------------------------------------------------------------------
# Cloning
# ------------------------------------------------------------------------------

set repeater_copies 0
set register_copies 0
set register_pairs  {}
foreach candidate $candidates {
    lassign $candidate original output before
    set root [$output getNet]

    # Repeaters over the limit opened
    set loads [loads_of $root {}]
    set opening 1
    while {$opening} {
        set opening 0
        set next {}
        foreach load $loads {
            lassign $load kind object path sinks
            if {$kind eq "repeater" && $sinks > $sink_limit} {
                lappend next {*}[loads_of [[signal_pin $object OUTPUT] getNet] [list {*}$path $object]]
                set opening 1
            } else {
                lappend next $load
            }
        }
        set loads $next
    }
    set groups [split_loads $loads]

    # Original keeps the nearest group, or the port's
    lassign [centre [$original getBBox]] x0 y0
    set kept 0
    set nearest {}
    for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [centroid [lindex $groups $group]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {[lsearch -index 0 [lindex $groups $group] port] >= 0} {
            set distance -1
        }
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set kept $group
        }
    }

    set drivers {}
    set group_roots {}
    for {set group 0} {$group < [llength $groups]} {incr group} {
        if {$group == $kept} {
            set driver $original
            dict set group_roots $group $root
        } else {
            set driver [place_copy $original {*}[centroid [lindex $groups $group]]]
            set pin    [$driver findITerm [[$output getMTerm] getName]]
            set net    [new_net "[$driver getName]_[[$pin getMTerm] getName]"]
            $pin connect $net
            dict set group_roots $group $net
            lappend register_pairs [list [$driver getName] [$original getName]]
            incr register_copies
        }
        lappend drivers $driver
    }

    set repeater_owners {}
    set opened [lsort -unique [concat {*}[lmap load $loads {lindex $load 2}]]]
    foreach repeater $opened {
        set owner 0
        set most  -1
        for {set group 0} {$group < [llength $groups]} {incr group} {
            set sinks [total_sinks [lmap load [lindex $groups $group] {
                expr {$repeater in [lindex $load 2] ? $load : [continue]}}]]
            if {$sinks > $most} {
                set most  $sinks
                set owner $group
            }
        }
        dict set repeater_owners $repeater $owner
    }

    # Loads onto their group nets
    set group_repeaters {}
    for {set group 0} {$group < [llength $groups]} {incr group} {
        foreach load [lindex $groups $group] {
            lassign $load kind object path
            set net [group_net $group $path]
            switch $kind {
                port     {set pin $object}
                sink     {set pin $object}
                repeater {set pin [signal_pin $object INPUT]}
            }
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
        }
    }

    set after {}
    foreach driver $drivers {
        set sinks [tree_sinks [[$driver findITerm [[$output getMTerm] getName]] getNet]]
        if {$sinks > $sink_limit} {
            error "register cloning: [$driver getName] still drives $sinks sinks"
        }
        lappend after "[$driver getName] $sinks"
    }
    puts [format "Cloned %s: %d sinks to %d drivers, %s" [$original getName] $before [llength $drivers] [join $after ", "]]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

foreach line $left_alone {
    puts "Not cloned: $line"
}
puts [format "Register cloning: %d registers over %d sinks, %d register copies and %d buffer or inverter copies added, %d left alone" \
    [llength $candidates] $sink_limit $register_copies $repeater_copies [llength $left_alone]]

# ------------------------------------------------------------------------------
# Copy map
# ------------------------------------------------------------------------------

# Copy map for the equivalence proof
set map [open $build/clones.txt w]
foreach pair $register_pairs {
    puts $map [join $pair " "]
}
close $map
