# ------------------------------------------------------------------------------
# settings.tcl
# SRAM clock pins left at their early branch
# ------------------------------------------------------------------------------

# Read by the top's clock tree stage after its own settings. A lead this large
# adds no delay in front of any SRAM buffer, so the SRAM clock pins stay two
# levels above their leaves and the skew across the hierarchy passes its stage
# limit. The stage must stop at its first budget check and write nothing.
set sram_clock_lead_most 200.0
set results              build/clock_cases/clock_budget_hierarchy
