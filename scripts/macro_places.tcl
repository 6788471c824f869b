# Macro places and supply straps of a layout as a table, for the floorplan
# check: each macro's lower left corner in um and its orientation, and each
# TopMetal1 strap of the block's grid with its centre, width and extent in um

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::env(PLACES_FILE) w]
puts $table "# Macro places and TopMetal1 straps of $::env(PLACES_SOURCE), written by scripts/macro_places.tcl"
puts $table "kind\tname\tlayer_or_master\tx\ty\twidth_or_orient\ty_top"
set lines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getOrigin] x y
        lappend lines [format "macro\t%s\t%s\t%.3f\t%.3f\t%s\t-" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend lines [format "strap\t%s\tTopMetal1\t%.3f\t%.3f\t%.3f\t%.3f" [$net getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box getDX] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}
foreach line [lsort $lines] {
    puts $table $line
}
close $table
puts "[llength $lines] macro places and straps written to $::env(PLACES_FILE)"
