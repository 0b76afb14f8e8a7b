# Reads CHECK_DEF with the kit's views and any partition views. A missing input ends the
# check with its FAIL line.
proc stop {message} {
  puts "FAIL $::check $message"
  exit 1
}

foreach name {CHECK_DEF TECH_LEF CHECK_CELL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set def_file $::env(CHECK_DEF)
set lefs [concat [list $::env(TECH_LEF)] $::env(CHECK_CELL_LEFS)]
foreach name {CHECK_MACRO_LEFS CHECK_BLOCK_LEFS} {
  if {[info exists ::env($name)]} {
    set lefs [concat $lefs $::env($name)]
  }
}
foreach path [concat $lefs [list $def_file]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$def_file holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Taps, fill and decap are physical cells, and partitions and memories are blocks.
proc physical_cell {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc cell_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
