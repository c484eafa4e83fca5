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
# second, and column 4 faces the feed channel against tile 0. The channels
# hold the west ports and the token buffer's shared staging and read
# registers, a few hundred flops each, with the hold buffers of the SRAM
# inputs, and the 267 pins of each of four SRAMs escape into each. The two
# SRAMs of a column stand two rows apart, because the top pin of the lower
# one cannot be reached beside the upper one's obstruction. Both channels are
# 20.5 um wide, because every write and read bit joins the two banks of a
# column where they meet, and the second channel also carries the write data
# to columns 2 to 4 and the read data of columns 0 and 1 across it.
set sram_columns      5
set sram_channel      20.52
set sram_back_gap     1.08
set sram_stack_gap    0.54
set sram_join_keepout 12.0
set sram_pin_facing   {east west east west east}
set northwest_min     20.0

# Sequencer, array_feed and the read side of column 4, against tile 0.
set feed_channel     24.30

# ------------------------------------------------------------------------------
# Tile row
# ------------------------------------------------------------------------------

# Channels between tiles are 12 um at most. The widest on the site grid is
# taken, for the straight wires across and their hold buffers.
set tile_channel_max 12.0
set tile_track_room  0.1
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

# Cells stay halo_pin_edge from the west and east edges of every macro, the
# sides of the SRAMs' and the tiles' M4 pins, and halo_edge from the others.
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

# The last top chain holds the north strip and the east region. Its input
# stands at the west end of the north strip, its output above the east
# region.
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

# Bumps lie on a 50 um pitch for each rail, VSS half a pitch off VDD in x and
# y (die coordinates). M8 and M9 carry power only, VDD and VSS straps side by
# side at a 5 um pitch, each 1.5 um wide with 1 um between them, the widest
# that the deck's spacing to long wires allows. VSS straps stand at multiples
# of 5 um, so that three lie under each VSS pad (x = 45, 50, 55 under the
# bump at 50) and two VDD straps under each VDD pad (22.5 and 27.5 under the
# bump at 25). VSS is given the centred straps because its nearest bump
# column lies 30 um west of the block SRAMs on the east edge, the worst
# point of the grid, where VDD has a bump column above them.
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

# Three VDD straps on M5 cross each SRAM's M4 supply pins, for the 4 mW that
# each SRAM is taken to draw.
set m6_width  0.288
set m6_pitch  5.4
set m5_width  0.12
set m5_pitch  2.7

# Over the block SRAMs on the east edge the straps of M5 to M7 are twice as
# dense, since their column is the far end of the VSS grid.
set block_sram_straps {
    M5 0.12  1.35 0.300
    M6 0.288 2.7  0.513
    M7 0.544 2.7  1.000
}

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

# Register stages that cross the die stand in the north strip, at even steps
# between the regions that they join, and the core reset copy halfway between
# the west ports and the block buffer. They are held there through global
# placement, so that the cells around them follow.
set anchors {
    u_reserve_pipe.*          feed_channel east_channel
    u_slot_free_pipe.*        east_channel feed_channel
    u_event_pipe.*            east_channel northwest
    u_clock_reset.core_copy_n* west_channel east_channel
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT buffers alone, so that every branch tracks the same corner. The clock
# is estimated on M5, where it is routed, rather than on the kit's average.
# Skew is bounded, because the tree builder otherwise spends it on data
# paths, and the registers on port paths must lie within 30 ps of their mean.
# The smallest buffer is BUFx6f, because a weaker one on the top's long tree
# nets turns the routes' extra length into latency that the tree builder's
# estimate does not see.
set clock_buffers        {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_estimate_layer M5
set clock_max_skew       25
set clock_sink_slew      45

# The spine's buffers stand this far above the tile row, in the north strip.
set spine_buffer BUFx16f_ASAP7_75t_L
set spine_height 2.16

# SRAM clock pins hang this many levels above the nearest register leaf, and
# are then delayed until they lead the top's register mean by at most
# sram_clock_lead_most ps at SS.
set sram_clock_lead      2
set sram_clock_lead_most 50.0

# A local tap or tile pin whose registers lead their target by more than this
# gets delay buffers, one at a time, each of the size that lands them nearest.
set clock_delay_least   8.0
set clock_delay_most    4
set clock_delay_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Skew budgets, in ps: across the hierarchy, port registers from their mean,
# and between adjacent tiles.
set clock_skew_limit    120.0
set port_skew_limit     30.0
set adjacent_skew_limit 30.0

# Hold into the SRAMs needs about 77 ps at every corner with their derate,
# which the repair after the tree buffers. Setup keeps a little in hand for
# the routes.
set cts_setup_margin 10
set cts_hold_margin  15

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# The router takes a quarter of the tracks of M2 to M5 off its estimate, as
# the kit's own flow does, and a tenth of M6 and M7, which are less crowded by
# pins and supply vias, so that long wires rise off the SRAM channels. Repair
# on the global routes keeps a little in hand for the detailed routes.
set route_adjustments  {M2-M5 0.25 M6-M7 0.10}
set route_setup_margin 5
set route_hold_margin  5

# The ECO rounds on the routed database aim at these margins, and run only
# where an end misses on extracted wires.
set eco_setup_margin 5
set eco_hold_margin  5

# Fill of each threshold voltage that the rows hold: the divider's clock gate
# is an RVT cell.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# The router gives up on a call once a few rounds gain nothing, and up to
# this many further calls go on from its wires.
set route_extra_calls 2
