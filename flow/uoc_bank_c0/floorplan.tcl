# C0 keeps the A0 outline and macro placement, and places the pins along the same east edge.
source $env(FLOW_DIR)/uoc_bank/floorplan.tcl

# Pins spread along the whole spine edge. A0 puts the 575 inputs on the half of the edge that
# faces the hub, so that in the top the four banks' inputs all stand within 70 um of the hub.
# Without the buffers that A0's placement keeps, the top's global route overflowed at the hub
# and along the spine beside it (1,144 to 2,054 gcell edges over, record C0 recovery). Here
# inputs and outputs alternate in proportion over the whole edge, each in its A0 order.
set pins {}
set i_in 0
set i_out 0
set n_in [llength $inputs]
set n_out [llength $outputs]
while {$i_in < $n_in || $i_out < $n_out} {
  if {$i_out >= $n_out || ($i_in < $n_in && $i_in * $n_out <= $i_out * $n_in)} {
    lappend pins [lindex $inputs $i_in]
    incr i_in
  } else {
    lappend pins [lindex $outputs $i_out]
    incr i_out
  }
}
place_east_pins $pins $side $corner_keepout [expr {$side - $corner_keepout}]
puts "floorplan: C0 places [llength $pins] pins on the east edge, inputs and outputs alternating"
