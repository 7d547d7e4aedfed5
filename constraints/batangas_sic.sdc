#==============================================================================
# batangas_sic.sdc    Constraints shared by every mode
#==============================================================================

# The mode file sets sic_mode to func, shift, capture or flow before this file.
# flow is func with scan_en and test_mode left free, for the layout.
if {![info exists sic_mode]} {
    error "batangas_sic.sdc: set sic_mode before sourcing this file"
}
set test_mode_on [expr {$sic_mode in {shift capture}}]

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

if {$test_mode_on} {
    set core_period 40.0
    set apb_period  40.0
} else {
    set core_period 8.333
    set apb_period  20.0
}
# The 133 MHz speed grade sets sic_core_period to 7.5 before this file.
if {!$test_mode_on && [info exists sic_core_period]} {
    set core_period $sic_core_period
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

if {$sic_mode eq "func"} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronizers in the reset path.
    set_case_analysis 0 [get_ports test_mode]
}

if {$sic_mode eq "shift"} {
    # Shift holds every chain in shift.
    set_case_analysis 1 [get_ports scan_en]
    # Shift bypasses the reset synchronizers, so the tester owns the resets.
    set_case_analysis 1 [get_ports test_mode]
}

if {$sic_mode eq "capture"} {
    # Capture bypasses the reset synchronizers and leaves scan_en free.
    set_case_analysis 1 [get_ports test_mode]
}

#------------------------------------------------------------------------------
# Environment
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

proc sic_inputs {patterns} {
    get_ports -filter "direction == input" $patterns
}
proc sic_outputs {patterns} {
    get_ports -filter "direction == output" $patterns
}

#------------------------------------------------------------------------------
# clk interfaces
#------------------------------------------------------------------------------

if {$test_mode_on} {
    set smp_in_ns   8.0
    set desc_ns     8.0
    set det_ns      8.0
    set done_out_ns 8.0
} else {
    set smp_in_ns   3.3
    set desc_ns     4.5
    set det_ns      3.8
    set done_out_ns 4.2
}

# Sample input (west)
set_input_delay {*}$core_clock -max $smp_in_ns [sic_inputs smp_*]
set_input_delay {*}$core_clock -min 0.0        [sic_inputs smp_*]

# Descriptor write (north)
set_input_delay  {*}$core_clock -max $desc_ns [sic_inputs desc_*]
set_input_delay  {*}$core_clock -min 0.0      [sic_inputs desc_*]
set_output_delay {*}$core_clock -max $desc_ns [sic_outputs desc_*]
set_output_delay {*}$core_clock -min 0.0      [sic_outputs desc_*]

# Detector read (east)
set_input_delay  {*}$core_clock -max $det_ns [sic_inputs det_*]
set_input_delay  {*}$core_clock -min 0.0     [sic_inputs det_*]
set_output_delay {*}$core_clock -max $det_ns [sic_outputs det_*]
set_output_delay {*}$core_clock -min 0.0     [sic_outputs det_*]

# Burst done (south)
set_output_delay {*}$core_clock -max $done_out_ns [sic_outputs done_*]
set_output_delay {*}$core_clock -min 0.0          [sic_outputs done_*]

#------------------------------------------------------------------------------
# pclk interface
#------------------------------------------------------------------------------

set apb_inputs  [sic_inputs  {paddr* psel penable pwrite pwdata*}]
set apb_outputs [sic_outputs {prdata* pready pslverr}]

set_input_delay  {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

#------------------------------------------------------------------------------
# Test ports
#------------------------------------------------------------------------------

# Chain 7 runs on pclk and chains 0 to 6 on clk. On the 8.333 ns core clock
# of the flow, 2 ns keeps the scan enable tree and the chain ends short, and
# the test modes take the full 8 ns on their 40 ns clock.
if {$test_mode_on} {
    set test_ns 8.0
} else {
    set test_ns 2.0
}
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core_clock -max $test_ns [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0      [get_ports {scan_en test_mode}]

if {$sic_mode eq "func"} {
    # In func mode the chip holds the scan inputs low. They reach only the
    # scan multiplexers, which scan_en deselects.
    set_case_analysis 0 [get_ports scan_in*]
} else {
    set_input_delay {*}$core_clock -max $test_ns $core_scan_in
    set_input_delay {*}$core_clock -min 0.0      $core_scan_in
    set_input_delay {*}$apb_clock  -max $test_ns [get_ports {scan_in[7]}]
    set_input_delay {*}$apb_clock  -min 0.0      [get_ports {scan_in[7]}]
}
set_output_delay {*}$core_clock -max $test_ns $core_scan_out
set_output_delay {*}$core_clock -min 0.0      $core_scan_out
set_output_delay {*}$apb_clock  -max $test_ns [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock  -min 0.0      [get_ports {scan_out[7]}]

# In func mode test_mode is 0, and each scan output is its chain's end AND
# test_mode (release 1.2), so it is a constant 0 with no path to time. The
# setup exception that release 1.1 set here for the scan outputs of func
# mode matched no path once they were gated, and was taken out.

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# rst_n belongs to clk and presetn to pclk. Outside test mode both are
# asynchronous and reach only their reset synchronizers, whose release is
# timed on the clock, and the delays below only name their clocks.
if {$test_mode_on} {
    set reset_ns $test_ns
} else {
    set reset_ns 0.0
}
set_input_delay {*}$core_clock -max $reset_ns [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0       [get_ports rst_n]
set_input_delay {*}$apb_clock  -max $reset_ns [get_ports presetn]
set_input_delay {*}$apb_clock  -min 0.0       [get_ports presetn]

if {!$test_mode_on} {
    # Bound the raw reset assertion to one core period of wire and buffers.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # The raw assertion is asynchronous, so it has no hold check.
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

#------------------------------------------------------------------------------
# clk and pclk crossings
#------------------------------------------------------------------------------

# clk and pclk are asynchronous in every mode. Control crosses through
# two-flop synchronizers, and data under a request and acknowledge handshake
# that holds it until the far side has taken it.

# Bound clk to pclk to one core period, so held data settles before the
# synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound pclk to clk to one core period for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Unrelated clocks have no hold relation from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Unrelated clocks have no hold relation from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
