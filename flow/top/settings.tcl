# ------------------------------------------------------------------------------
# settings.tcl
# Engine top floorplan, grid and placement settings
# ------------------------------------------------------------------------------

# Masters, lengths in um

set tile_master    wgrad_tile
set buffer_master  fakeram_256x128
set block_master   fakeregfile_128x64

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Utilization, aspect and die margin
set top_utilization 0.62
set top_aspect      3.0
set top_margin      2.16

# ------------------------------------------------------------------------------
# West region
# ------------------------------------------------------------------------------

# Token buffer SRAM columns and channels
set sram_columns      5
set sram_channel      20.52
set sram_back_gap     1.08
set sram_stack_gap    0.54
set sram_join_keepout 12.0
set sram_pin_facing   {east west east west east}
set northwest_min     20.0

# Feed channel against tile 0
set feed_channel     24.30

# ------------------------------------------------------------------------------
# Tile row
# ------------------------------------------------------------------------------

# Tile channels
set tile_channel_max 12.0
set tile_track_room  0.1
set tile_orientation R0
set north_strip_min  8.0

# ------------------------------------------------------------------------------
# East region
# ------------------------------------------------------------------------------

# Block SRAM column
set regfile_pin_facing west
set east_channel_min   20.0

# ------------------------------------------------------------------------------
# Macro halos
# ------------------------------------------------------------------------------

# Macro halos, wider on the pin edges
set halo_pin_edge 2.16
set halo_edge     1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each pin, first match wins
set pin_sides {
    w_*        west
    e_*        east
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
set pin_layer_west_east M6
set pin_layer_north     M5

# Chains of the north strip and east region
set east_chains 1

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set signal_top_layer    M7
set supply_only_layers  {M8 M9}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Bumps and the M8 and M9 straps
set bump_pitch      50.0
set bump_vdd_offset 25.0
set bump_vss_offset 50.0
set bump_pad        16.0

set m9_width     1.5
set m9_pitch     5.0
set m9_vdd_phase 2.5
set m8_width     1.5
set m8_pitch     5.0
set m8_vdd_phase 2.5
set m7_width     0.544
set m7_pitch     5.4

# M5 and M6 straps
set m6_width  0.288
set m6_pitch  5.4
set m5_width  0.12
set m5_pitch  2.7

# Denser straps over the block SRAMs
set block_sram_straps {
    M5 0.12  1.35 0.300
    M6 0.288 2.7  0.513
    M7 0.544 2.7  1.000
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Tap rule and step
set tap_rule 30.0
set tap_step 25.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60

# Start regions of each unit
set unit_regions {
    u_west_ports.*        west_channel
    u_desc_fifo.*         feed_channel
    u_segment_sequencer.* feed_channel
    u_array_feed.*        feed_channel
    u_block_buffer.*      east_channel
    u_cfg_regs.*          northwest
    u_clock_reset.*       clock
}

# Stages held in the north strip during global placement
set anchors {
    u_reserve_pipe.*          feed_channel east_channel
    u_slot_free_pipe.*        east_channel feed_channel
    u_event_pipe.*            east_channel northwest
    u_clock_reset.core_copy_n* west_channel east_channel
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Local trees of LVT buffers from BUFx6f. Skew is bounded, because the tree
# builder otherwise spends it on data paths.
set clock_buffers        {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_estimate_layer M5
set clock_max_skew       25
set clock_sink_slew      45

# Spine
set spine_buffer BUFx16f_ASAP7_75t_L
set spine_height 2.16

# SRAM clock pins and their lead, in ps at SS
set sram_clock_lead      2
set sram_clock_lead_most 50.0

# Delay buffers on taps and tile pins
set clock_delay_least   8.0
set clock_delay_most    4
set clock_delay_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Stage limits, in ps: each skew budget less the most that routing has
# added to its figure after this stage.
set clock_skew_limit    92.0
set port_skew_limit     16.0
set adjacent_skew_limit 29.0

# Repair margins after the tree
set cts_setup_margin 10
set cts_hold_margin  15

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# M6 and M7 lose only a tenth of their tracks, so that long wires rise off
# the SRAM channels.
set route_adjustments  {M2-M5 0.25 M6-M7 0.10}
set route_setup_margin 5
set route_hold_margin  5

# Routed ECO margins
set eco_setup_margin 5
set eco_hold_margin  5

# Fill of both threshold voltages, for the RVT clock gate
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Extra detailed routing calls
set route_extra_calls 2
