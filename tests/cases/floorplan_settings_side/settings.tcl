# ------------------------------------------------------------------------------
# settings.tcl
# Top settings, east link assigned to the north edge
# ------------------------------------------------------------------------------

set top_utilization    0.62
set tile_channel_max   12.0
set tile_orientation   R0
set halo_pin_edge      2.16
set halo_edge          1.08
set signal_layers      M2-M7
set clock_layers       M4-M7
set signal_top_layer   M7
set supply_only_layers {M8 M9}

set pin_sides {
    w_*        west
    e_*        north
    axi_*      north
    cfg_phase  north
    clk        north
    rst_n      north
    cfg_rst_n  north
    test_mode  north
    scan_en    north
    scan_in*   north
    scan_out*  north
}
