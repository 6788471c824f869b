# Spare cells and scan chains after the first global placement
#
# Spare clusters sit on a regular grid over the standard-cell area, and each
# store's write path gets a larger site sized for the late change. Every
# spare flop exists before the chains are cut, so that the even split counts
# it, and the chains are stitched before the timing-driven placement, which
# then buffers scan_en and the chain wires with the rest. Spares are laid out
# legal and fixed, so that no later placement moves them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The flow skips its first placement when every pin is placed, as the pin
# table does, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Cluster content
set cluster_gates {
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_2 2
}
set cluster_flops 2
set grid_pitch [expr {round($::env(SPARE_GRID_PITCH) * $dbu)}]

# A cluster's cells abut in rows of at most 48 um around its centre, and a
# site's in rows of 60 um. A grid point is used only where a box of 60 by
# 20 um, grown by the margin, clears every blockage, every site and the
# core's edge.
set cluster_row [expr {48 * $dbu}]
set site_row [expr {60 * $dbu}]
set cluster_half_width [expr {30 * $dbu}]
set cluster_half_height [expr {10 * $dbu}]
set cluster_margin [expr {10 * $dbu}]

# Store sites
# The late change puts a multiplexer on each bit of the unwrap's difference,
# with two strong buffers for its select, and a few registers with their
# selects and mask drivers beside each reference store, so those sites get
# more than the common mix. The difference multiplexers are of the stronger
# kind, because they take over the loads of the difference flops on the
# unwrap's longest path.
set site_gates {
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_1 4
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_xor2_1 2
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_buf_1 2
}
set site_extra {
    u_unwrap_u_store {sg13g2_mux2_2 16 sg13g2_mux2_1 2 sg13g2_and2_1 2 sg13g2_buf_4 2}
    u_engine0_u_phase_u_reference {sg13g2_mux2_1 10 sg13g2_and3_1 4 sg13g2_dlygate4sd3_1 4 sg13g2_buf_2 8 sg13g2_buf_1 4}
    u_engine1_u_phase_u_reference {sg13g2_mux2_1 10 sg13g2_and3_1 4 sg13g2_dlygate4sd3_1 4 sg13g2_buf_2 8 sg13g2_buf_1 4}
}

# Flops on the store's own clock, and on the clock of the unit's datapath,
# which holds the words before their write-back
set store_flops 4
set datapath_flops 8

# The input FIFO's write side gets flops on adc_clk
set adc_flops 4

proc expand_mix {mix} {
    set cells {}
    foreach {cell number} $mix {
        for {set index 0} {$index < $number} {incr index} {
            lappend cells $cell
        }
    }
    return $cells
}

proc tie_net {name cell pin cells_name} {
    upvar $cells_name cells
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $pin] connect $net
    lappend cells $tie
    return $net
}

# Core rows as {y x_min x_max orientation}, lowest first
proc core_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
    return [lsort -integer -index 0 $rows]
}

# Places of the cells of each line, abutting from x_start on consecutive
# rows from first_row, or nothing where a row is missing or a hard blockage
# lies over the group
proc fit_lines {lines rows first_row x_start} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y0 [expr {[$core yMin] + $first_row * $row_height}]
    set y1 [expr {$y0 + [llength $lines] * $row_height}]
    set x1 $x_start
    foreach line $lines {
        set width 0
        foreach cell $line {
            incr width [[$cell getMaster] getWidth]
        }
        set x1 [expr {max($x1, $x_start + $width)}]
    }
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        set box [$blockage getBBox]
        if {($density == 0 || $density >= 100) && [$box xMin] < $x1 && [$box xMax] > $x_start &&
            [$box yMin] < $y1 && [$box yMax] > $y0} {
            return ""
        }
    }
    set places {}
    set index $first_row
    foreach line $lines {
        set y [expr {[$core yMin] + $index * $row_height}]
        set x $x_start
        foreach cell $line {
            set width [[$cell getMaster] getWidth]
            set found ""
            foreach candidate $rows {
                lassign $candidate row_y row_min row_max orient
                if {$row_y == $y && $row_min <= $x && $row_max >= $x + $width} {
                    set found $orient
                    break
                }
            }
            if {$found eq ""} {
                return ""
            }
            lappend places [list $x $y $found]
            incr x $width
        }
        incr index
    }
    return $places
}

