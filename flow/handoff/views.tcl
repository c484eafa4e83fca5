# ------------------------------------------------------------------------------
# views.tcl
# Timing model of one mode and corner
# ------------------------------------------------------------------------------

source flow/kit.tcl

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIB
              HANDOFF_WORK} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "MISS inputs: $name is not set"
        exit 1
    }
}
set level  $env(HANDOFF_LEVEL)
set mode   $env(HANDOFF_MODE)
set corner [string tolower $env(HANDOFF_CORNER)]

# One corner a session, because with several loaded every model gets the
# slow corner's clock-to-output.
read_kit_libraries $corner
read_db $env(HANDOFF_DB)
set_kit_wires
read_spef $env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model comes from the level's constraints without set_driving_cell,
# which would put the clock port's driver into every arc.
set source [open $env(HANDOFF_SDC)]
set lines  [split [read $source] "\n"]
close $source
set model_sdc $env(HANDOFF_WORK)/[file rootname [file tail $env(HANDOFF_LIB)]]_model.sdc
set kept [open $model_sdc w]
puts $kept [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $kept

set ::clock_tree_built 1
read_sdc $model_sdc

# Model timing hook
if {[info exists env(HANDOFF_TIMING)] && $env(HANDOFF_TIMING) ne ""} {
    source $env(HANDOFF_TIMING)
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name [file rootname [file tail $env(HANDOFF_LIB)]] -cell_name $level $env(HANDOFF_LIB)
