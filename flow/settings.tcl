# Layout settings by stage

# Floorplan
# Outline fixed at the release 2.0 RTL freeze (LANES 32), a 1.5:1 rectangle of whole rows and sites sized for
# 62% starting utilization of the netlist that placement starts from.
set frozen_die_width 3175.20
set frozen_die_height 2116.80
# Whole sites across and whole rows up, so that cells, rows and tracks stay in step.
set core_margin_x 20.16
set core_margin_y 22.68
set macro_halo 20.0
# The ring column's east face carries the read words of all eight ring macros up and down to the crossbar at
# mid-height, so its halo is wider.
set ring_face_halo 40.0
# Space between the backs of two macro pairs, which their halos cover.
set back_gap 5.0
# Logic channel between the pin edges of a face-to-face pair. A store channel carries about 320 nets of its
# east pair out through one mouth into the corridor, which at 32 lanes took 146 um.
set ring_channel 130.0
set store_channel 146.0
# Most cell density in a channel during global placement, in percent.
set ring_channel_density 50
set store_channel_density 20
# Most cell density, in percent, in the strip south of the lowest ring macro during global placement (the
# place farthest from the supply taps): about half of what the open die takes, so that even the lane groups'
# registers there draw half the current that they drew at the first release 2.4 placement.
set corner_strip_density 30
# Space between the two store macros of one row. It holds no cells and serves as a vertical corridor from the
# middle of each store channel to the logic between the banks. At 40 and 80 um it overflowed, and at 110 um
# by a track at 32 lanes.
set side_gap 124.0
# Cell-free length of a corridor beyond its bank, towards the middle of the die.
set corridor_mouth 60.0
# The channels have no rows for this far on either side of a corridor. A rail there would join a TopMetal1
# strap through a via stack, whose pads take horizontal tracks just where the channel's wires turn into the
# corridor.
set corridor_row_margin 40.0

# Strong drivers
# Two abutted sg13g2_inv_4 of one repair chain drew the worst dynamic drop of layout L25-1 at the fast corner
# from one stretch of Metal1 rail. Cells of these masters keep this many free sites on their right in every
# legalisation, so that no two of them share a rail stretch side by side, and the decap fill can take the gap.
set strong_drivers {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}
set strong_driver_padding 4

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Tracks on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pin_pitch 2.4
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set macro_metal5_width 2.0
set macro_metal5_pitch 40.0
# TopMetal1 and TopMetal2 carry no signals. Their straps cover 53% and 58% of the die, and up to 65% and 60%
# locally, under the kit's density limit of 70%.
set topmetal1_width 20.0
set topmetal1_pair 56.0
set topmetal1_stagger 42.0
set topmetal1_edge_spacing 4.0
set topmetal1_edge_width 10.0
set topmetal1_east_spacing 2.0
set topmetal2_width 24.0
set topmetal2_pitch 80.0
set tap_width 30.0
set tap_offset 60.0
set rail_via_columns 8

# Placement
set place_density 0.60

# Clock tree
# Leaves drive at most eight sinks, the kit's fanout limit. Sign-off holds clock pins to 150 ps at the
# typical corner, and the slow corner's edges are about 1.3 times as slow, with clock gates' inputs a
# little slower than the registers' that the tree aims at.
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_max_slew 0.17
# Slew at the slow corner above which a clock net's driver is sized up.
set clock_pin_slew 0.18
set clock_buffer sg13g2_buf_8
# The macros' clock pins run ahead of the flip-flops that feed and capture them, which covers the macros'
# input hold at the slow corner. The tree aims above the least lead, because routing and repair took up to
# 0.17 ns of it at 32 lanes.
set macro_clock_lead 0.85
set macro_clock_lead_min 0.6
# lite_clk follows the insertion delay of clk within 0.2 ns on the routed layout (make clocks). Routing made
# clk's mean insertion 0.15 to 0.19 ns longer than lite_clk's over what the tree's estimates gave (layouts
# L24-5 and L25-1: 0.019 ns grew to 0.167, and 0.064 to 0.251, at the slow corner), so on the estimates
# lite_clk's root chain aims this far past clk's mean, to land near the middle of the band once routed.
set lite_clock_lead 0.08
# Most buffers in lite_clk's root chain.
set lite_clock_buffers 40

# Hold repair
# With the macros clocked early, their inputs no longer need the 0.1 ns margin that the kit's SRAMs ask for
# on a balanced tree, and 0.05 ns covers the step from estimated to extracted wires.
set hold_margin 0.05

# Setup margin of the routed repair
# The repair times on the layout tool's own extraction of selected nets (the others read quickly), which on
# layout L26-1 gave a path of large nets with slow edges 0.058 ns of slack where sign-off's extractor gives
# 0.004 ns, so the repair left it; it now aims 0.1 ns above zero, to end with margin by sign-off's extractor.
set routed_setup_margin 0.10

# Global routing capacity cuts
# The routed die uses about a fifth of its tracks, and the detailed router has routed every die so far without
# a violation. At 32 lanes a few gcells at the ring column's face and the store channels' mouths ran a track
# over the cut capacity of Metal2 and Metal3 while tracks were free there, so the global router now counts
# every track.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# Fill
# Decap cells placed after the last detailed route are clean against the kit's whole deck: the router keeps
# signals on Metal2 to Metal5 and lands on Metal1 only inside cell pins, so no landing comes near a free site
# (run D23). Plain fill cells take only the gaps too small for a decap cell. The decap clearance is the
# distance that a decap cell keeps from any Metal1 shape of a signal net, and none is needed.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set decap_clearance 0.0
