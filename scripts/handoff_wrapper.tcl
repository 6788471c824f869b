# Port timing of one hand-off timing view, placed alone in a wrapper

set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $::env(TIMING_MODEL)

# Wrapper netlist
# The view lists every bit of a bus as a pin of its own, so the buses are
# put together again from the bit names.
set block [lindex [get_lib_cells */meander] 0]
if {$block eq ""} {
    error "$::env(TIMING_MODEL) has no cell meander"
}
set ports {}
foreach pin [get_lib_pins -of_objects $block] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        if {[dict exists $ports $bus]} {
            set bit [expr {max($bit, [lindex [dict get $ports $bus] 1])}]
        }
        dict set ports $bus [list $direction $bit]
    } else {
        dict set ports $name [list $direction -1]
    }
}

set netlist $::env(WORK_DIR)/wrapper_$corner.v
set wrapper [open $netlist w]
puts $wrapper "module meander_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction msb
    set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
    puts $wrapper "  $direction $range$name;"
}
set connections [lmap name [dict keys $ports] {string cat ".$name" "($name)"}]
puts $wrapper "  meander u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $netlist
link_design meander_wrapper

# Constraints and port slack
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] handoff_ports.tcl]
write_port_slacks $::env(PORT_SLACK_FILE) $corner
