# Settings of the ECO stage alone, kept apart so that a change here redoes only that stage.
# C0 holds the 90 ps data limit and the 10 ps hold uncertainty from its constraints.

# Share of each slew limit kept in hand by the electrical repair on the routed top's extracted
# wires, and the most rounds of repair and routing.
set eco_slew_margin 10
set eco_rounds 5
# Hold slack at the fast corner that the ECO stage keeps on extracted wires, over the 10 ps of
# uncertainty, in ps.
set eco_hold_target 2
# Most that a clock driver's new size may move the mean clock of the registers below it, in ps.
set eco_clock_shift 6
# Tries of routing a round's nets again, the nets at the markers of each try routed anew.
set eco_route_tries 3
