# Floorplan drawing: macros with their halos, standard cells, spare cells and
# revision ties, as SVG at one pixel per two um

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {0.5 / $dbu}]
set width [expr {round([$die dx] * $scale)}]
set height [expr {round([$die dy] * $scale)}]
set halo [expr {40 * $dbu}]

proc rect {file box fill {opacity 1}} {
    global scale die
    lassign $box x0 y0 x1 y1
    puts $file [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" fill-opacity="%s"/>} \
        [expr {($x0 - [$die xMin]) * $scale}] [expr {([$die yMax] - $y1) * $scale}] \
        [expr {max(1.0, ($x1 - $x0) * $scale)}] [expr {max(1.0, ($y1 - $y0) * $scale)}] $fill $opacity]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set file [open $::env(SVG_FILE) w]
puts $file "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
rect $file [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] white
set core [$block getCoreArea]
rect $file [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "#f4f4f4"

# Standard cells, then spares and ties on top
set spares {}
set ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    if {[string match spare_* $name]} {
        lappend spares $inst
    } elseif {[regexp {g_revision\[\d+\]\.u_bit\.u_} $name]} {
        lappend ties $inst
    } else {
        rect $file [box_of $inst] "#9db7d5" 0.5
    }
}

# Macros over their halos
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_of $inst] x0 y0 x1 y1
        rect $file [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] "#e0d8c8"
        rect $file [list $x0 $y0 $x1 $y1] "#8c7b5e"
    }
}

# Spares are drawn 6 um larger, so that a cluster shows at this scale. With
# USED_FILE, an edit's record, the spares that it used are drawn in purple
# and 12 um larger, over the others.
set used {}
if {[info exists ::env(USED_FILE)]} {
    set record [open $::env(USED_FILE)]
    while {[gets $record line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "spare"} {
            lappend used [lindex $fields 1]
        }
    }
    close $record
}
set grow [expr {6 * $dbu}]
set used_spares {}
foreach inst $spares {
    if {[lsearch -exact $used [string map {\\ ""} [$inst getName]]] >= 0} {
        lappend used_spares $inst
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set colour [expr {[string match spare_grid_* [$inst getName]] ? "#d62728" : "#ff7f0e"}]
    rect $file [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] $colour
}
set used_grow [expr {12 * $dbu}]
foreach inst $used_spares {
    lassign [box_of $inst] x0 y0 x1 y1
    rect $file [list [expr {$x0 - $used_grow}] [expr {$y0 - $used_grow}] [expr {$x1 + $used_grow}] [expr {$y1 + $used_grow}]] "#7b2cbf"
}
foreach inst $ties {
    lassign [box_of $inst] x0 y0 x1 y1
    rect $file [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] "#2ca02c"
}
puts $file "</svg>"
close $file
puts "Wrote $::env(SVG_FILE): [llength $spares] spare cells, [llength $used_spares] of them used, [llength $ties] revision ties"
