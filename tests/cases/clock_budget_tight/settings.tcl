# ------------------------------------------------------------------------------
# settings.tcl
# Port register budget no clock tree meets
# ------------------------------------------------------------------------------

# Read by the top's clock tree stage after its own settings. The port
# registers of any built tree spread over more than 1 ps, so the stage must
# stop at its first budget check, and it writes nothing to the build.
set port_skew_limit 1.0
set results         build/clock_cases/clock_budget_tight
