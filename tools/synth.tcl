# gatesyn script for one level; the Makefile passes its inputs in the environment

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: standard cells first (they set the units), macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# cells that the flow bars, DFFHQx4 among them since it has no scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# registers as the RTL names them, for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates on register enables, test enable tied low until scan insertion
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

# parameters of the top for a trial; the build itself takes the RTL's defaults
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out/hints
write_hints $out/hints

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -stored $out/synth_registers.tsv
write_netlist $out/synth.v
