# Revision ties on free sites beside their gates
# The eight revision gates of the derivative sit close together in a dense
# corner of the register file, and legalization pushed one tie of bit 6 21 um
# from its gate. So the cells are legalized first, and each tie then takes
# the free site nearest to its gate, before the flow's own legalization,
# which leaves legal cells where they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
detailed_placement

# Free space by row, from the legal placement and the hard blockages
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array unset ::rows
array unset ::taken
foreach row [$block getRows] {
    set box [$row getBBox]
    set ::rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc take {y x0 x1} {
    lappend ::taken($y) [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        continue
    }
    set box [$blockage getBBox]
    foreach y [array names ::rows] {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}

# The free site nearest to a point in a row, or nothing
proc free_site {y x width} {
    lassign $::rows($y) row_min row_max
    set busy [expr {[info exists ::taken($y)] ? [lsort -integer -index 0 $::taken($y)] : {}}]
    set best ""
    set start $row_min
    foreach interval [concat $busy [list [list $row_max $row_max]]] {
        lassign $interval x0 x1
        set gap_end [expr {min($x0, $row_max)}]
        if {$gap_end - $start >= $width} {
            set place [expr {min(max($x, $start), $gap_end - $width)}]
            set place [expr {$row_min + (($place - $row_min) / $::site_width) * $::site_width}]
            if {$place < $start} {
                incr place $::site_width
            }
            if {$place + $width <= $gap_end && ($best eq "" || abs($place - $x) < abs($best - $x))} {
                set best $place
            }
        }
        set start [expr {max($start, $x1)}]
    }
    return $best
}

# Ties by bit, and the gate that reads each bit
set revision_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} [string map {\\ ""} [$inst getName]] -> bit kind]} {
        dict set revision_ties $bit $kind $inst
    }
}
set moved 0
dict for {bit pair} $revision_ties {
    set gate ""
    dict for {kind tie} $pair {
        set net [[$tie findITerm [dict get {high L_HI low L_LO} $kind]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq ""} {
        utl::error FLW 22 "Revision bit $bit drives no gate."
    }
    lassign [$gate getLocation] gate_x gate_y
    dict for {kind tie} $pair {
        set box [$tie getBBox]
        set own [list [$box xMin] [$box xMax]]
        set ::taken([$box yMin]) [lsearch -all -inline -not -exact $::taken([$box yMin]) $own]
        set width [[$tie getMaster] getWidth]
        set best ""
        foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
            set y [expr {$gate_y + $offset * $row_height}]
            if {![info exists ::rows($y)]} {
                continue
            }
            set x [free_site $y $gate_x $width]
            if {$x eq ""} {
                continue
            }
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        if {$best eq ""} {
            utl::error FLW 23 "No free site near the gate of revision bit $bit."
        }
        lassign $best distance x y
        $tie setOrient [lindex $::rows($y) 2]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        take $y $x [expr {$x + $width}]
        incr moved
    }
}
utl::info FLW 24 "Placed $moved revision ties on free sites beside their gates."
