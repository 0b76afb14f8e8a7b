# C0 placement: the A0 stage with the placement's kept buffers and the port buffers set by
# the level (placement_keeps_buffers, port_buffers), the scan flops' drives freed for the
# repairs (layout_sizes), and drivers sized for slew ahead of the electrical repair
# (size_slew_aim, size_passes), so that it buffers only what no size serves.
source $env(FLOW_DIR)/common/read_libraries.tcl
read_db $env(LEVEL_DIR)/4_scan.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
set_dont_use $env(DONT_USE)
# Cells that the layout's repairs may size to although synthesis never picks them (C0: the
# scan flops' larger drives, which the scan swap leaves at the least one).
if {[llength $layout_sizes]} {
  unset_dont_use [get_lib_cells $layout_sizes]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $env(LEVEL_DIR)/reports

# unit regions
# The floorplan names the registers of each region, and they are added here because the scan
# swap made them anew. A pattern that matches no register fails the stage.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set members [odb::dbStringProperty_find $region members]
  if {$members eq "NULL"} {
    continue
  }
  foreach pattern [$members getValue] {
    set matched 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      if {[$inst getRegion] ne "NULL"} {
        error "place: [$inst getName] matches two regions"
      }
      $region addInst $inst
      incr matched
    }
    if {$matched == 0} {
      error "place: region [$region getName] pattern $pattern matches nothing"
    }
  }
  puts "place: region [$region getName] holds [llength [$region getRegionInsts]] cells"
}

# A level may place cells of its own first (flow/LEVEL/place_hook.tcl). They are held where it
# put them while the rest are placed ($held_cells), and then given back to the legalizer.
set held_cells {}
if {[file exists $env(FLOW_DIR)/$env(LEVEL)/place_hook.tcl]} {
  source $env(FLOW_DIR)/$env(LEVEL)/place_hook.tcl
}

# Partial placement blockages (placement_blockages: {x1 y1 x2 y2 max_density_percent} in um),
# which leave room for wires where the routes crowd.
if {[info exists placement_blockages]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach box $placement_blockages {
    lassign $box x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
  }
  puts "place: [llength $placement_blockages] partial placement blockages"
}

# A level may split the nets that reach both bank pairs at the hub before the repairs
# (hub_split_box: the rows where the split buffers stand, {x1 y1 x2 y2} in um), from drivers in
# the region hub_split_from, with buffers of hub_split_cell one every hub_split_pitch um. They
# stand before global placement, which places the rest round them, and they and the nets behind
# them are held through the placement's repairs.
set hub_split_held {}
if {[info exists hub_split_box]} {
  source $env(FLOW_DIR)/c0/hub_split.tcl
  set hub_split_held [c0_hub_split $block [[ord::get_db] findMaster $hub_split_cell] $hub_split_box \
    $hub_split_pitch $hub_split_from {u_bank0 u_bank1} {u_bank2 u_bank3}]
  puts "place: [expr {[llength $hub_split_held] / 2}] nets split at the hub"
}

# global placement
global_placement -timing_driven -density $place_density -random_seed 1 \
  -keep_resize_below_overflow [expr {$placement_keeps_buffers ? 1.0 : 0.0}]
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
# A level may open its soft blockages to the placement stage's legalizations once global
# placement has kept its logic out of them (soft_blockages_open_in_placement), since the
# legalizer takes them as closed to every cell that it moves, the repairs' buffers too. They are
# set again for the later stages.
set soft_blockages {}
if {[info exists soft_blockages_open_in_placement] && $soft_blockages_open_in_placement} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }
}

# scan chains
source $env(FLOW_DIR)/common/stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
if {[llength $port_buffers] > 0} {
  buffer_ports {*}[lmap kind $port_buffers {string cat - $kind}]
}
# scan enable tree, planned before the repairs
if {$scan_tree} {
  source $env(FLOW_DIR)/c0/scan_enable_tree.tcl
  puts "place: [scan_enable_tree $block scan_en $scan_tree_leaf_loads $scan_tree_leaf_span $scan_tree_fanout \
    $scan_tree_span $scan_tree_leaf_cell $scan_tree_cell] buffers in the scan enable tree"
  estimate_parasitics -placement
}

# layer plan
# Nets longer than long_net_length (half the perimeter of their pins' box, in um) are routed on
# long_net_layers, whose wires have a third to a half of the average resistance that the
# estimates otherwise give every net, so the repairs buffer them for those layers.
# A level with no long_net_layers plans none.
source $env(PNR_OPTIONS)
set long_nets {}
foreach net [expr {[llength $long_net_layers] ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron]) > $long_net_length} {
    lappend long_nets [$net getName]
  }
}
plan_net_layers $long_nets $long_net_layers
puts "place: [llength $long_nets] nets over $long_net_length um routed on $long_net_layers"
estimate_parasitics -placement

