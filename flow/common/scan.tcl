source $env(FLOW_DIR)/common/read_libraries.tcl
read_db $env(LEVEL_DIR)/3_pdn.odb
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Each DFFHQN becomes the SDFH of the same drive and threshold, whose QN and D keep their
# nets, so the function is unchanged while scan_en is low. SI stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Flops that the swap leaves out would break a chain.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops stay without scan"
}
puts "scan: $swapped flops swapped"

global_connect
write_db $env(LEVEL_DIR)/4_scan.odb
write_def $env(LEVEL_DIR)/4_scan.def
