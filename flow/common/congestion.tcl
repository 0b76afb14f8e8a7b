source $env(FLOW_DIR)/common/corners.tcl
read_db $env(CONGESTION_DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# global route as the route stage starts it, where overflow is drawn rather than refused
global_route -congestion_report_file $env(CONGESTION_DIR)/congestion.rpt -allow_congestion

# usage and capacity of each gcell, summed over the signal layers of each direction
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] bottom_layer top_layer
set bottom [[$tech findLayer $bottom_layer] getRoutingLevel]
set top [[$tech findLayer $top_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= $bottom && $level <= $top} {
    lappend layers $layer
  }
}

set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set table [open $env(CONGESTION_DIR)/congestion.csv w]
puts $table "x0,y0,x1,y1,h_capacity,h_usage,v_capacity,v_usage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    array set sum {HORIZONTAL,capacity 0 HORIZONTAL,usage 0 VERTICAL,capacity 0 VERTICAL,usage 0}
    foreach layer $layers {
      set direction [$layer getDirection]
      set sum($direction,capacity) [expr {$sum($direction,capacity) + [$grid getCapacity $layer $i $j]}]
      set sum($direction,usage) [expr {$sum($direction,usage) + [$grid getUsage $layer $i $j]}]
    }
    puts $table [join [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]] \
      $sum(HORIZONTAL,capacity) $sum(HORIZONTAL,usage) $sum(VERTICAL,capacity) $sum(VERTICAL,usage)] ,]
  }
}
close $table
puts "congestion: [llength $layers] layers, [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells"
