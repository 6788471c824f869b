# Pin positions of a layout as a table: name, layer, centre and size in um

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::env(FOOTPRINT_FILE) w]
puts $table "# Pin positions of $::env(FOOTPRINT_SOURCE), written by scripts/pin_footprint.tcl"
puts $table "pin\tlayer\tx\ty\twidth\theight"
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$port getName] [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
        }
    }
}
close $table
