# Settings of the ECO stage alone, kept apart so that a change here redoes only that stage.
# Training's scan enable tree is built on estimated wires and then kept from the repairs by the
# functional constraints' case analysis; on one routed layout nine of its SE pins read up to
# 126.7 ps in sign-off against 120 ps. The routed level is therefore repaired on its extracted
# wires as the top is, with the tree's case analysis lifted.

# Share of each slew limit kept in hand by the electrical repair on the extracted wires (sign-off
# times the slow corner at the largest RC), and the most rounds of repair and routing.
set eco_slew_margin 10
set eco_rounds 5
# Hold slack at the fast corner that the ECO stage keeps on extracted wires, in ps.
set eco_hold_target 2
# Most that a clock driver's new size may move the mean clock of the registers below it, in ps.
set eco_clock_shift 6
