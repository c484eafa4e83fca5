# ------------------------------------------------------------------------------
# scan_chains.tcl
# Scan chain lengths and shift bench inputs per level
# ------------------------------------------------------------------------------

# Traces every chain from scan_in[i] to scan_out[i] in the stitched database,
# for the length and the inversions that the shift bench expects, and writes
# the netlist that the bench simulates. A chain through a block instance takes
# the block's own figures from CHECK_BLOCK_CHAINS, written by the block's run.

set scan_in_pin        SI
set clock_gate_pattern ICG*

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set level $env(CHECK_LEVEL)

suppress_message STA 1212
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "MISS inputs: the DEF holds [$block getName], not $level"
    exit 1
}

# Block chains: master index length inversions, a line each.
set block_chains {}
if {[info exists env(CHECK_BLOCK_CHAINS)] && $env(CHECK_BLOCK_CHAINS) ne ""} {
    foreach table $env(CHECK_BLOCK_CHAINS) {
        set channel [open $table]
        foreach line [split [read $channel] "\n"] {
            if {[llength $line] == 4} {
                lassign $line master index length inversions
                dict set block_chains "$master $index" [list $length $inversions]
            }
        }
        close $channel
    }
}

# ------------------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------------------

proc lib_cell {master} {
    if {![info exists ::lib_cells($master)]} {
        set ::lib_cells($master) [get_lib_cells -quiet */[$master getName]]
    }
    return $::lib_cells($master)
}

proc role_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    if {[$master isSequential] && ![string match $::clock_gate_pattern [$master getName]]} {
        return register
    }
    set cell [lib_cell $master]
    if {$cell ne ""} {
        if {[get_property $cell is_inverter]} {
            return inverter
        }
        if {[get_property $cell is_buffer]} {
            return buffer
        }
    }
    return logic
}

# Chain inputs reached from a net through buffers and inverters, each with the
# inverters passed on the way: flop scan inputs, block scan inputs and scan
# output ports.
proc chain_sinks {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set role [role_of $inst]
        if {$role eq "block"} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend found [list block $iterm $inversions]
            }
        } elseif {$role eq "register"} {
            if {$pin eq $::scan_in_pin} {
                lappend found [list flop $iterm $inversions]
            }
        } elseif {$role in {buffer inverter}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_sinks [$output getNet] \
                        [expr {$inversions + ($role eq "inverter")}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    puts "MISS chains: $level has no scan_in port"
    exit 1
}

set broken   0
set table    {}
set on_chain {}
foreach index $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set inversions 0
    set ended ""
    set seen {}
    while {$net ne "NULL"} {
        set sinks [chain_sinks $net 0]
        if {[llength $sinks] != 1} {
            puts "MISS chains: chain $index forks or stops after $length stages ([llength $sinks] chain inputs)"
            incr broken
            break
        }
        lassign [lindex $sinks 0] kind object passed
        incr inversions $passed
        if {$kind eq "port"} {
            set ended [$object getName]
            break
        }
        set inst [$object getInst]
        if {[dict exists $seen [$inst getName]] && $kind eq "flop"} {
            puts "MISS chains: chain $index meets [$inst getName] a second time"
            incr broken
            break
        }
        dict set seen [$inst getName] 1
        if {$kind eq "flop"} {
            dict set on_chain [$inst getName] 1
        }
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
            set key "[[$inst getMaster] getName] $bit"
            if {![dict exists $block_chains $key]} {
                puts "MISS chains: chain $index enters [$inst getName] scan_in\[$bit\], and no chain table gives that chain"
                incr broken
                break
            }
            lassign [dict get $block_chains $key] block_length block_inversions
            incr length $block_length
            incr inversions $block_inversions
            set next [$inst findITerm "scan_out\[$bit\]"]
        } else {
            incr length
            set next ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next $iterm
                }
            }
            if {[llength $next] != 1} {
                puts "MISS chains: chain $index: [$inst getName] has [llength $next] driven outputs"
                incr broken
                break
            }
            # ASAP7's scan flop has QN only.
            if {[[[lindex $next 0] getMTerm] getName] eq "QN"} {
                incr inversions
            }
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            puts "MISS chains: chain $index stops after [$inst getName]"
            incr broken
            break
        }
        set net [$next getNet]
    }
    if {$ended eq ""} continue
    if {$ended ne "scan_out\[$index\]"} {
        puts "MISS chains: chain $index ends at $ended"
        incr broken
        continue
    }
    lappend table [list $index $length $inversions]
}
# Membership
set scan_flops 0
set off_chain  {}
foreach inst [$block getInsts] {
    if {[role_of $inst] ne "register" || [$inst findITerm $scan_in_pin] eq "NULL"} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
puts [format "     scan flops: %d, on the chains: %d" $scan_flops [dict size $on_chain]]
if {[llength $off_chain]} {
    puts "MISS chains: [llength $off_chain] scan flops on no chain (first [lindex [lsort $off_chain] 0])"
    incr broken
}

if {$broken} {
    puts "Scan chains of $level: $broken faults found"
    exit 1
}

# A net that has a port's name but is not the port's net becomes the port in
# a written netlist, which then drives the port twice. The bench still runs,
# so that the effect shows, and the run ends with status 1.
set shadowed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    puts "MISS netlist: net [$bterm getName] is not the port's net ([[$bterm getNet] getName]) and is driven by [join $drivers {, }], so a written netlist drives the port twice"
    incr shadowed
}