# Creates one group of spares around a point and fixes it there. Flops take
# their clocks from the list in turn, every other input is tied, at most
# eight pins to one tie cell, and the cells abut in rows of the given width
# on the core's rows and sites. Gates may not be touched by repair, flops
# stay free, because the clock tree builder stops at a flop that may not be
# touched. Returns the cell count and the group's box.
proc place_spares {prefix masters flop_clocks centre_x centre_y row_width} {
    set block [ord::get_db_block]
    set cells {}
    set low ""
    set low_loads 8
    set high ""
    set high_loads 8
    set number 0
    foreach master $masters {
        set name "${prefix}_$number"
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lappend cells $spare
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect [lindex $flop_clocks 0]
                set flop_clocks [lrange $flop_clocks 1 end]
            } elseif {$pin in {SCD SCE}} {
                continue
            } elseif {$pin eq "RESET_B"} {
                if {$high_loads == 8} {
                    set high [tie_net "${name}_high" sg13g2_tiehi L_HI cells]
                    set high_loads 0
                }
                $iterm connect $high
                incr high_loads
            } else {
                if {$low_loads == 8} {
                    set low [tie_net "${name}_low" sg13g2_tielo L_LO cells]
                    set low_loads 0
                }
                $iterm connect $low
                incr low_loads
            }
        }
        if {![string match sg13g2_sdf* $master]} {
            $spare setDoNotTouch 1
        }
        incr number
    }

    # Rows
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set lines [list {}]
    set line_width 0
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$line_width + $width > $row_width && $line_width > 0} {
            lappend lines {}
            set line_width 0
        }
        lset lines end [concat [lindex $lines end] [list $cell]]
        incr line_width $width
    }

    # The group takes the first place that fits, from the point outwards by
    # rows and then by 12 um steps sideways. A write path beside a macro can
    # have its centre in the halo, so the search reaches 24 rows, more than
    # a halo, each way.
    set core [$block getCoreArea]
    set rows [core_rows]
    set steps 0
    for {set step 1} {$step <= 24} {incr step} {
        lappend steps -$step $step
    }
    foreach step $steps {
        foreach shift {0 -1 1 -2 2} {
            set first_row [expr {($centre_y - [$core yMin]) / $row_height - [llength $lines] / 2 + $step}]
            set x_start [expr {[$core xMin] + (($centre_x + $shift * 12000 - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
            set places [fit_lines $lines $rows $first_row $x_start]
            if {$places ne ""} {
                break
            }
        }
        if {$places ne ""} {
            break
        }
    }
    if {$places eq ""} {
        utl::error FLW 38 "No free rows for $prefix near ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}]) um."
    }
    foreach cell $cells place $places {
        lassign $place x y orient
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
    }
    set box [list $x_start [expr {[$core yMin] + $first_row * $row_height}] [expr {$x_start + $row_width}] \
        [expr {[$core yMin] + ($first_row + [llength $lines]) * $row_height}]]
    return [list [llength $cells] $box]
}

proc copies {item count} {
    set items {}
    for {set index 0} {$index < $count} {incr index} {
        lappend items $item
    }
    return $items
}

# Placed flops and their clock nets, before any spare exists
set flop_places {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flop_places [list $x $y [$clock_pin getNet]]
}

# The clock net that most flops within the radius use, widening the radius
# until at least ten flops are found
proc local_clock {flop_places x y} {
    set radius [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    while {1} {
        set counts [dict create]
        set found 0
        foreach place $flop_places {
            lassign $place flop_x flop_y net
            if {abs($flop_x - $x) <= $radius && abs($flop_y - $y) <= $radius} {
                dict incr counts $net
                incr found
            }
        }
        if {$found >= 10} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        }
        set radius [expr {2 * $radius}]
    }
}

# Store sites
# The write path of a store is the set of cells that drive its address,
# data and enable pins, and the site goes to their centre.
set sites {}
foreach inst [$block getInsts] {
    set path [string map {. /} [$inst getName]]
    if {[regexp {(?:^|/)(u_unwrap/u_store|u_engine[0-9]/u_phase/u_reference)/u_macro$} $path -> site]} {
        lappend sites [string map {/ _} $site] $inst
    }
}

set site_cells 0
set site_boxes {}
foreach {site macro} $sites {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[AB]_(DIN|ADDR|WEN|MEN)} [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 30 "No write path found for $site."
    }

    # The datapath clock is the one that most of the unit's other flops use
    set clock [[$macro findITerm A_CLK] getNet]
    set unit [join [lrange [split [$macro getName] .] 0 end-2] .]
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && $net ne $clock} {
            dict incr counts [$net getName]
        }
    }
    set datapath_clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]

    set mix $site_gates
    if {[dict exists $site_extra $site]} {
        lappend mix {*}[dict get $site_extra $site]
    }
    set cells [concat [expand_mix $mix] [copies sg13g2_sdfrbpq_1 [expr {$store_flops + $datapath_flops}]]]
    set clocks [concat [copies $clock $store_flops] [copies $datapath_clock $datapath_flops]]
    lassign [place_spares "spare_$site" $cells $clocks [expr {$sum_x / $count}] [expr {$sum_y / $count}] $site_row] \
        placed box
    utl::info FLW 31 "Placed $placed spare cells beside $site."
    incr site_cells $placed
    lappend site_boxes $box
}

