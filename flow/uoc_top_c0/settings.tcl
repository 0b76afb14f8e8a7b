source $env(FLOW_DIR)/uoc_top/settings.tcl

# clock trunks
# A trunk buffer every 60 um (A0: 100 um): on the C0 top's routed wires the trunks' buffer inputs
# read up to 84 ps at the slow corner against the 60 ps limit, and a BUFx16f has no larger size.
set clock_trunk_step 60
# Partition clock pins are hung on the tree 40 ps ahead of their aim (A0: 80 ps). The training
# partition's pin stands about 90 um west of the spine's south trunk, whose nets there arrive at
# 237.9 ps (y = 170 um) and 274.7 ps (y = 110 um) at the slow corner, and the pin's aim is 322 ps.
# With 80 ps only nets further north came within the aim, and the hang at y = 290 um, over 300 um
# of wire that the wire repair buffered four times, put the pin at 427.7 ps: the training's
# registers 92.6 ps after the top's, and scan_out[0] 25.3 ps late after the tree stage. With
# 40 ps the pin stood at 360.6 ps (registers 17.9 ps after the top's, 5.6 ps after the stage's
# repairs), and the banks' registers within 8 ps of the top's.
set clock_hang_lead 40
# The tree stage's scan enable buffers join no region, as in the C0 layout of 427b6ab.
set cts_join_regions {}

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

# The nets that reach both bank pairs from the fill stage are split at the hub by one strong
# buffer each, in the middle channel's rows west of the spine (flow/c0/hub_split.tcl).
set hub_split_box {80.0 226.68 158.7 238.66}
set hub_split_from fill_stage
set hub_split_cell BUFx16f_ASAP7_75t_R
set hub_split_pitch 3.6

# The middle channel's soft blockages are open to the placement stage's legalizations. Closed,
# they sent 577 of the first repair's buffers on the fill bus out of the channel's west half
# into the spine beside the hub, up to 97 um (legalized HPWL 810,550 to 854,338 um), and the
# repair after legalization found 1,966 long wires and inserted 6,095 buffers; open, legalization
# moved cells 0.3 um on average (HPWL to 812,872 um) and that repair inserted 923. They are
# closed again from the tree stage on: left open there, the tree stage's repairs stood 210 cells
# in the channel's last 10 um west of the spine (28 with them closed), and the ECO stage's first
# round left 38 to 88 routing markers beside the hub on the south pair's fill branches they drive.
set soft_blockages_open_in_placement 1

# From the routing stage on, the repairs' cures of wires that switching neighbours may throw
# among the partitions and at their inputs are off, since no limit asks for them. (With them on
# and off the repair on global routes inserted 19,112 and 19,243 buffers, so they were not what
# drove that repair; the routing stage now runs no electrical repair.)
set noise_cures 0

# The layer plan is dropped before detailed routing, which then follows the global route's
# guides: held to M5-M7, detailed routing left 3,865,839 violations after its first pass, most
# of them shorts on M6 in the middle channel and the strips (flow/c0/route.tcl). Dropped before
# global routing instead, the global route was 11,182 gcell edges short.
set long_net_layers_detailed 0
# No electrical repair on global routes: it found 1,291 slew violations but buffered 16,510 nets
# (19,243 buffers) that met the 90 ps limit too narrowly for what routing may add, after which
# global routing overflowed and detailed routing left 468,332 markers. The setup and hold
# repairs still run there, and the ECO stage repairs slew on the extracted wires.
set route_repair_design 0
