# ------------------------------------------------------------------------------
# routed_repair.tcl
# Routed repair of the top's ECO stage
# ------------------------------------------------------------------------------

# Sourced by flow/top/8_eco.tcl. The router's own routed repair extracts,
# repairs and routes in rounds, and undoes a round that loses slack or breaks
# a check that was met. Nets of ports under case analysis (scan_en) are
# repaired too, since sign-off holds their slew and load in both modes.
proc repair_routed_database {drc_report} {
    lassign [split $::signal_layers -] bottom top
    repair_routed_timing \
        -setup_margin $::eco_setup_margin \
        -hold_margin  $::eco_hold_margin \
        -extract_args [list -ext_model_file $::env(KIT_RCX_RULES)] \
        -repair_args  {-skip_pin_swap} \
        -design_args  {-case_ports} \
        -route_args   [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report]
}
