# Meander-OFDR, functional mode

set core_period 7.692
set adc_period 8.000

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.231 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# ADC clock
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup 0.240 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.050 [get_clocks adc_clk]

# AXI4-Lite clock
# The gate passes every second core_clk pulse (axil_phase comes from the chip's
# divider), so the generated clock keeps edges 1, 2 and 5 of its master.
set axil_gate u_axil_clock_gate.u_cell
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins $axil_gate/GCLK]
set_clock_uncertainty -setup 0.462 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.050 [get_clocks axil_clk]

# Test pins
# Hold scan and the reset bypass off. The layout flow sets FREE_TEST_PINS to
# leave scan_en free, so that its hold repair also covers the shift paths.
# test_mode stays held there, because it only opens gates and bypasses reset
# synchronizers, which moves no clock arrival.
if {![info exists ::env(FREE_TEST_PINS)] || !$::env(FREE_TEST_PINS)} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]
set axil_outside [at_mean_arrival axil_clk]
set core_budget [expr {0.4 * $core_period}]
set adc_budget [expr {0.4 * $adc_period}]

# ADC stream
set_input_delay {*}$adc_outside -max 3.6 [get_ports {s_axis_adc_tdata* s_axis_adc_tuser s_axis_adc_tvalid}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {s_axis_adc_tdata* s_axis_adc_tuser s_axis_adc_tvalid}]
set_output_delay {*}$adc_outside -max 3.6 [get_ports s_axis_adc_tready]
set_output_delay {*}$adc_outside -min 0.0 [get_ports s_axis_adc_tready]

# Phase stream
set_input_delay {*}$core_outside -max 3.1 [get_ports m_axis_phase_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_phase_tready]
set_output_delay {*}$core_outside -max 3.1 [get_ports {m_axis_phase_tdata* m_axis_phase_tlast m_axis_phase_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_phase_tdata* m_axis_phase_tlast m_axis_phase_tvalid}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 7.7 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.7 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Clock phase
set_input_delay {*}$core_outside -max $core_budget [get_ports axil_phase]
set_input_delay {*}$core_outside -min 0.0 [get_ports axil_phase]

# Scan
# Chain 16 runs on adc_clk, chains 0 to 15 on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$adc_outside -max $adc_budget [get_ports {scan_in[16]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$adc_outside -max $adc_budget [get_ports {scan_out[16]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[16]}]

# Resets
# The resets are asynchronous and each meets a synchronizer first. Bound the
# raw port paths instead of timing them against a clock, and drop their hold.
set_max_delay $core_budget -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n}]
set_max_delay $adc_budget -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n adc_rst_n}]

# Input FIFO crossing
# Gray pointers and FIFO words cross between adc_clk and core_clk. Keep every
# such path within one core period so that pointer bits skew by less than a
# cycle and a word settles before its pointer is seen, and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Reference store
# The store's read data (6.4 ns at the slow corner) is captured on the second
# edge after the read. This rests on the phase unit enabling its capture
# register only on that edge and leaving the store idle in between, which the
# testbench asserts. The store is found by its macro, the only 512x64 one, so
# that the query holds in the hierarchical and the flat netlist alike.
set reference_store [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_multicycle_path -setup 2 -from $reference_store
set_multicycle_path -hold 1 -from $reference_store
