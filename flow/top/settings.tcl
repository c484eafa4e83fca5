# ------------------------------------------------------------------------------
# settings.tcl
# Engine top floorplan, grid and placement settings
# ------------------------------------------------------------------------------

# Lengths in um. Every stage of the top and the floorplan check read this file.

set tile_master    wgrad_tile
set buffer_master  fakeram_256x128
set block_master   fakeregfile_128x64

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cells (as scan flops), taps, tiles and SRAMs over the core, and a core three
# times as wide as it is tall. The die adds a margin, so that edge pins sit
# clear of the straps that end at the core.
set top_utilization 0.62
set top_aspect      3.0
set top_margin      2.16

# ------------------------------------------------------------------------------
# West region
# ------------------------------------------------------------------------------

# Ten token-buffer SRAMs in five columns of two, flush with the south edge.
# Columns 0 and 1 face each other across one channel, columns 2 and 3 across a
# second, and column 4 faces the feed channel against tile 0. A channel holds
# the staging, read and address registers of four SRAMs (about 1,070 flops)
# and their hold buffers (five on each of 4 x 139 inputs, about 2,800), some
# 900 um2 over 168 um, and needs room for 4 x 267 pins to escape.
set sram_columns     5
set sram_channel     15.12
set sram_back_gap    1.08
set sram_pin_facing  {east west east west east}
set northwest_min    20.0

# Sequencer, array_feed and the read side of column 4, against tile 0.
set feed_channel     24.30

# ------------------------------------------------------------------------------
# Tile row
# ------------------------------------------------------------------------------

# Channels between tiles are 12 um at most. The widest on the site grid is
# taken, for the straight wires across and their hold buffers.
set tile_channel_max 12.0
set tile_orientation R0
set north_strip_min  8.0


# ------------------------------------------------------------------------------
# East region
# ------------------------------------------------------------------------------

# Four output SRAMs in one column, flush with the east edge, pins facing the
# block_buffer logic between them and tile 7.
set regfile_pin_facing west
set east_channel_min   20.0

# ------------------------------------------------------------------------------
# Macro halos
# ------------------------------------------------------------------------------

# Cells stay this far from a macro: further on its pin edge, where the pins
# escape on M4 and the hold buffers stand just outside.
set halo_pin_edge 2.16
set halo_edge     1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# First matching pattern gives the edge.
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

# Bumps lie on a 50 um pitch for each rail, VSS half a pitch off VDD in x and
# y. M9 pairs at a 10 um pitch put two straps of the right rail under every
# 16 um pad: VDD at x = 20, 30 under a VDD bump at 25, VSS at 45, 55 under a
# VSS bump at 50 (die coordinates).
set bump_pitch      50.0
set bump_vdd_offset 25.0
set bump_vss_offset 50.0
set bump_pad        16.0

set m9_width  1.6
set m9_pitch  10.0
set m8_width  1.6
set m8_pitch  10.0
set m7_width  0.544
set m7_pitch  5.4

# Three VDD straps on M5 cross each SRAM's M4 supply pins, for the 4 mW that
# each SRAM is taken to draw. The block SRAMs on the east edge are the worst
# point of the grid.
set m6_width  0.288
set m6_pitch  5.4
set m5_width  0.12
set m5_pitch  2.7

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The sign-off rule is 30 um from a tap along both wells. Row pieces that the
# kit's tap step leaves without a tap get one every tap_step.
set tap_rule 30.0
set tap_step 25.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.60

# Registers of each unit start in their region of the plan, and placement
# goes on from there. Combinational cells carry no unit in the netlist and
# follow their registers.
set unit_regions {
    u_west_ports.*        west_channel
    u_desc_fifo.*         feed_channel
    u_segment_sequencer.* feed_channel
    u_array_feed.*        feed_channel
    u_block_buffer.*      east_channel
    u_cfg_regs.*          northwest
    u_clock_reset.*       clock
}
