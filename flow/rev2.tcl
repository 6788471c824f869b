# Revision 2, made in metal and vias alone on revision 1's routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_rev1.odb 6_0_rev1.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::touched {}
set ::used {}
set ::moved_clocks {}
set ::copy_registers {}
set ::max_loads 8

# Helpers

proc plain {name} {
    return [string map {"\\" ""} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 60 "[$inst getName]/$pin is not connected."
    }
    return $net
}

proc tied {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc place_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {max([llength $insts], 1)}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc microns {value} {
    return [format %.0f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# The clock gate behind a clock net, through the tree's buffers and inverters
proc gate_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[string match *lgcp* $cell]} {
            return $driver
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A spare is free while its functional inputs are tied and its output drives
# no functional pin
proc free {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B} && [$iterm getNet] ne "NULL" && ![tied [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [loads_of [$iterm getNet]] {
                if {[[$load getMTerm] getName] ne "SCD"} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Registers by their synthesized name, and the free spares
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        set ::registers($name) $inst
    }
    if {[string match spare_* $name] && ![string match sg13g2_tie* $master] && [free $inst]} {
        lappend ::spares($master) $inst
    }
}

proc register {name} {
    if {![info exists ::registers($name)]} {
        utl::error FLW 61 "No register $name in the layout."
    }
    return $::registers($name)
}

# The nearest free spare of a master to a point
proc take_spare {master x y} {
    set best ""
    set best_distance ""
    foreach inst [expr {[info exists ::spares($master)] ? $::spares($master) : {}}] {
        if {[lsearch -exact $::used $inst] >= 0} {
            continue
        }
        set here [distance $inst $x $y]
        if {$best eq "" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq ""} {
        utl::error FLW 62 "No free $master left near ([microns $x], [microns $y]) um."
    }
    lappend ::used $best
    $best setDoNotTouch 0
    return $best
}

# The free spare of a master with the least detour on the way from one point
# to another, and of those the nearest to the second point
proc spare_between {master from_x from_y to_x to_y} {
    set best ""
    set best_cost ""
    foreach inst [expr {[info exists ::spares($master)] ? $::spares($master) : {}}] {
        if {[lsearch -exact $::used $inst] >= 0} {
            continue
        }
        set cost [list [expr {[distance $inst $from_x $from_y] + [distance $inst $to_x $to_y]}] [distance $inst $to_x $to_y]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
            || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $inst
            set best_cost $cost
        }
    }
    return $best
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 63 "[$inst getName] has no output."
}

# A spare gate driving the given input nets. Its output keeps its own net,
# or gets a new one where it had none, and that net is returned.
proc gate {master inputs x y} {
    set inst [take_spare $master $x $y]
    dict for {pin net} $inputs {
        move_pin [$inst findITerm $pin] $net
    }
    set output [output_iterm $inst]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[plain [$inst getName]]_out"]
    }
    touch [$output getNet]
    return [$output getNet]
}

# A load added to a net must stay within the kit's fanout limit
proc check_room {net added} {
    set loads [llength [loads_of $net]]
    if {$loads + $added > $::max_loads} {
        utl::error FLW 64 "[$net getName] has $loads loads, no room for $added more."
    }
}

# Free flops nearest a point, on the given clock gate's branch or, with the
# gate "", grid flops on any branch but those excluded. Another unit's site
# flops are left to that unit.
proc nearest_flops {gate excluded x y count} {
    set found {}
    foreach inst [expr {[info exists ::spares(sg13g2_sdfrbpq_1)] ? $::spares(sg13g2_sdfrbpq_1) : {}}] {
        if {[lsearch -exact $::used $inst] >= 0 || ($gate eq "" && ![string match spare_grid_* [plain [$inst getName]]])} {
            continue
        }
        set behind [gate_of [[$inst findITerm CLK] getNet]]
        if {($gate ne "" && $behind ne $gate) || ($gate eq "" && [lsearch -exact $excluded $behind] >= 0)} {
            continue
        }
        lappend found [list [distance $inst $x $y] $inst]
    }
    set chosen {}
    foreach pair [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {
        lappend chosen [lindex $pair 1]
    }
    return $chosen
}

# Leaf nets of a clock gate's tree, with their sink counts
proc leaves_of {gate} {
    set leaves [dict create]
    foreach name [array names ::registers] {
        set inst $::registers($name)
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && ![dict exists $leaves $net] && [gate_of $net] eq $gate} {
            dict set leaves $net [llength [loads_of $net]]
        }
    }
    return $leaves
}

# The nearest tie-low net with room for another load. Revision ties are
# kept from every edit but their own.
proc tie_low {x y} {
    set best ""
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
            continue
        }
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [loads_of $net]] >= $::max_loads} {
            continue
        }
        set here [distance $inst $x $y]
        if {$best eq "" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq ""} {
        utl::error FLW 71 "No tie-low net with room near ([microns $x], [microns $y]) um."
    }
    return $best
}

# Phase units
# No cell is added, removed, resized or moved, and spares keep their names.
# Each copy bit is a spare flop near the compare, whose D input comes from a
# hold multiplexer: A0 is the copy itself, A1 the register file's bit and S
# the load select. The compare's pins of that bit move to the copy. The load
# select is the CORDIC's last-stage valid with tag 0, the D inputs of the
# result registers, decoded by spare gates beside them and spread by two
# buffers.
set phase_gates {}
foreach unit {u_engine0.u_phase g_engine1.u_engine1.u_phase} {
    lappend phase_gates [gate_of [pin_net [register "$unit.out_faded\$_DFF_P_"] CLK]]
}

set floor_loads [dict create]
foreach unit {u_engine0.u_phase g_engine1.u_engine1.u_phase} datapath_gate $phase_gates {
    set compare [register "$unit.out_faded\$_DFF_P_"]
    lassign [$compare getLocation] compare_x compare_y

    # Compare pins of each bit, found from the register file's bit through
    # the buffers and inverters that synthesis and repair put on its way,
    # some of them shared between the engines, with their polarity. They
    # move to the copy, or to a spare inverter of it beside them, so that
    # the compare starts from the copy without crossing the old tree.
    set floor_pins [dict create]
    set floor_trees [dict create]
    for {set bit 0} {$bit < 16} {incr bit} {
        set root [pin_net [register "u_registers.fade_floor\[$bit\]\$_DFFE_PN0P_"] Q]
        set queue [list [list $root 1]]
        set pins {}
        set tree {}
        while {[llength $queue]} {
            lassign [lindex $queue 0] net polarity
            set queue [lrange $queue 1 end]
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set next [[output_iterm $inst] getNet]
                    if {$next ne "NULL"} {
                        lappend tree $inst
                        lappend queue [list $next [expr {[string match sg13g2_inv_* $master] ? !$polarity : $polarity}]]
                    }
                } elseif {[string match "$unit.*" [plain [$inst getName]]]} {
                    lappend pins [list $iterm $polarity]
                }
            }
        }
        if {[llength $pins] == 0} {
            utl::error FLW 65 "fade_floor\[$bit\] reaches no pin of $unit."
        }
        dict set floor_pins $bit $pins
        dict set floor_trees $bit $tree
    }

    # Copy flops: the nearest free ones on the datapath branch, and where
    # those run out, the nearest grid flops on another branch outside the
    # phase units, whose clock pin then moves to the nearest datapath leaf
    # with room for another sink
    set copies [nearest_flops $datapath_gate {} $compare_x $compare_y 16]
    set missing [expr {16 - [llength $copies]}]
    if {$missing > 0} {
        set leaves [leaves_of $datapath_gate]
        foreach inst [nearest_flops "" $phase_gates $compare_x $compare_y $missing] {
            set best ""
            set best_distance ""
            dict for {net sinks} $leaves {
                if {$sinks >= $::max_loads} {
                    continue
                }
                set here ""
                foreach sink [loads_of $net] {
                    set sink_distance [distance [$sink getInst] {*}[$inst getLocation]]
                    if {$here eq "" || $sink_distance < $here} {
                        set here $sink_distance
                    }
                }
                if {$best eq "" || $here < $best_distance} {
                    set best $net
                    set best_distance $here
                }
            }
            if {$best eq ""} {
                utl::error FLW 66 "No leaf of [$datapath_gate getName] has room for another sink."
            }
            lappend ::moved_clocks [plain [$inst getName]] [$best getName]
            move_pin [$inst findITerm CLK] $best
            dict incr leaves $best
            lappend copies $inst
        }
    }
    if {[llength $copies] != 16} {
        utl::error FLW 67 "Only [llength $copies] spare flops for the copy in $unit."
    }
    foreach inst $copies {
        lappend ::used $inst
    }

    # Load select
    set result_valid [pin_net [register "$unit.u_cordic.g_stage\[15\].u_stage.out_valid\$_DFF_PN0_"] D]
    set tags {}
    set stage {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set flop [register "$unit.u_cordic.g_stage\[15\].u_stage.out_tag\[$bit\]\$_DFF_P_"]
        lappend tags [pin_net $flop D]
        lappend stage $flop
    }
    foreach net [concat $result_valid $tags] {
        check_room $net 1
    }
    lassign [place_of $stage] decode_x decode_y
    set zeros {}
    foreach {low high} $tags {
        lappend zeros [gate sg13g2_nor2_1 [dict create A $low B $high] $decode_x $decode_y]
    }
    set low_half [gate sg13g2_nand2_1 [dict create A [lindex $zeros 0] B [lindex $zeros 1]] $decode_x $decode_y]
    set high_half [gate sg13g2_nand2_1 [dict create A [lindex $zeros 2] B [lindex $zeros 3]] $decode_x $decode_y]
    set index_zero [gate sg13g2_nor2_1 [dict create A $low_half B $high_half] $decode_x $decode_y]
    set load [gate sg13g2_and2_1 [dict create A $index_zero B $result_valid] $decode_x $decode_y]

    # Copy bits, ordered by x so that each select buffer serves one side
    set ordered {}
    foreach inst $copies {
        lappend ordered [list [lindex [$inst getLocation] 0] $inst]
    }
    set copies {}
    foreach pair [lsort -integer -index 0 $ordered] {
        lappend copies [lindex $pair 1]
    }
    set selects {}
    foreach half [list [lrange $copies 0 7] [lrange $copies 8 15]] {
        lappend selects [gate sg13g2_buf_2 [dict create A $load] {*}[place_of $half]]
    }

    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [lindex $copies $bit]
        set copy [pin_net $flop Q]
        set true_pins {}
        set inverted_pins {}
        foreach entry [dict get $floor_pins $bit] {
            lassign $entry iterm polarity
            if {$polarity} {
                lappend true_pins $iterm
            } else {
                lappend inverted_pins $iterm
            }
        }
        check_room $copy [expr {[llength $true_pins] + 1 + ([llength $inverted_pins] > 0)}]
        foreach iterm $true_pins {
            move_pin $iterm $copy
        }
        if {[llength $inverted_pins]} {
            set pin_insts {}
            foreach iterm $inverted_pins {
                lappend pin_insts [$iterm getInst]
            }
            # The inverter is the free one with the least detour between the
            # copy flop and its pins, so that the copy net does not run out
            # to a far inverter and back. The nearest to the pins had loaded
            # one flop with 306 fF against the kit's 300 fF.
            lassign [place_of $pin_insts] pins_x pins_y
            set at [list $pins_x $pins_y]
            set between [spare_between sg13g2_inv_1 {*}[$flop getLocation] $pins_x $pins_y]
            if {$between ne ""} {
                set at [$between getLocation]
            }
            set inverted [gate sg13g2_inv_1 [dict create A $copy] {*}$at]
            foreach iterm $inverted_pins {
                move_pin $iterm $inverted
            }
        }

        # Buffers and inverters of the old tree left without a load are
        # tied off, so that the register file's bit no longer drives their
        # wires.
        set tree [dict get $floor_trees $bit]
        set tied_off 1
        while {$tied_off} {
            set tied_off 0
            foreach inst $tree {
                set input [$inst findITerm A]
                if {[tied [$input getNet]] || [llength [loads_of [[output_iterm $inst] getNet]]] > 0} {
                    continue
                }
                move_pin $input [tie_low {*}[$inst getLocation]]
                set tied_off 1
            }
        }
        set root [pin_net [register "u_registers.fade_floor\[$bit\]\$_DFFE_PN0P_"] Q]
        lassign [$flop getLocation] flop_x flop_y
        set next [gate sg13g2_mux2_1 [dict create A0 $copy A1 $root S [lindex $selects [expr {$bit / 8}]]] $flop_x $flop_y]
        move_pin [$flop findITerm D] $next
        dict lappend floor_loads $bit [[driver_of $next] findITerm A1]
        lappend ::copy_registers [plain [$flop getName]] [format {%s.subsweep_floor[%d]} $unit $bit]
        utl::info FLW 68 "$unit copy bit $bit: [plain [$flop getName]], [microns [distance $flop $compare_x $compare_y]] um from the compare,\
            [llength $true_pins] pins moved to it and [llength $inverted_pins] to its inverter."
    }
}

