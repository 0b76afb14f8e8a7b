# Parasitics of the layout in memory, extracted as sign-off extracts them: the layout goes out as
# DEF to the open place-and-route tool (flow/common/extract.tcl), and its SPEF is read back. The
# router's own extraction read wires lighter than sign-off's (on the B0 top, load_slew39491/A at
# 81.0 ps against sign-off's 91.8 ps, same timing and rules, run 59f860c), so a stage that
# judged slew on it let pins over the limit through. A failed extraction fails the stage. With
# read 0 the SPEF is only written.
proc extract_layout {spef {read 1}} {
  global env
  set base [file rootname $spef]
  file delete $spef
  write_def $base.extract.def
  set ::env(EXTRACT_DEF) $base.extract.def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$env(EXTRACT_RUN) $env(FLOW_DIR)/common/extract.tcl > $base.extract.log 2>@1} message]} {
    error "extract_layout: the extraction of $spef failed ($message); see $base.extract.log"
  }
  file delete $base.extract.def
  if {![file exists $spef]} {
    error "extract_layout: the extraction wrote no $spef; see $base.extract.log"
  }
  if {$read} {
    read_spef $spef
  }
}
