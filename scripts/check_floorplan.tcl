# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed level against the floorplan and scan targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macro footprints over the core. The
# floorplan sizes the core for the starting figure with scan flops, and
# placement only adds repair buffers, so the placed figure may lie from 2
# points under to 4 points over it.
set utilization_below 0.02
set utilization_above 0.04

set targets(wgrad_top) {
    utilization      0.62
    signal_top_layer M7
    supply_layers    {M8 M9}
    tile_master      wgrad_tile
    tile_count       8
    tile_channel_max 12.0
    tile_orientation R0
    sram_masters     {fakeram_256x128 fakeregfile_128x64}
    halo_pin_edge    2.0
    halo_edge        1.0
    middle_pins      {clk 10.0}
    own_chains       4
    chain_count      36
    async_inputs     {rst_n cfg_rst_n}
    pin_sides {
        w_*        west
        e_*        east
        axi_*      north
        cfg_phase  north
        clk        north
        rst_n      north
        cfg_rst_n  north
        test_mode  north
        scan_en    north
        scan_in*   north
        scan_out*  north
    }
    paired_pins {}
}

set targets(wgrad_tile) {
    utilization      0.68
    signal_top_layer M6
    supply_layers    {}
    tile_master      {}
    sram_masters     {}
    middle_pins      {}
    own_chains       4
    chain_count      4
    async_inputs     {}
    pin_sides {
        grad_in_*  west
        act_in_*   west
        drain_in_* west
        grad_out_* east
        act_out_*  east
        drain_out_* east
        clk        north
        rst_n      north
        scan_en    north
        test_mode  north
        scan_in*   north
        scan_out*  north
    }
    paired_pins {_in_ _out_}
}

# Kit cell roles.
set clock_gate_pattern ICG*
set scan_in_pin        SI

# Pins at matching heights may differ by this much.
set height_tolerance 0.001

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

proc not_applicable {group text} {
    puts "N/A  $group: $text"
}

