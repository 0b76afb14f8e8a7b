# Reads a global route's congestion report against a placed layout, as the route stage does.
set check route_congestion
foreach name {CHECK_ODB CHECK_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $check $name is not set or not readable"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
source flow/common/checks.tcl
if {[catch {edge_overflow [ord::get_db_block] $::env(CHECK_REPORT)} result]} {
  puts "FAIL $check $result"
  exit 1
}
puts "PASS $check $result gcell edges one track short at block edges"
exit 0
