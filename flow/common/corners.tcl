# the slow and fast corners in one session, so that repairs after the tree
# see setup and hold at both; the stage's own LIB_FILES is not read

define_corners slow fast
set ::env(LIB_FILES) {}
source flow/common/setup.tcl

foreach corner {slow fast} files {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($files) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE)
