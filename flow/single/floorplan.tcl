# Floorplan of the one-engine derivative: utilization, macro rows and keep-outs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Utilization of the fixed outline
# Every flop is counted at its scan twin's area, because the swap comes
# later in this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^sg13g2_df(rbpq?_[0-9])$} [$master getName] {sg13g2_sdf\1} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
utl::info FLW 1 [format "Cells %.0f um2 with scan, macros %.0f um2, utilization %.2f%% (target %s%%)" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $::env(UTILIZATION_TARGET)]

# Routing layers, as in the base
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Core outline
set west [$core xMin]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]
set middle [expr {($south + $north) / 2}]
set halo [expr {int([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Macros by instance path, with slashes from the first instance level on
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(?:^|/)(u_.*)$} [string map {. /} [$inst getName]] -> path
        dict set macros $path $inst
    }
}
foreach path {
    u_engine0/u_window/u_table/u_macro
    u_engine0/u_fft/u_delay256/u_macro
    u_engine0/u_fft/u_delay128/u_macro
    u_engine0/u_fft/u_delay64/u_macro
    u_engine0/u_phase/u_reference/u_macro
    u_unwrap/u_store/u_macro
    u_packer/u_fifo/u_macro
} {
    if {![dict exists $macros $path]} {
        utl::error FLW 20 "Macro $path is missing."
    }
}
if {[dict size $macros] != 7} {
    utl::error FLW 21 "Found [dict size $macros] macros, not the seven of one engine."
}

proc place_at {inst x y orient} {
    # Snap the origin inward to the site and row grid of the core
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set width [$site getWidth]
    set row [$site getHeight]
    set x [expr {[$core xMin] + int(($x - [$core xMin]) / $width) * $width}]
    set y [expr {[$core yMin] + int(($y - [$core yMin]) / $row) * $row}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc width_of {inst} {
    return [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    return [[$inst getMaster] getHeight]
}

set table [dict get $macros u_engine0/u_window/u_table/u_macro]
set delay256 [dict get $macros u_engine0/u_fft/u_delay256/u_macro]
set delay128 [dict get $macros u_engine0/u_fft/u_delay128/u_macro]
set delay64 [dict get $macros u_engine0/u_fft/u_delay64/u_macro]
set reference [dict get $macros u_engine0/u_phase/u_reference/u_macro]
set store [dict get $macros u_unwrap/u_store/u_macro]
set fifo [dict get $macros u_packer/u_fifo/u_macro]

# Macro pins lie on the lower edge in R0, so R0 faces them south and MX north.
# The seven macros are too long for two edge rows, so they stand in three:
# the south edge, the north edge and a spine on the center line.

# South edge, pins north into the lane: the first two delay lines, 60 um
# apart so that the lane's wiring can reach the south edge between them
set delay128_x [expr {$west + [width_of $delay256] + 60 * $dbu}]
place_at $delay256 $west $south MX
place_at $delay128 $delay128_x $south MX

# North edge, pins south: the window table at the west corner, above the
# input FIFO and framer, and the reference store flush with the east corner,
# above the phase unit
place_at $table $west [expr {$north - [height_of $table]}] R0
place_at $reference [expr {$east - [width_of $reference]}] [expr {$north - [height_of $reference]}] R0

# Spine, 300 um in from the west edge so that the input FIFO, framer and
# window fit west of it: the third delay line faces the south lane and the
# unwrap store, back to back above it, faces the north half. The output
# FIFO ends the spine's lower row, pins north to the packer and the phase
# stream pins. The lane turns north through the gap between the two parts
# of the spine.
# The FIFO stands one halo short of the east edge. Flush with it, the CORDIC
# wires that pass its east end had only the die's 10 um margin, and 19
# gcell edges there were over capacity at global route.
set spine_x [expr {$west + 300 * $dbu}]
place_at $delay64 $spine_x [expr {$middle - [height_of $delay64]}] R0
place_at $store $spine_x $middle MX
place_at $fifo [expr {$east - $halo - [width_of $fifo]}] [expr {$middle - [height_of $fifo]}] MX

# Keep-outs
# Each macro gets a hard blockage as its halo, clipped to the core.
dict for {name inst} $macros {
    set box [$inst getBBox]
    $inst setHalo $halo $halo $halo $halo
    odb::dbBlockage_create $block \
        [expr {max($west, [$box xMin] - $halo)}] [expr {max($south, [$box yMin] - $halo)}] \
        [expr {min($east, [$box xMax] + $halo)}] [expr {min($north, [$box yMax] + $halo)}]
}

# Scan flops
source $::env(FLOW_DIR)/scan.tcl
