set_thread_count $::env(NUM_THREADS)

# LIBERTY BY CORNER
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(MACRO_LIBS_FAST) { read_liberty -corner fast $lib }
