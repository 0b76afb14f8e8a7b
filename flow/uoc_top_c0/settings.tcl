source $env(FLOW_DIR)/uoc_top/settings.tcl

# C0 placement
# The timing-driven placement keeps none of the buffers that its repair passes put on a
# placement not yet spread; the repairs after it buffer the spread placement.
set placement_keeps_buffers 0
# Ports buffered by the placement stage (inputs, outputs, both or neither): both, since sign-off
# holds every port to a buffer.
set port_buffers {inputs outputs}
# The scan flops' larger drives, which the repairs may choose (synthesis never does).
set layout_sizes {SDFHx*}
# Drivers are sized until their loads see at most this slew, in ps, in up to this many passes.
set size_slew_aim 85
set size_passes 8
# Nets longer than this, in um of their pins' half perimeter, are routed on these layers: the
# fill bus, the spine's bank inputs and outputs and the pair registers' wires to the east
# column run 150 to 350 um. On M6-M7 alone global routing overflowed along the spine, where M7
# is the only vertical layer over the banks; M5-M7 left fewer edges over (1,144).
set long_net_length 60
set long_net_layers M5-M7
# The setup repair before the tree sizes cells alone.
set setup_repair_buffers 0
# The first electrical repair aims at 115 ps, the one after legalization at the constraints'
# 90 ps, and both put only strong buffers on the wires. Aimed at 90 ps at once with every
# buffer, the repair put 18,694 buffers into the top (8,856 of them BUFx3), against 11,511 with
# these settings and the planned scan enable tree.
set place_slew_limit 115
set repair_buffers {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# hold
# The hold uncertainty of 10 ps is in the constraints; the repair keeps 6 ps more (A0 kept
# 10 ps over its 5 ps).
set hold_margin 6

# scan enable tree, planned at placement: leaf buffers drive at most 24 scan pins within 40 um
# (half perimeter), each upper buffer at most 12 buffers within 80 um.
set scan_tree 1
set scan_tree_leaf_loads 24
set scan_tree_leaf_span 40
set scan_tree_leaf_cell BUFx4f_ASAP7_75t_R
set scan_tree_fanout 12
set scan_tree_span 80
set scan_tree_cell BUFx8_ASAP7_75t_R
