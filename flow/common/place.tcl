source $env(FLOW_DIR)/common/read_libraries.tcl
read_db $env(LEVEL_DIR)/4_scan.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/$env(LEVEL)/settings.tcl
source $env(FLOW_DIR)/common/checks.tcl
set_dont_use $env(DONT_USE)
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

# global placement
global_placement -timing_driven -density $place_density -random_seed 1
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# scan chains
source $env(FLOW_DIR)/common/stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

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
repair_timing -setup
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
repair_design
repair_timing -setup -skip_pin_swap
join_regions $block
detailed_placement
check_placement -verbose

# legality
global_connect
check_supplies [ord::get_db_block]
check_macros [ord::get_db_block]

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
