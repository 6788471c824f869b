# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# The SRAMs' array supply joins the core supply inside the block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows and TopMetal1 straps, which are also the
# block's supply pins. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
    -spacing 35.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each SRAM gets Metal5 straps across its Metal4 supply pins. VDD! and
# VDDARRAY! are separate bands of the same stripes, and VDDARRAY! on the
# 64x64 macro is only 19 um tall, so one VDD strap is centred on the
# narrowest band found in the macro's own pins and the rest follow at the
# pitch. The pitch stays below the height of every other band.
set strap_width 2.0
set strap_pitch 36.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bands {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "VDD!" && $pin ne "VDDARRAY!"} {
            continue
        }
        set low ""
        set high ""
        foreach geometry [$iterm getGeometries] {
            set shape [lindex $geometry 1]
            if {$low eq "" || [$shape yMin] < $low} {
                set low [$shape yMin]
            }
            if {$high eq "" || [$shape yMax] > $high} {
                set high [$shape yMax]
            }
        }
        lappend bands [list [expr {$high - $low}] [expr {($low + $high) / 2}]]
    }
    set narrowest [lindex [lsort -integer -index 0 $bands] 0]
    set bottom [[$inst getBBox] yMin]
    set centre [expr {([lindex $narrowest 1] - $bottom) / double($dbu)}]
    set offset [format %.2f [expr {fmod($centre - $strap_width / 2, $strap_pitch)}]]

    set grid "sram_[$inst getId]"
    set pattern "^[string map {. {\.} [ {\[} ] {\]}} [$inst getName]]\$"
    define_pdn_grid -name $grid -macro -instances $pattern -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
        -offset $offset -spacing $strap_spacing -starts_with POWER
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