source $env(FLOW_DIR)/c0/size_for_slew.tcl
puts "place: [size_for_slew $block $size_slew_aim $size_passes $env(DONT_USE) $layout_sizes] drivers sized for slew"
# A level may repair data nets here to a looser limit (place_slew_limit, ps) and leave the
# constraints' limit to the repairs on global routes and extracted wires, which see the wires'
# layers.
if {[info exists place_slew_limit]} {
  set_max_transition $place_slew_limit [current_design]
}
# A level may name the buffers that the electrical repair puts on wires (repair_buffers): strong
# ones drive longer wires, where the repair otherwise strings small ones close together.
proc repair_buffers_only {} {
  global repair_buffers env
  if {![info exists repair_buffers]} {
    return {}
  }
  set barred {}
  foreach cell [get_lib_cells BUF*] {
    set name [get_name $cell]
    if {[lsearch -exact $repair_buffers $name] >= 0} {
      continue
    }
    set used 1
    foreach pattern $env(DONT_USE) {
      if {[string match $pattern $name]} {
        set used 0
      }
    }
    if {$used} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  return $barred
}
set barred_buffers [repair_buffers_only]
repair_design
if {[llength $barred_buffers]} {
  unset_dont_use $barred_buffers
}
if {[info exists place_slew_limit]} {
  read_sdc $env(SDC)
}
# The repair puts its buffers on the wires' routes, over partitions too, and the legalizer then
# moved some of them up to 98 um at the top, where the next repair found 2,492 long wires and
# put in 24,054 buffers. A level may spread the new buffers first by an incremental global
# placement (spread_repairs).
if {[info exists spread_repairs] && $spread_repairs} {
  global_placement -incremental -density $place_density -random_seed 1
  estimate_parasitics -placement
}

# setup repair
# The nets from each chain's last element to its scan output are kept out of the repair,
# because the floorplan check follows a chain through at most four buffers and the repair
# once moved a scan output behind two more.
set chain_ends {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lappend chain_ends $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach net $chain_ends {
  $net setDoNotTouch 1
}
# Before the tree the setup repair sizes every cell together and buffers paths that meet:
# 7,575 buffers in the bank for 9 late endpoints. Here it may size cells alone
# (setup_repair_buffers 0); the stages after the tree buffer what still misses.
# The repair also buffers paths that meet, for slack beyond the target (1,362 buffers in the bank
# with no late endpoint), so it runs only where an endpoint is late.
if {[worst_slack -max] < 0} {
  repair_timing -setup {*}[expr {$setup_repair_buffers ? {} : [setup_sizing_options]}]
}
foreach net $chain_ends {
  $net setDoNotTouch 0
}

# The legalizer keeps every cell outside a region that is not its member, so the logic and
# buffers that placement and repair put inside a region join it, rather than being moved out.
proc join_regions {block} {
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $region addInst $inst
          break
        }
      }
      if {[$inst getRegion] ne "NULL"} {
        break
      }
    }
  }
}

join_regions $block
detailed_placement

# Cells that legalization moved far can break slew limits, so the electrical repair runs again,
# and a setup repair that rebuilds no logic takes back what its buffers cost.
estimate_parasitics -placement
set barred_buffers [repair_buffers_only]
repair_design
if {[llength $barred_buffers]} {
  unset_dont_use $barred_buffers
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap {*}[expr {$setup_repair_buffers ? {} : [setup_sizing_options]}]
}
join_regions $block
detailed_placement
check_placement -verbose

# legality
global_connect
check_supplies [ord::get_db_block]
check_macros [ord::get_db_block]

# A level may keep the layer plan for the placement's repairs alone (long_net_layers_route 0),
# so that the routers choose the long nets' layers.
if {[info exists long_net_layers_route] && !$long_net_layers_route} {
  set planned {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend planned [$net getName]
    }
  }
  clear_net_layers $planned
}

foreach box $soft_blockages {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
foreach object $hub_split_held {
  $object setDoNotTouch 0
  if {[$object getObjectType] eq "dbInstObj"} {
    $object setPlacementStatus PLACED
  }
}
write_db $env(LEVEL_DIR)/5_place.odb
write_def $env(LEVEL_DIR)/5_place.def

# Timing is read with ideal clocks, scan flops, clock gates, derates and uncertainty in.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_place_paths.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
  > $report_dir/5_place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_electrical.rpt
report_design_area > $report_dir/5_place_area.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [open $report_dir/5_place_timing.rpt w]
puts $summary [format "setup wns %.1f ps" $wns]
puts $summary [format "setup tns %.1f ps" $tns]
puts $summary [format "hold wns %.1f ps" $hold]
close $summary
puts [format "place: setup wns %.1f ps, tns %.1f ps, hold %.1f ps" $wns $tns $hold]

# Unconstrained endpoints fail the stage.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set checks [open $report_dir/5_place_check_setup.rpt w]
puts $checks $setup_text
close $checks
if {[regexp -nocase {unconstrained} $setup_text]} {
  error "place: unconstrained endpoints, see $report_dir/5_place_check_setup.rpt"
}
