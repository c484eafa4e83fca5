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

# Every layer that the level routes on is blocked over the die, so that the
# next level routes across it only on the layers above. Pins and supply pins
# stay open.
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_OUT)
