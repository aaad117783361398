# SIGNOFF_MODE picks the mode (func, scan_shift, scan_capture or mbist, as the
# specification, section Clocks, resets and modes, has them). Without it the
# layout flow's mode applies: func timing with test_mode, scan_en and
# bist_mode left free, so that shift paths get their hold repair as well.
#
# port budgets, from the specification, section Ports: the top takes 55% of
# the period on every path across the partition's boundary
#   functional, 941 ps: inputs arrive 0.55 x 941 = 518 ps after the clock, and
#   outputs must leave by 941 - 518 = 423 ps (output delay 518 ps)
#   scan, 10 ns: the same share, 5500 ps in and out
# ifft_ready comes straight from the top's skid-buffer ready flop and is used
# in the same cycle, so it has the 518 ps of any other input. Minimum delays
# are 0, as a path may have nothing but wire on the top's side.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func scan_shift scan_capture mbist flow}} {
  error "sbr_layer.sdc: unknown mode $mode"
}

# clk
if {$mode in {scan_shift scan_capture}} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode controls
switch $mode {
  func {
    # functional operation: test and BIST controls stand at 0
    set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
  }
  scan_shift {
    # shift: scan enable high, reset synchronizer bypassed
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
  scan_capture {
    # capture: reset synchronizer bypassed
    set_case_analysis 1 [get_ports test_mode]
    # capture: scan enable low
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # memory BIST: the banks take the BIST engine's inputs
    set_case_analysis 1 [get_ports bist_mode]
    # the tester holds test_mode and scan_en low while BIST runs
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
}

# BIST select reaches the bank multiplexers from the register bist_mode_q,
# which the case analysis on the port does not pass. The register is left
# free: held at 1 it would close the clock gates of the functional registers
# and leave them unclocked, so both inputs of the bank multiplexers are timed
# in func and in mbist, which is pessimistic and safe.

# drivers and loads; the timing views for the top are written without the
# drivers (sdc_drivers 0), which their model would count into every arc
set_load 5 [all_outputs]
if {![info exists ::sdc_drivers] || $::sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.55 * $period)}]

# feed from the top
set feed [get_ports {prb_valid prb_data[*] prb_sym[*] prb_addr[*] prb_rep prb_eos prb_marker}]
set_input_delay {*}$outside -max $budget $feed
set_input_delay {*}$outside -min 0 $feed
set_output_delay {*}$outside -max $budget [get_ports prb_credit]
set_output_delay {*}$outside -min 0 [get_ports prb_credit]

# readout to the top
set readout [get_ports {ifft_valid ifft_last ifft_data[*] ifft_sym[*]}]
set_output_delay {*}$outside -max $budget $readout
set_output_delay {*}$outside -min 0 $readout
set_input_delay {*}$outside -max $budget [get_ports ifft_ready]
set_input_delay {*}$outside -min 0 [get_ports ifft_ready]

# BIST and configuration
set control [get_ports {bist_start cfg_num_prb[*]}]
if {$mode ni {func mbist}} {
  lappend control [get_ports bist_mode]
}
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min 0 $control
set status [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $budget $status
set_output_delay {*}$outside -min 0 $status

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $budget [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
  # test_mode and scan_en stand still in functional operation, and the scan
  # modes time them at 10 ns, so the layout does not hold their trees to 941 ps
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# reset
if {$mode in {scan_shift scan_capture}} {
  # the reset synchronizer is bypassed, so the tester drives rst_n in step with clk
  set_input_delay {*}$outside -max $budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
  set_input_delay {*}$outside -max 0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  # rst_n is asynchronous to clk and released through the reset synchronizer,
  # so its wire to the first stages is bounded to one period
  set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
  if {$mode ne "flow"} {
    # no hold check on an asynchronous input; the layout's mode keeps it,
    # since the scan modes time rst_n as a clocked input
    set_false_path -hold -from [get_ports rst_n]
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the banks have a typical Liberty view only, so their own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
