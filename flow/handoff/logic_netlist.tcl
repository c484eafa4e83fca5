# ------------------------------------------------------------------------------
# logic_netlist.tcl
# Final netlist without physical-only cells
# ------------------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}

read_db $env(HANDOFF_DB)

# Physical cells are found by their LEF class, because they have no timing
# view.
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict incr removed [$master getName]
        odb::dbInst_destroy $inst
    }
}

write_verilog $env(HANDOFF_OUT)

dict for {master count} $removed {
    puts [format "removed %7d %s" $count $master]
}
puts "kept [llength [$block getInsts]] instances"