# ------------------------------------------------------------------------------
# Bench inputs
# ------------------------------------------------------------------------------

file mkdir $env(CHECK_OUT)

set channel [open $env(CHECK_OUT)/$level.chains w]
foreach entry $table {
    puts $channel "$level $entry"
}
close $channel

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $env(CHECK_OUT)/$level.v

# The bench includes this file: the chain figures and the level's instance,
# with every input but the clock and the scan inputs held at its shift value.
set held {test_mode 1 scan_en 1 rst_n 1 cfg_rst_n 1}
set channel [open $env(CHECK_OUT)/shift_dut.svh w]
puts $channel "localparam int CHAINS = [llength $table];"
puts $channel "localparam int LENGTHS    \[CHAINS\] = '{[join [lmap entry $table {lindex $entry 1}] {, }]};"
puts $channel "localparam bit INVERSIONS \[CHAINS\] = '{[join [lmap entry $table {expr {[lindex $entry 2] % 2}}] {, }]};"
puts $channel "localparam int INDICES    \[CHAINS\] = '{[join [lmap entry $table {lindex $entry 0}] {, }]};"
puts $channel "logic \[CHAINS-1:0\] scan_in;"
puts $channel "logic \[CHAINS-1:0\] scan_out;"
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)} $name -> base
    dict set ports $base [$bterm getIoType]
}
set connections {}
dict for {base direction} $ports {
    if {$base eq "clk"} {
        lappend connections "    .clk(clk)"
    } elseif {$base eq "scan_in"} {
        lappend connections "    .scan_in(scan_in)"
    } elseif {$base eq "scan_out"} {
        lappend connections "    .scan_out(scan_out)"
    } elseif {$direction eq "INPUT"} {
        set value [expr {[dict exists $held $base] ? "'1" : "'0"}]
        lappend connections "    .$base\($value\)"
    } else {
        lappend connections "    .$base\(\)"
    }
}
puts $channel "$level dut (\n[join $connections ",\n"]\n);"
close $channel

foreach entry $table {
    puts [format "     chain %2d: %5d stages, %5d inversions" {*}$entry]
}
puts "Scan chains of $level: [llength $table] traced"
if {$shadowed} {
    puts "Scan chains of $level: $shadowed ports shadowed by nets of their names"
    exit 1
}
