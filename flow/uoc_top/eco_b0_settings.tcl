# Settings of the B0 ECO alone, kept apart so that a change here redoes only that stage.

# electrical repair
# Share of each slew limit kept in hand on the extracted wires, in percent.
set eco_b0_slew_margin 5
# Share under the constraints' data transition limit at which every pin is judged, in percent:
# sign-off read 4 scan enable pins at up to 93.3 ps on the first B0 layout, 3.7% over, when this
# stage judged on the router's own extraction.
set eco_b0_slew_aim_margin 5
# Repeater put halfway between the driver and the loads of a net that stays over its slew
# limit on extracted wires.
set eco_b0_repeater BUFx4f_ASAP7_75t_R
# Most loads of a net that gets a repeater: nets of two loads stayed at up to 94 ps with
# repeaters on one-load nets alone.
set eco_b0_repeater_loads 4
# Least distance from the driver to the centre of the loads, in um, for a repeater; nearer
# loads are left to the repair, which sizes the driver.
set eco_b0_repeater_reach 40
# A buffer of less drive that drives such a nearer net over its limit takes this cell.
set eco_b0_near_driver BUFx4f_ASAP7_75t_R
# Classes of the slew counts ahead of the units, each a name and patterns on net, cell and pin
# names: the spine takes the banks' responses and their steering, the fill bus the stage that
# fans out to all four banks, then the ops queue.
set eco_b0_net_classes {
  spine {u_bank*/resp_* u_steer.*}
  fill_bus {u_bank*/fill_* u_fill.*}
  ops_queue {u_ops_queue.*}
}

# hold repair
# Every corner keeps this much hold slack, in ps, over the 10 ps of uncertainty, and the repair
# aims at the margin. The delay cells of the level's settings are freed for it alone.
set eco_b0_hold_target 1.0
set eco_b0_hold_margin 4.0
set eco_b0_hold_share 8

# setup repair
set eco_b0_setup_margin 0

# rounds of each class, passes over the classes, routes of one round's nets, and the share
# of instances that may move
set eco_b0_rounds 4
set eco_b0_passes 2
set eco_b0_route_tries 3
set eco_b0_move_limit 3.0
# Most that the router may move a clock load pin's late arrival, in ps, where it moves a
# clock wire aside.
set eco_b0_clock_shift 0.5
