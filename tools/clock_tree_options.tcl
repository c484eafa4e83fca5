# ------------------------------------------------------------------------------
# clock_tree_options.tcl
# Skew and sink slew bounds for the top's tree
# ------------------------------------------------------------------------------

# Sourced by flow/top/6_cts.tcl before clock_tree_synthesis. The router's tree
# builder bounds skew and the sinks' slew with options of its own.
lappend tree_options -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
