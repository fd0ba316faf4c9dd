set_thread_count $::env(NUM_CORES)

# CORNERS
# Sign-off judges SS, TT and FF, so repair sees all three. The register file
# has a typical view only, which every corner reads.
define_corners slow typical fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
