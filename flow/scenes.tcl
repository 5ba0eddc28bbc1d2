# Timing scenes: every mode at the slow and the fast corner
# Sourced after read_db. The slow libraries are read first, so they give pins and functions.
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

foreach mode {func mbist shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func mbist shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $memory_libs]
}
set_mode func
