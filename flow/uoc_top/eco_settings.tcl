# Settings of the ECO stage alone, kept apart so that a change here redoes only that stage.

# Share of each slew limit kept in hand by the electrical repair on the routed top's extracted
# wires, and the most rounds of repair and routing.
set eco_slew_margin 10
set eco_rounds 5
# Hold slack at the fast corner that the ECO stage keeps on extracted wires, in ps.
set eco_hold_target 6
# Most that a clock driver's new size may move the mean clock of the registers below it, in ps.
set eco_clock_shift 6
# Each two-pin data net over its slew limit whose pins lie more than this many um apart gets a
# repeater of this cell halfway along its wire, off the blocks, before a round's repair
# (flow/common/eco_split.tcl): on the layout with the repaired training partition, a buffer that
# the first round put between the partitions kept 204 ps at its input through four more rounds.
set eco_split_cell BUFx8_ASAP7_75t_R
set eco_split_length 40
# A data net over its slew limit whose routed wire is longer than this many um and than this
# many times the half perimeter of its pins is routed again from scratch (flow/common/eco.tcl).
set eco_detour_length 40
set eco_detour_ratio 4
