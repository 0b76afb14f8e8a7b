# The top's power grid: rails and M5/M6 straps over the channels and columns, a mesh on M7 to
# M9, and the partitions' M6 supply pins joined from M7. It replaces the common grid script,
# from which it differs in two places, both found by the top's detailed routing:
# - the M5 straps start 2.7 um from the die's west edge, because at 0.3 um their vias' M4 pads
#   hemmed in the M4 pins there (82 end-of-line faults);
# - the 1.6 um straps on M8 and M9 stand 1.0 um apart, as the technology's spacing table asks
#   for widths over 1 um; at 0.8 um the router found 19 spacing faults a layer.
source $env(FLOW_DIR)/common/read_libraries.tcl
read_db $env(LEVEL_DIR)/2_floorplan.odb
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The mesh on M7 to M9. M8 and M9 get the extraction rules' resistance, which the kit leaves
# out, and the vias above M6 get a wider cut pitch to keep the via spacing rule.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $pdn_mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $pdn_mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Hardened partitions bring their supply pins on M6.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partitions [$master getName]
  }
}
if {![llength $partitions]} {
  error "pdn: the top has no partitions"
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies $block
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $env(LEVEL_DIR)/3_pdn.odb
write_def $env(LEVEL_DIR)/3_pdn.def
