# Setup is repaired at the slow corner and hold at the fast one in the same session. The
# memories have one view, which serves both corners.
define_corners SS FF
foreach lib [concat $env(STD_LIBS) $env(MACRO_LIBS) $env(PARTITION_LIBS)] {
  read_liberty -corner SS $lib
}
set partition_fast_libs [string map {_SS.lib _FF.lib} $env(PARTITION_LIBS)]
foreach lib [concat $env(STD_LIBS_FF) $env(MACRO_LIBS) $partition_fast_libs] {
  read_liberty -corner FF $lib
}
