# Options of the place and route tool's own that a stage adds to a standard command. Each proc
# returns a list of options, empty where the tool has none; a stage names only the proc.

# detailed_route of an ECO with frozen nets: the tool's -first_nets routes them first and has
# them give way last, where the router otherwise moves a sound wire to make way.
proc route_options_frozen {nets} {
  if {![llength $nets]} {
    return {}
  }
  return [list -first_nets $nets]
}

# Routing layers planned for named nets: the tool's set_net_routing keeps each net on its range
# through the repairs (nets behind new buffers take it over) and the routers, and its wire
# estimates price the net by those layers.
proc plan_net_layers {net_names layers} {
  if {![llength $net_names]} {
    return
  }
  set_net_routing -layers $layers $net_names
}

# Setup repair by sizing alone: the tool's repair_timing -skip_buffering still buffered paths
# (2,029 buffers in the bank), while -sequence limits it to the moves named.
proc setup_sizing_options {} {
  return [list -sequence size,swap,vt_swap]
}

# Hold repair of ends that miss the margin alone: the tool's repair_timing -hold otherwise also
# pads ends that meet it narrowly (562 buffers in the bank's routing stage for 3 late ends), and
# -hold_missed_only keeps nothing in hand at ends that meet the margin.
proc hold_repair_options {} {
  return [list -hold_missed_only]
}

# Drops the routing layers planned for named nets, so that the routers choose their layers.
proc clear_net_layers {net_names} {
  if {![llength $net_names]} {
    return
  }
  set_net_routing -reset $net_names
}

# Cures of nets that switching neighbours may throw: beside the constraints' limits, the tool's
# repairs cure wires among and over hardened blocks and the inputs of blocks for crosstalk, which
# no limit of this design asks for. set_signoff_parts -noise_cures 0 ends them; the setting is
# kept in the design database, so the later stages keep it.
proc noise_cures_off {} {
  set_signoff_parts -noise_cures 0
}

# Setup repair after placement, of failing paths alone: before detailed routing the tool's
# repair_timing otherwise sizes and buffers all cells together, on paths that met as well (7,322
# buffers in the C0 training's tree stage for one late end, and 419 in the training's routing
# stage with none late), and -few_cells limits it to the cells of failing paths.
proc setup_repair_late_options {} {
  return [list -few_cells]
}