# Register file's bits
# Each bit now reaches the two engines' multiplexers, far from the register
# file, and its flop can drive 300 fF. A spare buffer near the register
# file takes both multiplexers, chosen to keep the flop's own wire short.
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_registers.fade_floor\[$bit\]\$_DFFE_PN0P_"]
    set root [pin_net $flop Q]
    lassign [$flop getLocation] flop_x flop_y
    set pins [dict get $floor_loads $bit]
    set best ""
    set best_cost ""
    foreach inst $::spares(sg13g2_buf_2) {
        if {[lsearch -exact $::used $inst] >= 0} {
            continue
        }
        set cost [expr {2 * [distance $inst $flop_x $flop_y]}]
        foreach iterm $pins {
            incr cost [distance $inst {*}[[$iterm getInst] getLocation]]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    set floor [gate sg13g2_buf_2 [dict create A $root] {*}[$best getLocation]]
    foreach iterm $pins {
        move_pin $iterm $floor
    }
    utl::info FLW 72 "fade_floor\[$bit\]: [plain [$best getName]] drives both multiplexers,\
        [microns [distance $best $flop_x $flop_y]] um from the register."
}

# CONFIG revision
# Revision 2 sets bit 1 alone. Bit 0's gate pin goes back to its tie-low
# cell and bit 1's moves to its tie-high cell, in metal alone. Both tie nets
# are kept from repair, which also bars this edit, so the flag is lifted for
# the move and set again.
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} [plain [$inst getName]] -> bit kind]} {
        dict set ties $bit $kind $inst
    }
}
foreach {bit from to} {0 high low 1 low high} {
    set from_net [pin_net [dict get $ties $bit $from] [expr {$from eq "high" ? "L_HI" : "L_LO"}]]
    set to_net [pin_net [dict get $ties $bit $to] [expr {$to eq "high" ? "L_HI" : "L_LO"}]]
    set pins [loads_of $from_net]
    if {[llength $pins] != 1 || [llength [loads_of $to_net]] != 0} {
        utl::error FLW 69 "Revision bit $bit is not on its $from cell alone."
    }
    foreach net [list $from_net $to_net] {
        $net setDoNotTouch 0
    }
    move_pin [lindex $pins 0] $to_net
    foreach net [list $from_net $to_net] {
        $net setDoNotTouch 1
    }
}

check_placement -verbose

# Routing
# The routing settings of the base floorplan. Only the touched nets lose
# their wires, and the router's incremental passes route them again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental
foreach net $::touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $::env(REPORTS_DIR)/rev2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/rev2_antenna.rpt
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The edit's record: every spare used, with its place, and every net
# routed again
set record [open $::env(REPORTS_DIR)/rev2_edit.tsv w]
puts $record "kind\tname\tmaster\tx_um\ty_um\tdetail"
foreach inst $::used {
    lassign [$inst getLocation] x y
    set name [plain [$inst getName]]
    set detail ""
    foreach {flop register} $::copy_registers {
        if {$flop eq $name} {
            set detail "copy of $register"
        }
    }
    foreach {flop leaf} $::moved_clocks {
        if {$flop eq $name} {
            append detail ", clock pin moved to $leaf"
        }
    }
    puts $record [format "spare\t%s\t%s\t%.2f\t%.2f\t%s" $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $detail]
}
foreach net $::touched {
    puts $record "net\t[$net getName]\t\t\t\t"
}
close $record
utl::info FLW 70 "Revision 2: [llength $::used] spares used, [expr {[llength $::moved_clocks] / 2}] clock pins moved, [llength $::touched] nets rerouted, no cell added."
