# Pins where release 1.0 placed them
# The table holds each pin's layer, centre and size. Setting this hook also
# keeps the flow from placing the pins again after global placement.

set table [open $::env(PIN_FOOTPRINT)]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $table

set ports 0
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    utl::error FLW 2 "The pin table places $placed pins, the netlist has $ports."
}
