# ------------------------------------------------------------------------------
# netlist_edit.tcl
# Database queries of the ECO netlist edit
# ------------------------------------------------------------------------------

# The edit that scripts/eco_patch.py writes calls these to find the drivers
# that it attaches to, and to move the changed pins. Every name is a
# database name, brackets escaped.

set eco_moved_nets {}
set eco_dying_gates {}

proc eco_db_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "netlist edit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
    }
    return [get_nets -of_objects [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"]]
}

proc eco_iterm {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "netlist edit: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "netlist edit: $name has no pin $pin"
    }
    return $iterm
}

proc eco_pin_net {name pin} {
    return [eco_db_net [eco_iterm $name $pin]]
}

# An input port's loads hang behind its port buffer.
proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "netlist edit: no port $name"
    }
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [eco_db_net $iterm]
                }
            }
        }
    }
    return [get_nets -of_objects [get_ports $name]]
}

# ------------------------------------------------------------------------------
# Registers and their copies
# ------------------------------------------------------------------------------

# Synthesis copies a register as NAME_copyN and layout as NAME_cloneN. Every
# copy holds its original's value, so a new load takes the one whose output
# has the fewest sinks.
proc eco_register_name {name} {
    regsub {_clone\d+$} $name {} name
    regsub {_copy\d+(?=\$)} $name {} name
    return $name
}

proc eco_register_net {name pin} {
    if {![info exists ::eco_registers]} {
        set ::eco_registers {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isSequential]} {
                dict lappend ::eco_registers [eco_register_name [$inst getName]] $inst
            }
        }
    }
    if {![dict exists $::eco_registers $name]} {
        error "netlist edit: no register $name in the database"
    }
    set best ""
    foreach inst [dict get $::eco_registers $name] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set sinks [llength [$net getITerms]]
        if {$best eq "" || $sinks < $fewest} {
            set best   $inst
            set fewest $sinks
        }
    }
    if {$best eq ""} {
        error "netlist edit: register $name drives nothing from $pin"
    }
    return [eco_db_net [$best findITerm $pin]]
}

# ------------------------------------------------------------------------------
# Changed pins and clocks
# ------------------------------------------------------------------------------

# A changed pin leaves its old net, which the sweep then follows back.
proc eco_move_pin {name pin net} {
    set iterm [eco_iterm $name $pin]
    set old [$iterm getNet]
    set sta_pin [get_pins -of_objects [get_cells $name] -filter "name == $pin"]
    if {$old ne "NULL"} {
        disconnect_pin [eco_db_net $iterm] $sta_pin
        lappend ::eco_moved_nets $old
    }
    connect_pin $net $sta_pin
}

proc eco_move_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    disconnect_pin [get_nets -of_objects [get_ports $name]] [get_ports $name]
    lappend ::eco_moved_nets $old
    connect_pin $net [get_ports $name]
}

# A new register waits on its clock's root net (the clk port or the clock
# gate's output) until the clock stage hangs it on a leaf.
proc eco_clock {name root} {
    set block [ord::get_db_block]
    if {[$block findBTerm $root] ne "NULL"} {
        set net [get_nets -of_objects [get_ports $root]]
    } else {
        lassign [split $root /] gate pin
        set net [eco_pin_net $gate $pin]
    }
    connect_pin $net [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
}

proc eco_dying {name} {
    lappend ::eco_dying_gates $name
}
