# ------------------------------------------------------------------------------
# placed_views.tcl
# Netlist and estimated parasitics of a placed level
# ------------------------------------------------------------------------------

# Stands in for a sign-off run's final netlist and SPEF until the level is
# routed. The SPEF holds placement estimates with the kit's wire values.
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_LIBS KIT_WIRE_RC CHECK_OUT} {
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

if {[[ord::get_db_block] getName] ne $level} {
    puts "MISS inputs: the DEF holds [[ord::get_db_block] getName], not $level"
    exit 1
}

# Taps and other cells without a function stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical $master
    }
}
file mkdir $env(CHECK_OUT)
write_verilog -remove_cells $physical $env(CHECK_OUT)/$level.v

source $env(KIT_WIRE_RC)
estimate_parasitics -placement -spef_file $env(CHECK_OUT)/$level.spef
puts "Placed views of $level: [file tail $env(CHECK_DEF)] to $env(CHECK_OUT)/$level.v and $level.spef"
