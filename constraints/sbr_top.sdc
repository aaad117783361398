if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func scan_shift scan_capture mbist tap flow}} {
  error "sbr_top.sdc: unknown mode $mode"
}
set scan [expr {$mode in {scan_shift scan_capture}}]
set ::sbr_top_layout [expr {$mode eq "flow"}]

# clk and ctl_clk
if {$scan} {
  set core_period 10000
  set control_period 10000
} else {
  set core_period 941
  set control_period 1882
}
create_clock -name clk -period $core_period [get_ports clk]
# ctl_clk comes from the same source as clk at half its rate, with rising edges
# aligned, so paths between the two are timed as synchronous
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode controls
switch $mode {
  func {
    # functional operation: test controls stand at 0
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # tck is stopped and trst_n held low, as on a board that keeps the TAP in reset
    set_case_analysis 0 [get_ports {tck trst_n}]
  }
  scan_shift {
    # shift: scan enable high, reset synchronizers bypassed
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # the TAP stays off the chains: tck is stopped and trst_n held low
    set_case_analysis 0 [get_ports {tck trst_n}]
  }
  scan_capture {
    # capture: reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    # capture: scan enable low
    set_case_analysis 0 [get_ports scan_en]
    # the TAP stays off the chains: tck is stopped and trst_n held low
    set_case_analysis 0 [get_ports {tck trst_n}]
  }
  mbist {
    # the tester holds test_mode and scan_en low while BIST runs
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  tap {
    # the TAP runs alone: core clocks stopped and both core domains held in reset
    set_case_analysis 0 [get_ports {clk ctl_clk rst_n ctl_rst_n}]
    # test controls stand at 0
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
}

# BIST select is the register u_mbist_ctrl.bist_mode_q. Its flop gives the
# register's value on Q, or its complement on QN, which is what the kit's flops
# have; exactly one flop must match, or the case analysis would hold nothing.
proc bist_select {value} {
  set flops [get_cells -quiet {u_mbist_ctrl.bist_mode_q u_mbist_ctrl.bist_mode_q$*}]
  if {[llength $flops] != 1} {
    error "sbr_top.sdc: BIST select must be one flop, found [llength $flops]"
  }
  set flop [lindex $flops 0]
  set pin [get_pins -quiet [get_full_name $flop]/QN]
  if {[llength $pin]} {
    set_case_analysis [expr {!$value}] $pin
  } else {
    set_case_analysis $value [get_pins [get_full_name $flop]/Q]
  }
}
switch $mode {
  func {
    # functional operation: the SRAMs take the functional inputs
    bist_select 0
  }
  mbist {
    # memory BIST: the SRAMs take the BIST engines' inputs
    bist_select 1
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the table macros have a typical Liberty view only, so their own delays get 10%
set tables [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $tables
set_timing_derate -late -cell_delay 1.10 $tables

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]
set jtag [at_mean_arrival tck]

proc port_budget {command clock max ports} {
  $command {*}$clock -max $max $ports
  set min 0
  if {$command eq "set_output_delay"} {
    set min [output_hold_allowance $clock]
  }
  $command {*}$clock -min $min $ports
}

# The router's timer checks an output's hold against the late arrival at the
# reference register, sign-off's timer against its early one. In the layout
# the outputs get that difference, taken at the corner where it is least, as
# their minimum delay, so that hold repair aims where sign-off checks.
proc output_hold_allowance {clock} {
  set at [lsearch $clock -reference_pin]
  if {!$::sbr_top_layout || $at < 0} {
    return 0
  }
  set pin [lindex $clock $at+1]
  set name [lindex $clock [lsearch $clock -clock]+1]
  set spread {}
  foreach scene [sta::scenes] {
    with_output_to_variable text {report_arrival -scene [$scene name] -digits 3 $pin}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "sbr_top.sdc: no arrival of $name at [get_full_name $pin]"
    }
    lappend spread [expr {$late - $early}]
  }
  return [tcl::mathfunc::min {*}$spread]
}

# In the scan modes the tester's inputs settle 4 ns after the clock and its
# outputs are strobed 4 ns before the next one, 40% of the 10 ns period each
# way, on every port of clk and ctl_clk. The TAP keeps its 8 ns.
if {$scan} {
  set ingress 4000
  set readout 4000
  set uplink 4000
  set register_access 4000
} else {
  set ingress 420
  set readout 380
  set uplink 470
  set register_access 750
}

# ingress
port_budget set_input_delay $core $ingress [get_ports {cp_tvalid cp_tdata[*] cp_tlast up_tvalid up_tdata[*] up_tuser[*]}]
port_budget set_output_delay $core $ingress [get_ports {cp_tready up_tready}]

# readout
port_budget set_input_delay $core $readout [get_ports {ifft?_ready}]
port_budget set_output_delay $core $readout [get_ports {ifft?_valid ifft?_last ifft?_data[*] ifft?_user[*]}]
if {$mode eq "flow"} {
  # The ready inputs reach skid registers in the south-east, where the tree
  # ends last, and flat timing across both levels reads their hold a few ps
  # worse than the top alone. The layout holds them 15 ps longer.
  set_input_delay {*}$core -min -15 [get_ports {ifft?_ready}]
}

# uplink pass-through
port_budget set_input_delay $core $uplink [get_ports {ul_in_valid ul_in_data[*]}]
port_budget set_output_delay $core $uplink [get_ports {ul_out_valid ul_out_data[*]}]

# AXI4-Lite
port_budget set_input_delay $control $register_access [get_ports {
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
port_budget set_output_delay $control $register_access [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rresp[*] s_axil_rdata[*]}]

# TAP
port_budget set_input_delay $jtag 8000 [get_ports {tap_tms tap_tdi}]
port_budget set_output_delay $jtag 8000 [get_ports tap_tdo]

# scan chains
port_budget set_input_delay $core $ingress [get_ports {scan_in[*]}]
port_budget set_output_delay $core $ingress [get_ports {scan_out[*]}]
if {$mode in {func mbist tap}} {
  # scan_in reaches only scan inputs, which scan_en low deselects, and
  # scan_out is read only while shifting: the chains are timed in scan_shift
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
if {$mode eq "flow"} {
  # shifting runs at 10 ns, so the layout holds the scan ports to hold alone
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Sign-off's slack counts a latch that borrows as zero slack. In the layout
# the scan lockup latches may borrow nothing, so that repair keeps the data
# of the last top flop of each chain ahead of the opening edge.
if {$mode eq "flow"} {
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_max_time_borrow 0 $lockups
  }
}

# test controls
if {$mode eq "flow"} {
  port_budget set_input_delay $core $ingress [get_ports {test_mode scan_en}]
  # test_mode and scan_en stand still in functional operation, and the scan
  # modes time them at 10 ns, so the layout does not hold their trees to 941 ps
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# resets
if {$scan} {
  # the reset synchronizers are bypassed, so the tester drives the resets in step with their clocks
  port_budget set_input_delay $core $ingress [get_ports rst_n]
  port_budget set_input_delay $control $register_access [get_ports ctl_rst_n]
}
if {$mode eq "flow"} {
  # The layout times both resets as inputs in step with their clocks, which
  # they are in the scan modes. This holds the reset bypass of those modes
  # to one period and gives hold repair the paths that the tester drives,
  # while the synchronizers' first stages meet the functional bound too.
  port_budget set_input_delay $core 0 [get_ports rst_n]
  port_budget set_input_delay $control 0 [get_ports ctl_rst_n]
}
if {$mode in {func mbist}} {
  # rst_n and ctl_rst_n are asynchronous and are released through two-flop
  # synchronizers: bound the wire to their first stages to one period of
  # their clock and check no hold on it. The bound counts from the pin, so
  # their delays name the clock alone and not the tree's mean arrival.
  port_budget set_input_delay {-clock clk} 0 [get_ports rst_n]
  port_budget set_input_delay {-clock ctl_clk} 0 [get_ports ctl_rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay $control_period -ignore_clock_latency -from [get_ports ctl_rst_n]
  set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
}
if {$mode in {mbist tap flow}} {
  port_budget set_input_delay $jtag 0 [get_ports trst_n]
  # trst_n is asynchronous and clears the TAP through its own synchronizer:
  # bound it to one tck period and check no hold on it
  set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
}

# tck crossings
# TAP select and start enter the clk domain through two-flop synchronizers,
# and the BIST status returns to tck as data held still while its done flag
# is synchronized: bound each crossing to one core period, with no hold check
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
