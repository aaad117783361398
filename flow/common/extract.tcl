# Parasitics of a routed DEF, as sign-off extracts them. The technology LEF
# gives the cuts no resistance, and the router's own extraction leaves the
# vias out: on the top it put the clock's mean arrival 12 to 16 ps ahead of
# sign-off's. This extraction gives each cut the resistance of the
# platform's estimates. Every SPEF that the flow hands on comes from here.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set cuts 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "extract: no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $cuts cut layers with resistance, parasitics in $::env(EXTRACT_SPEF)"
