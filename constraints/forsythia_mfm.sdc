# Forsythia-MFM constraints

# Times in ps, loads in fF

source /opt/signoff/sdc.tcl

# Select the mode
# Only a signoff session, which names its corner role, holds the test pins. The flow leaves scan_en and
# test_mode free, so that shift paths get hold repair.
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {flow func shift}} {
    error "forsythia_mfm.sdc: unknown mode $timing_mode (flow, func or shift)"
}
set hold_test_pins [expr {[info exists ::env(SIGNOFF_ROLE)] || [info exists ::SIGNOFF_ROLE]}]
puts "forsythia_mfm.sdc: mode $timing_mode, test pins [expr {$hold_test_pins ? "held" : "free"}]"

if {$timing_mode eq "shift"} {
    set core_period 5000
    set axil_period 5000
} else {
    set core_period 833
    set axil_period 1666
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock, divided by two outside and edge-aligned with clk
create_clock -name s_axil_aclk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports s_axil_aclk]
set_clock_uncertainty -setup 25 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 8 [get_clocks s_axil_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Test pins
# test_mode is static through every test, so sign-off holds it in both modes. scan_en is a data input
# that settles within one test-clock cycle, so shift leaves it free and times the shift and capture paths
# at 5.0 ns. The flow leaves both free, so that shift paths get hold repair.
if {$hold_test_pins && $timing_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$hold_test_pins && $timing_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets by interface
if {$timing_mode eq "shift"} {
    set stream_in_budget 1000
    set stream_out_budget 1000
    set axil_budget 1000
    set other_budget 1000
} else {
    set stream_in_budget 330
    set stream_out_budget 375
    set axil_budget 830
    set other_budget 417
}
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival s_axil_aclk]

# Input stream
set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_clock -max $stream_in_budget $stream_in_inputs
set_input_delay {*}$core_clock -min 0 $stream_in_inputs
set_output_delay {*}$core_clock -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Output stream
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_clock -max $stream_out_budget $stream_out_outputs
set_output_delay {*}$core_clock -min 0 $stream_out_outputs
set_input_delay {*}$core_clock -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_clock -max $axil_budget $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max $axil_budget $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# Scan ports, timed against both clocks because the s_axil_aclk registers have chains of their own
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max $other_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_input_delay {*}$axil_clock -max $other_budget -add_delay $scan_inputs
set_input_delay {*}$axil_clock -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_clock -max $other_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_output_delay {*}$axil_clock -max $other_budget -add_delay $scan_outputs
set_output_delay {*}$axil_clock -min 0 -add_delay $scan_outputs

# Test controls
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max $other_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
if {!$hold_test_pins} {
    # Leave test_mode untimed in the flow, because it is static through every test. Signoff holds it in both
    # modes, so these paths exist only here.
    set_false_path -from [get_ports test_mode]
}

# Resets
# Bound rst_n to one core cycle and s_axil_aresetn to one AXI4-Lite cycle from the pin, with no hold check,
# because both are asserted asynchronously and released through their own two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $axil_period -ignore_clock_latency -from [get_ports s_axil_aresetn]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
