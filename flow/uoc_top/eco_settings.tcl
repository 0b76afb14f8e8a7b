# Settings of the ECO stage alone, kept apart so that a change here redoes only that stage.

# Share of each slew limit kept in hand by the electrical repair on the routed top's extracted
# wires, and the most rounds of repair and routing.
set eco_slew_margin 10
set eco_rounds 5
# Hold slack at the fast corner that the ECO stage keeps on extracted wires, in ps.
set eco_hold_target 6
# Most that a clock driver's new size may move the mean clock of the registers below it, in ps.
set eco_clock_shift 6
