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
