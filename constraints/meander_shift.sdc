# Meander-OFDR, scan shift mode

set shift_period 40.0

# Clocks
# Every clock gate is open in test mode, so the AXI4-Lite registers run on
# core_clk itself and need no clock of their own.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name adc_clk -period $shift_period [get_ports adc_clk]
set_clock_uncertainty -setup 1.200 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk adc_clk}]

# Test pins
# Shift with every clock gate open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set budget [expr {0.4 * $shift_period}]

# ADC side
set adc_inputs [get_ports {s_axis_adc_tdata* s_axis_adc_tuser s_axis_adc_tvalid scan_in[16]}]
set adc_outputs [get_ports {s_axis_adc_tready scan_out[16]}]
set_input_delay {*}$adc_outside -max $budget $adc_inputs
set_input_delay {*}$adc_outside -min 0.0 $adc_inputs
set_output_delay {*}$adc_outside -max $budget $adc_outputs
set_output_delay {*}$adc_outside -min 0.0 $adc_outputs

# Core side
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat $core_scan_in {m_axis_phase_tready axil_phase s_axil_awaddr* s_axil_awvalid
    s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]]
set core_outputs [get_ports [concat $core_scan_out {m_axis_phase_tdata* m_axis_phase_tlast m_axis_phase_tvalid
    s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Scan enable and test mode reach both chains' clocks
set_input_delay {*}$core_outside -max $budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$adc_outside -max $budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$adc_outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# Resets
# The bypass takes the reset ports straight to every register. Bound these
# paths instead of timing them against a clock, and drop their hold.
set_max_delay $budget -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n adc_rst_n}]

# Input FIFO crossing
# No chain crosses clocks, but the FIFO's pointer synchronizers still join
# the two. Bound these paths to one period and drop hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
