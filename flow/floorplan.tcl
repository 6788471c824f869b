# Floorplan: utilization, macro rows and keep-outs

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

# Routing layers
# Global routing keeps Metal2 and Metal3 well below capacity, because
# crowding them slows detailed routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Core outline
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]
set middle [expr {($south + $north) / 2}]
set halo [expr {int([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Macros by instance path
# Netlists join flattened levels with dots or slashes, and generate blocks
# add a level of their own (g_engine1.u_engine1), so a macro is known by its
# path from the first instance level on, with slashes.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {(?:^|/)(u_.*)$} [string map {. /} [$inst getName]] -> path
        dict set macros $path $inst
    }
}
set engines {}
foreach engine {0 1} {
    if {[dict exists $macros u_engine$engine/u_fft/u_delay256/u_macro]} {
        lappend engines $engine
    }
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

# Macro pins lie on the lower edge in R0, so R0 faces them south and MX north.
# Engine 1 holds the north lane and engine 0 the south lane.
# The spine and the second delay lines start 300 um in from the west edge,
# room for the table, input FIFO and framer. With two engines the spine moves
# west if that would leave less than 134 um before the unwrap store for the
# phase streams.
set store [dict get $macros u_unwrap/u_store/u_macro]
set fifo [dict get $macros u_packer/u_fifo/u_macro]
set pair_x [expr {$east - $halo - [width_of $store]}]
set spine_gap [expr {60 * $dbu}]
set spine_length [expr {[width_of [dict get $macros u_engine0/u_fft/u_delay256/u_macro]] + $spine_gap \
    + [width_of [dict get $macros u_engine0/u_fft/u_delay64/u_macro]]}]
set edge_start [expr {$west + 300 * $dbu}]
set two_engines [expr {[llength $engines] == 2}]
if {$two_engines} {
    set spine_start [expr {min($edge_start, $pair_x - 134 * $dbu - $spine_length)}]
} else {
    set spine_start $edge_start
}
foreach engine $engines {
    set delay256 [dict get $macros u_engine$engine/u_fft/u_delay256/u_macro]
    set delay64 [dict get $macros u_engine$engine/u_fft/u_delay64/u_macro]
    set delay128 [dict get $macros u_engine$engine/u_fft/u_delay128/u_macro]
    set table [dict get $macros u_engine$engine/u_window/u_table/u_macro]
    set reference [dict get $macros u_engine$engine/u_phase/u_reference/u_macro]

    # Spine on the center line, pins into the engine's own lane
    set delay64_x [expr {$spine_start + [width_of $delay256] + $spine_gap}]
    if {$engine == 0} {
        place_at $delay256 $spine_start [expr {$middle - [height_of $delay256]}] R0
        place_at $delay64 $delay64_x [expr {$middle - [height_of $delay64]}] R0
    } else {
        place_at $delay256 $spine_start $middle MX
        place_at $delay64 $delay64_x $middle MX
    }

    # Edge rows, table and second delay line west, reference store flush east.
    # A one-engine core can be too short for all three on the south edge.
    # The second delay line then moves to the west corner and the table to
    # the empty north edge.
    set reference_x [expr {$east - [width_of $reference]}]
    set crowded [expr {$edge_start + [width_of $delay128] + 2 * $halo > $reference_x}]
    if {$engine == 0 && $crowded && !$two_engines} {
        place_at $table $west [expr {$north - [height_of $table]}] R0
        place_at $delay128 $west $south MX
        place_at $reference $reference_x $south MX
    } elseif {$engine == 0} {
        place_at $table $west $south MX
        place_at $delay128 $edge_start $south MX
        place_at $reference $reference_x $south MX
    } else {
        place_at $table $west [expr {$north - [height_of $table]}] R0
        place_at $delay128 $edge_start [expr {$north - [height_of $delay128]}] R0
        place_at $reference $reference_x [expr {$north - [height_of $reference]}] R0
    }
}

# Unwrap store over the output FIFO, pins into a channel at the east end.
# The channel sits on the center line between two engines' spines. With one
# engine the north lane is empty, and the pair moves to its middle.
# The channel is 260 um. At 200 um the halos left 120 um of rows, which the
# unwrap, the packer and the two macros' port registers overflowed into
# long paths.
set channel [expr {260 * $dbu}]
if {$two_engines} {
    set channel_middle $middle
} else {
    set channel_middle [expr {($middle + $north) / 2}]
}
place_at $store $pair_x [expr {$channel_middle + $channel / 2}] R0
place_at $fifo $pair_x [expr {$channel_middle - $channel / 2 - [height_of $fifo]}] MX

# Keep-outs
# Each macro gets a hard blockage as its halo, clipped to the core.
dict for {name inst} $macros {
    set box [$inst getBBox]
    $inst setHalo $halo $halo $halo $halo
    odb::dbBlockage_create $block \
        [expr {max($west, [$box xMin] - $halo)}] [expr {max($south, [$box yMin] - $halo)}] \
        [expr {min($east, [$box xMax] + $halo)}] [expr {min($north, [$box yMax] + $halo)}]
}

# The engines' phase streams enter the channel through the gap east of the
# spine. Cells there are held to half density, so that the crossing buses
# find routing room at the channel mouth.
if {$two_engines} {
    set spine_end [[[dict get $macros u_engine0/u_fft/u_delay64/u_macro] getBBox] xMax]
    set gap [odb::dbBlockage_create $block [expr {$spine_end + $halo}] [expr {$middle - $channel}] \
        [expr {$pair_x - $halo}] [expr {$middle + $channel}]]
    $gap setMaxDensity 50
}

# Scan flops
source $::env(FLOW_DIR)/scan.tcl