# Input FIFO write side, on the adc_clk net itself
set adc_net [[$block findBTerm adc_clk] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach place $flop_places {
    lassign $place x y net
    if {$net eq $adc_net} {
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 34 "No flop on adc_clk for the input FIFO's spares."
}
set cells [concat [expand_mix $cluster_gates] [copies sg13g2_sdfrbpq_1 $adc_flops]]
lassign [place_spares spare_u_input_fifo $cells [copies $adc_net $adc_flops] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cluster_row] placed box
incr site_cells $placed
lappend site_boxes $box

# Grid
# Points are centred in the core. A point is dropped where its cluster
# would reach into a macro's halo, the half-density mouth east of the
# spine, the channel between the unwrap store and the output FIFO, a site
# or the core's edge.
set keep_outs $site_boxes
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set store [$block findInst u_unwrap.u_store.u_macro]
set fifo [$block findInst u_packer.u_fifo.u_macro]
lappend keep_outs [list [[$store getBBox] xMin] [[$fifo getBBox] yMax] [$core xMax] [[$store getBBox] yMin]]

set columns [expr {[$core dx] / $grid_pitch + 1}]
set rows [expr {[$core dy] / $grid_pitch + 1}]
set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $grid_pitch) / 2}]
set start_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $grid_pitch) / 2}]
set clusters 0
set grid_cells 0
set cluster_cells [expand_mix $cluster_gates]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$start_x + $column * $grid_pitch}]
        set y [expr {$start_y + $row * $grid_pitch}]
        set x0 [expr {$x - $cluster_half_width - $cluster_margin}]
        set y0 [expr {$y - $cluster_half_height - $cluster_margin}]
        set x1 [expr {$x + $cluster_half_width + $cluster_margin}]
        set y1 [expr {$y + $cluster_half_height + $cluster_margin}]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            continue
        }
        set clear 1
        foreach box $keep_outs {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set clock [local_clock $flop_places $x $y]
        set cells [concat $cluster_cells [copies sg13g2_sdfrbpq_1 $cluster_flops]]
        incr grid_cells [lindex [place_spares "spare_grid_${column}_$row" $cells [copies $clock $cluster_flops] $x $y \
            $cluster_row] 0]
        incr clusters
    }
}
utl::info FLW 35 "Placed $clusters spare clusters on a [expr {$grid_pitch / $dbu}] um grid, $grid_cells cells,\
    and $site_cells cells at the store and input FIFO sites."

# Scan chains
source $::env(FLOW_DIR)/scan.tcl