# At most this many lines of one kind, then a count.
proc miss_list {group items text} {
    set count [llength $items]
    foreach item [lrange $items 0 9] {
        miss $group [string trim "$item $text"]
    }
    if {$count > 10} {
        miss $group "and [expr {$count - 10}] more $text"
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the level, its DEF, LEF and Liberty, and optionally
# the level's flow settings (CHECK_SETTINGS) and a subset of the groups
# (CHECK_ONLY). Any MISS, or a group that cannot run, ends with status 1.
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set level $env(CHECK_LEVEL)
if {![info exists targets($level)]} {
    puts "MISS inputs: no targets for level $level"
    exit 1
}
set target $targets($level)

set groups {settings utilization tiles halos pins orientation layers chains}
if {[info exists env(CHECK_ONLY)] && $env(CHECK_ONLY) ne ""} {
    set groups [split $env(CHECK_ONLY) ", "]
}

foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
if {[info exists env(CHECK_LIBS)]} {
    foreach lib $env(CHECK_LIBS) {
        read_liberty $lib
    }
}
read_def $env(CHECK_DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {[$block getName] ne $level} {
    puts "MISS inputs: the DEF holds [$block getName], not $level"
    exit 1
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc box_text {box} {
    return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The flow's settings, where the level has a file of them, must state the
# targets themselves. They are read in an interpreter of their own.
proc read_settings {file} {
    set reader [interp create -safe]
    set channel [open $file]
    set text [read $channel]
    close $channel
    $reader eval $text
    set values {}
    foreach name [$reader eval {info vars}] {
        if {[$reader eval [list array exists $name]]} continue
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "the settings hold no $name"
    }
    return [dict get $::settings $name]
}

proc side_by {rules name} {
    foreach {pattern side} $rules {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

set settings {}
if {[info exists env(CHECK_SETTINGS)] && $env(CHECK_SETTINGS) ne ""} {
    set settings [read_settings $env(CHECK_SETTINGS)]
}

proc check_settings {} {
    global target settings
    if {![dict size $settings]} {
        not_applicable settings "no flow settings file for this level"
        return
    }

    set wanted [dict get $target utilization]
    if {abs([setting top_utilization] - $wanted) > 1e-6} {
        miss settings "starting utilization [setting top_utilization], target $wanted"
    } else {
        pass settings "starting utilization $wanted"
    }

    set top [dict get $target signal_top_layer]
    if {[setting signal_top_layer] ne $top} {
        miss settings "signal top layer [setting signal_top_layer], target $top"
    }
    foreach name {signal_layers clock_layers} {
        set highest [lindex [split [setting $name] -] end]
        if {[layer_number $highest] > [layer_number $top]} {
            miss settings "$name [setting $name] go above $top"
        }
    }
    if {[lsort [setting supply_only_layers]] ne [lsort [dict get $target supply_layers]]} {
        miss settings "supply-only layers [setting supply_only_layers], target [dict get $target supply_layers]"
    } else {
        pass settings "signals up to $top, [dict get $target supply_layers] for supplies only"
    }

    if {[setting tile_channel_max] > [dict get $target tile_channel_max]} {
        miss settings "tile channels up to [setting tile_channel_max] um, target [dict get $target tile_channel_max]"
    }
    if {[setting tile_orientation] ne [dict get $target tile_orientation]} {
        miss settings "tile orientation [setting tile_orientation], target [dict get $target tile_orientation]"
    }
    foreach name {halo_pin_edge halo_edge} {
        if {[setting $name] < [dict get $target $name]} {
            miss settings "$name [setting $name] um, under [dict get $target $name]"
        }
    }

    # Each pattern of the settings must give the target's edge, and so must
    # every port of the design.
    set wrong 0
    foreach {pattern side} [setting pin_sides] {
        set wanted [side_by [dict get $target pin_sides] $pattern]
        if {$wanted ne $side} {
            miss settings "pins $pattern on the $side edge, target [expr {$wanted eq {} ? {none} : $wanted}]"
            incr wrong
        }
    }
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set side [side_by [setting pin_sides] $name]
        set wanted [side_by [dict get $target pin_sides] $name]
        if {$side ne $wanted} {
            miss settings "pin $name set to the [expr {$side eq {} ? {no} : $side}] edge, target $wanted"
            incr wrong
        }
    }
    if {!$wrong} {
        pass settings "pin edges of [llength [$::block getBTerms]] ports agree with the targets"
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc check_utilization {} {
    global target block
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
    set figure [expr {($cells + $macros) / $core_area}]
    set wanted [dict get $target utilization]
    set low    [expr {$wanted - $::utilization_below}]
    set high   [expr {$wanted + $::utilization_above}]
    set text [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f%% to %.0f%%" \
        [expr {100 * $figure}] $cells $macros $core_area [expr {100 * $wanted}] [expr {100 * $low}] [expr {100 * $high}]]
    if {$figure < $low || $figure > $high} {
        miss utilization $text
    } else {
        pass utilization $text
    }
}

# ------------------------------------------------------------------------------
# Tile row
# ------------------------------------------------------------------------------

proc tile_index {inst} {
    if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
        error "tile [$inst getName] has no index in its name"
    }
    return $index
}

proc check_tiles {} {
    global target block
    if {[dict get $target tile_master] eq ""} {
        not_applicable tiles "the level holds no tiles"
        return
    }
    set tiles [macros_of [dict get $target tile_master]]
    set tiles [lmap entry [lsort -integer -index 0 [lmap tile $tiles {list [tile_index $tile] $tile}]] {lindex $entry 1}]
    if {[llength $tiles] != [dict get $target tile_count]} {
        miss tiles "[llength $tiles] tiles, target [dict get $target tile_count]"
        return
    }

    set limit [dict get $target tile_channel_max]
    set channels {}
    set bad 0
    foreach tile $tiles {
        if {[$tile getOrient] ne [dict get $target tile_orientation]} {
            miss tiles "[$tile getName] in [$tile getOrient], target [dict get $target tile_orientation]"
            incr bad
        }
        if {![$tile isFixed] && [$tile getPlacementStatus] ne "PLACED"} {
            miss tiles "[$tile getName] is not placed"
            incr bad
        }
    }
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        lappend channels [format %.3f $channel]
        if {$channel <= 0} {
            miss tiles "[$east getName] is not east of [$west getName] (channel $channel um)"
            incr bad
        } elseif {$channel > $limit + 1e-6} {
            miss tiles [format "channel %.3f um between %s and %s, over %.1f um" $channel [$west getName] [$east getName] $limit]
            incr bad
        }
        if {[$east_box yMin] != [$west_box yMin]} {
            miss tiles "[$east getName] stands at another height than [$west getName]"
            incr bad
        }
    }
    if {!$bad} {
        pass tiles "[llength $tiles] tiles west to east in index order, [dict get $target tile_orientation], channels $channels um"
    }

    # Every net between neighbours runs straight across its channel.
    set straight 0
    set bent {}
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        foreach iterm [$west getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {[$sink getInst] ne $east} continue
                lassign [$iterm getAvgXY] found_out x_out y_out
                lassign [$sink getAvgXY] found_in x_in y_in
                if {abs([um [expr {$y_out - $y_in}]]) > $::height_tolerance} {
                    lappend bent "[$west getName]/[[$iterm getMTerm] getName] to [[$sink getMTerm] getName]"
                } else {
                    incr straight
                }
            }
        }
    }
    if {[llength $bent]} {
        miss_list tiles $bent "is not at one height across the channel"
    } elseif {$straight == 0} {
        miss tiles "no nets join neighbouring tiles"
    } else {
        pass tiles "$straight nets between neighbouring tiles, each at one height"
    }
}

# ------------------------------------------------------------------------------
# Macro halos
# ------------------------------------------------------------------------------

proc halo_sizes {} {
    global target settings
    set pin_edge [dict get $target halo_pin_edge]
    set edge     [dict get $target halo_edge]
    if {[dict size $settings]} {
        set pin_edge [expr {max($pin_edge, [setting halo_pin_edge])}]
        set edge     [expr {max($edge, [setting halo_edge])}]
    }
    return [list $pin_edge $edge]
}

proc check_halos {} {
    global block core
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        not_applicable halos "the level holds no macros"
        return
    }

    # Every macro of the top has its signal pins on its west or east edge, so
    # the wider halo is taken across x.
    lassign [halo_sizes] halo_x halo_y
    set halo_x [expr {int(round($halo_x * $::dbu))}]
    set halo_y [expr {int(round($halo_y * $::dbu))}]

    set kept {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            miss halos "[$macro getName] [box_text $box] leaves the core"
        }
        lappend kept [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $macro]
    }

    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                miss halos "[$first getName] overlaps [$second getName]"
            }
        }
    }

    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach zone $kept {
            lassign $zone x0 y0 x1 y1 macro
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend intruders "[$inst getName] [box_text $box] near [$macro getName]"
                break
            }
        }
    }
    if {[llength $intruders]} {
        miss_list halos $intruders "lies in a macro halo"
    } else {
        pass halos [format "no cell within %.2f um (x) or %.2f um (y) of %d macros" \
            [um $halo_x] [um $halo_y] [llength $macros]]
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        return [expr {[llength $sides] ? "corner" : "inside"}]
    }
    return $sides
}

proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_pins {} {
    global target block die
    set wrong {}
    set unplaced {}
    set counts {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            lappend unplaced $name
            continue
        }
        set wanted [side_by [dict get $target pin_sides] $name]
        set side [pin_side $bterm]
        if {$wanted eq ""} {
            lappend wrong "$name (on the $side edge) has no edge in the targets"
        } elseif {$side ne $wanted} {
            lappend wrong "$name on the $side edge, target $wanted"
        } else {
            dict incr counts $side
        }
    }
    miss_list pins $unplaced "has no pin shape"
    miss_list pins $wrong ""
    if {![llength $unplaced] && ![llength $wrong]} {
        pass pins "every port on its edge: $counts"
    }

    foreach {name tolerance} [dict get $target middle_pins] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            miss pins "$name is missing"
            continue
        }
        lassign [pin_centre $bterm] x y
        set offset [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
        if {abs($offset) > $tolerance} {
            miss pins [format "%s is %.2f um from the middle of its edge, over %.1f" $name $offset $tolerance]
        } else {
            pass pins [format "%s %.2f um from the middle of its edge" $name $offset]
        }
    }

    # West inputs and their east outputs stand at one height.
    set pairs [dict get $target paired_pins]
    if {![llength $pairs]} return
    lassign $pairs west_part east_part
    set checked 0
    set bent {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first $west_part $name] < 0} continue
        set partner [$block findBTerm [string map [list $west_part $east_part] $name]]
        if {$partner eq "NULL"} {
            lappend bent "$name has no partner"
            continue
        }
        if {![llength [$bterm getBPins]] || ![llength [$partner getBPins]]} continue
        lassign [pin_centre $bterm] x_west y_west
        lassign [pin_centre $partner] x_east y_east
        if {abs([um [expr {$y_west - $y_east}]]) > $::height_tolerance} {
            lappend bent "$name and [$partner getName] ([format %.3f [um $y_west]], [format %.3f [um $y_east]])"
        } else {
            incr checked
        }
    }
    if {[llength $bent]} {
        miss_list pins $bent "not at one height"
    } elseif {$checked == 0} {
        miss pins "no west and east pin pairs found"
    } else {
        pass pins "$checked west inputs at the heights of their east outputs"
    }
}

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

