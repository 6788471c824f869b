# Pin edges by interface, on the base's edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set east [expr {[$core xMax] / double($dbu)}]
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

proc edge_of {box side} {
    return [expr {[$box $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ADC stream, west edge at the middle, beside the input FIFO
set_io_pin_constraint -pin_names [ports {s_axis_adc_*}] \
    -region [format "left:%.2f-%.2f" [expr {$middle - 80}] [expr {$middle + 80}]]

# Phase stream, east edge between the output FIFO and the reference store,
# where the packer sits
set fifo [dict get $macros u_packer/u_fifo/u_macro]
set reference [dict get $macros u_engine0/u_phase/u_reference/u_macro]
set_io_pin_constraint -pin_names [ports {m_axis_phase_*}] \
    -region [format "right:%.2f-%.2f" [expr {[edge_of $fifo yMax] + $halo}] \
        [expr {[edge_of $reference yMin] - $halo}]]

# AXI4-Lite, clocks and resets, north edge between the window table and the
# reference store, above the register file
set table [dict get $macros u_engine0/u_window/u_table/u_macro]
set_io_pin_constraint -pin_names [ports {core_clk adc_clk core_rst_n adc_rst_n axil_rst_n axil_phase s_axil_*}] \
    -region [format "top:%.2f-%.2f" [expr {[edge_of $table xMax] + $halo}] \
        [expr {[edge_of $reference xMin] - $halo}]]

# Scan, south edge east of the second delay line
set delay128 [dict get $macros u_engine0/u_fft/u_delay128/u_macro]
set_io_pin_constraint -pin_names [ports {scan_en test_mode scan_in* scan_out*}] \
    -region [format "bottom:%.2f-%.2f" [expr {[edge_of $delay128 xMax] + $halo}] [expr {$east - 10}]]
