source $env(FLOW_DIR)/uoc_train/settings.tcl

# C0 placement
# The timing-driven placement keeps none of the buffers that its repair passes put on a
# placement not yet spread; the repairs after it buffer the spread placement.
set placement_keeps_buffers 0
# Ports buffered by the placement stage (inputs, outputs, both or neither): both, since sign-off
# holds every port to a buffer (without them training's run failed on 126 ports).
set port_buffers {inputs outputs}
# The scan flops' larger drives up to x3, which the repairs may choose (synthesis never does).
# With x4 as well (2,488 of 2,917 flops took it, 0.45 um2 against 0.36) the layout held 31,607
# cells but came to 58.9% utilization at placement, over the plan's 56 +- 2% (58.8% in four
# passes of sizing); without larger flops, 34,019 cells. Up to x3: 33,312 cells, over the goal
# of 32,800 (signoff/pending).
set layout_sizes {SDFHx1_* SDFHx2_* SDFHx3_*}
# Drivers are sized until their loads see at most this slew, in ps, in up to this many passes.
set size_slew_aim 85
set size_passes 8
# No layer plan: with the nets over 60 um held to M5-M6, 220 mm of the bank's 314 mm of wire
# went there and detailed routing left 93,896 violations, most of them shorts on M5 and M6.
set long_net_length 60
set long_net_layers {}
# The setup repair before the tree sizes cells alone.
set setup_repair_buffers 0
# The first electrical repair aims at 115 ps, the one after legalization at the constraints'
# 90 ps. Aimed at 90 ps at once, the repair put 4,076 buffers into the bank, against 2,041 so
# (it keeps a margin of its own under the limit that it is given).
set place_slew_limit 115

# hold
# The hold uncertainty of 10 ps is in the constraints; the repair keeps this much more, about
# what the A0 flow kept in all (10 ps over its 5 ps), since flat timing read a block's hold 4 to 6 ps
# worse than the block alone. The kit's delay cells serve the hold repair alone.
set hold_margin 6
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# scan enable tree, planned at placement: leaf buffers drive at most 24 scan pins within 40 um
# (half perimeter), each upper buffer at most 12 buffers within 80 um.
set scan_tree 1
set scan_tree_leaf_loads 24
set scan_tree_leaf_span 40
set scan_tree_leaf_cell BUFx4f_ASAP7_75t_R
set scan_tree_fanout 12
set scan_tree_span 80
set scan_tree_cell BUFx8_ASAP7_75t_R

# scan chains stitched again by leaf of the clock tree, leaves in bands of this height (um)
set scan_leaf_band 10