# Edge of a placed macro that holds its signal pins.
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set votes {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                       south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        dict incr votes [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

proc check_orientation {} {
    global target block
    set srams {}
    foreach master [dict get $target sram_masters] {
        lappend srams {*}[macros_of $master]
    }
    if {![llength $srams]} {
        not_applicable orientation "the level holds no SRAM"
        return
    }

    # Most cells on an SRAM's signal nets (clock and ties left out) must lie
    # beyond its pin edge, and no other macro may stand in front of it.
    set bad 0
    foreach sram $srams {
        set edge [macro_pin_edge $sram]
        set box  [$sram getBBox]
        set beyond 0
        set count  0
        foreach iterm [$sram getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
                set cell [$inst getBBox]
                switch -- $edge {
                    west  { set outside [expr {[$cell xMax] <= [$box xMin]}] }
                    east  { set outside [expr {[$cell xMin] >= [$box xMax]}] }
                    south { set outside [expr {[$cell yMax] <= [$box yMin]}] }
                    north { set outside [expr {[$cell yMin] >= [$box yMax]}] }
                }
                incr beyond $outside
                incr count
            }
        }
        if {$count == 0} {
            miss orientation "[$sram getName] has no cells on its signal nets"
            incr bad
            continue
        }
        if {2 * $beyond <= $count} {
            miss orientation [format "%s (%s) has its pins on the %s edge, but only %d of the %d cells on its nets lie beyond it" \
                [$sram getName] [$sram getOrient] $edge $beyond $count]
            incr bad
        }

        set reach [expr {int(round([lindex [halo_sizes] 0] * $::dbu))}]
        switch -- $edge {
            west  { set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
            east  { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
            south { set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
            north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
        }
        lassign $front x0 y0 x1 y1
        if {$x0 < [$::core xMin] || $x1 > [$::core xMax] || $y0 < [$::core yMin] || $y1 > [$::core yMax]} {
            miss orientation "[$sram getName] has its pins against the core edge"
            incr bad
        }
        foreach inst [$block getInsts] {
            if {$inst eq $sram || ![[$inst getMaster] isBlock]} continue
            set other [$inst getBBox]
            if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
                miss orientation "[$inst getName] stands in front of the pins of [$sram getName]"
                incr bad
            }
        }
    }
    if {!$bad} {
        pass orientation "[llength $srams] SRAMs with their pins facing their logic"
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc check_layers {} {
    global target block
    set top [layer_number [dict get $target signal_top_layer]]
    set supply_only [lmap name [dict get $target supply_layers] {layer_number $name}]
    set bad 0

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set number [$layer getRoutingLevel]
                set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
                if {!$supply && $number > $top} {
                    miss layers "pin [$bterm getName] on [$layer getName], above [dict get $target signal_top_layer]"
                    incr bad
                }
            }
        }
    }

    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set number [[$shape getTechLayer] getRoutingLevel]
                if {!$supply && $number > $top} {
                    miss layers "special net [$net getName] on [[$shape getTechLayer] getName]"
                    incr bad
                    break
                }
                if {$supply && [llength $supply_only] == 0 && $number > $top} {
                    miss layers "supply [$net getName] on [[$shape getTechLayer] getName], above [dict get $target signal_top_layer]"
                    incr bad
                    break
                }
            }
        }
    }
    # Signal wires are read from the DEF's NETS section, as the database
    # keeps them encoded.
    set channel [open $::env(CHECK_DEF)]
    set inside 0
    set high {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*NETS\s} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END NETS} $line]} {
            set inside 0
        } elseif {$inside} {
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
                if {[layer_number $layer] > $top} {
                    dict incr high $layer
                }
            }
        }
    }
    close $channel
    dict for {layer count} $high {
        miss layers "$count signal wire segments on $layer, above [dict get $target signal_top_layer]"
        incr bad
    }

    if {!$bad} {
        set text "signals and their pins up to [dict get $target signal_top_layer]"
        if {[llength $supply_only]} {
            append text ", [dict get $target supply_layers] carry supplies only"
        }
        pass layers $text
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc lib_cell {master} {
    if {![info exists ::lib_cells($master)]} {
        set ::lib_cells($master) [get_lib_cells -quiet */[$master getName]]
    }
    return $::lib_cells($master)
}

proc is_repeater {inst} {
    set cell [lib_cell [$inst getMaster]]
    if {$cell eq ""} {
        return 0
    }
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match $::clock_gate_pattern [$master getName]]}]
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Chain inputs reached from a net, through buffers and inverters: scan inputs
# of flops, scan inputs of macros and scan output ports.
proc chain_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend found [list macro $iterm]
            }
        } elseif {$pin eq $::scan_in_pin && [is_register $inst]} {
            lappend found [list flop $iterm]
        } elseif {[is_repeater $inst]} {
            foreach output [output_iterms $inst] {
                lappend found {*}[chain_sinks [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# First stages of synchronizers: registers whose D input comes from an
# asynchronous port through buffers only.
proc first_stages {} {
    set stages {}
    foreach name [dict get $::target async_inputs] {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "asynchronous input $name is missing"
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set stages [$inst getName] $name
                } elseif {[is_repeater $inst]} {
                    foreach output [output_iterms $inst] {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $stages
}

proc check_chains {} {
    global target block
    set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            dict set registers [$inst getName] 0
        }
    }
    set stages [first_stages]
    if {[llength [dict get $target async_inputs]] && ![dict size $stages]} {
        miss chains "no synchronizer first stage found behind [dict get $target async_inputs]"
    }

    set chains {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend chains $index
        }
    }
    set chains [lsort -integer $chains]
    if {[llength $chains] != [dict get $target chain_count]} {
        miss chains "[llength $chains] scan inputs, target [dict get $target chain_count]"
    }

    set own 0
    set broken 0
    set macro_chains {}
    foreach index $chains {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set last ""
        set ended ""
        set through {}
        while {$net ne "NULL"} {
            set sinks [chain_sinks $net]
            if {[llength $sinks] != 1} {
                miss chains "chain $index forks or stops after [expr {$last eq {} ? {its scan input} : $last}] ([llength $sinks] chain inputs)"
                incr broken
                break
            }
            lassign [lindex $sinks 0] kind object
            if {$kind eq "port"} {
                set ended [$object getName]
                break
            }
            set inst [$object getInst]
            if {$kind eq "macro"} {
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
                set key "[$inst getName] $bit"
                if {[dict exists $macro_chains $key]} {
                    miss chains "chain $index enters [$inst getName] scan_in\[$bit\] a second time"
                    incr broken
                    break
                }
                dict set macro_chains $key $index
                lappend through "[$inst getName]\[$bit\]"
                set next [$inst findITerm "scan_out\[$bit\]"]
                if {$next eq "NULL" || [$next getNet] eq "NULL"} {
                    miss chains "chain $index stops at [$inst getName] scan_out\[$bit\]"
                    incr broken
                    break
                }
                set net [$next getNet]
                set last "[$inst getName] scan_out\[$bit\]"
                continue
            }
            set name [$inst getName]
            if {[dict get $registers $name]} {
                miss chains "chain $index meets $name a second time"
                incr broken
                break
            }
            dict set registers $name [expr {$index + 1}]
            incr length
            set last $name
            set outputs [output_iterms $inst]
            if {[llength $outputs] != 1} {
                miss chains "chain $index: $name has [llength $outputs] driven outputs"
                incr broken
                break
            }
            set net [[lindex $outputs 0] getNet]
        }
        if {$ended eq ""} continue
        if {$ended ne "scan_out\[$index\]"} {
            miss chains "chain $index ends at $ended"
            incr broken
            continue
        }
        if {$last ne "" && [dict exists $stages $last]} {
            miss chains "chain $index ends on $last, the first stage of the [dict get $stages $last] synchronizer"
            incr broken
        }
        if {$length > 0} {
            incr own
            puts [format "     chain %2d: %5d flops%s" $index $length \
                [expr {[llength $through] ? ", through [join $through {, }]" : ""}]]
        }
    }

    set off [lmap {name chain} $registers {expr {$chain ? [continue] : $name}}]
    miss_list chains $off "is on no chain"
    if {$own != [dict get $target own_chains]} {
        miss chains "$own chains hold the level's own flops, target [dict get $target own_chains]"
    }
    if {!$broken && ![llength $off] && $own == [dict get $target own_chains]} {
        pass chains "[dict size $registers] registers each on exactly one of $own chains, [dict size $macro_chains] macro chains passed through, none ending on a synchronizer's first stage ([dict size $stages] first stages)"
    }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

puts "Floorplan check of $level, [file tail $env(CHECK_DEF)]"
foreach group $groups {
    if {[catch {check_$group} message]} {
        miss $group "could not run: $message"
    }
}
puts "Floorplan check of $level: $passes passed, $misses missed"
exit [expr {$misses ? 1 : 0}]
