# ------------------------------------------------------------------------------
# abstract.tcl
# LEF abstract of a level
# ------------------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}

read_db $env(HANDOFF_DB)

# Routing layers blocked over the die, pins open
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_OUT)
