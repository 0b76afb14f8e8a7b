foreach lib [concat $env(STD_LIBS) $env(MACRO_LIBS) $env(PARTITION_LIBS)] {
  read_liberty $lib
}
