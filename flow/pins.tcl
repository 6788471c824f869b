# Pin edges by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(?:^|/)(u_.*)$} [string map {. /} [$inst getName]] -> path
        dict set macros $path [$inst getBBox]
    }
}

proc ports {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# ADC stream, west edge at the middle
set adc_ports [ports {s_axis_adc_*}]
set_io_pin_constraint -pin_names $adc_ports \
    -region [format "left:%.2f-%.2f" [expr {$middle - 80}] [expr {$middle + 80}]]

# Phase stream, east edge at the mouth of the channel between the unwrap
# store and the output FIFO
set store [dict get $macros u_unwrap/u_store/u_macro]
set fifo [dict get $macros u_packer/u_fifo/u_macro]
set phase_ports [ports {m_axis_phase_*}]
set_io_pin_constraint -pin_names $phase_ports \
    -region [format "right:%.2f-%.2f" [expr {[$fifo yMax] / double($dbu) + 10}] \
        [expr {[$store yMin] / double($dbu) - 10}]]

# The edge rows of the north lane frame the host pins and those of the south
# lane the scan pins. With one engine both use engine 0's columns.
set edge_engine [expr {[dict exists $macros u_engine1/u_fft/u_delay128/u_macro] ? 1 : 0}]
set delay128 [dict get $macros u_engine$edge_engine/u_fft/u_delay128/u_macro]
set reference [dict get $macros u_engine$edge_engine/u_phase/u_reference/u_macro]
set free_start [expr {[$delay128 xMax] / double($dbu) + $halo}]
set free_end [expr {[$reference xMin] / double($dbu) - $halo}]

# AXI4-Lite, clocks and resets, north edge above the register file
set host_ports [ports {core_clk adc_clk core_rst_n adc_rst_n axil_rst_n axil_phase s_axil_*}]
set_io_pin_constraint -pin_names $host_ports -region [format "top:%.2f-%.2f" $free_start $free_end]

# Scan, south edge
set scan_ports [ports {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $scan_ports -region [format "bottom:%.2f-%.2f" $free_start $free_end]
