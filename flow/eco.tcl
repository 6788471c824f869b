# Late change, made on the routed base layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::eco_cells {}
set ::eco_nets {}
set ::eco_spares {}
set ::spares {}
set ::site_spares {}
set ::spare_flops {}
set ::eco_count 0
set ::renamed {}

# Helpers

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|.*lgcp)} [$master getName]]}]
}

# Registers by their RTL name, and the spare cells
foreach inst [$block getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if {[sequential $inst] && [regexp {^(.*)\$_[A-Z0-9_]+_$} $plain -> register]} {
        lappend ::registers($register) $inst
    }
    if {[string match spare_* $plain]} {
        if {[sequential $inst]} {
            lappend ::spare_flops $inst
        } else {
            lappend ::spares $inst
            if {![string match spare_grid_* $plain]} {
                lappend ::site_spares $inst
            }
        }
    }
}

proc flop {name} {
    if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
        utl::error FLW 40 "No single register $name in the layout."
    }
    return [lindex $::registers($name) 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 41 "[$inst getName]/$pin is not connected."
    }
    return $net
}

# The net behind a pin, through the buffers that repair put in front of it
proc source_net {inst pin} {
    set net [pin_net $inst $pin]
    while {1} {
        set driver [output_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

proc touch {net} {
    set name [$net getName]
    if {[lsearch -exact $::eco_nets $name] < 0} {
        lappend ::eco_nets $name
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

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A gate of the given kind near a point: the nearest unused spare of the
# store sites within 400 um, else the nearest grid spare within that reach,
# else a new instance there. The grid stays free for later fixes where the
# sites serve. The reach is wide because a lane's decode takes its inputs by
# the CORDIC and drives loads by the store.
proc nearest_spare {candidates master x y reach} {
    set best ""
    set best_distance $reach
    foreach inst $candidates {
        if {[[$inst getMaster] getName] ne $master || [lsearch -exact $::eco_spares $inst] >= 0} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc eco_gate {master x y} {
    set block [ord::get_db_block]
    set reach [expr {400 * [$block getDbUnitsPerMicron]}]
    set best [nearest_spare $::site_spares $master $x $y $reach]
    if {$best eq ""} {
        set best [nearest_spare $::spares $master $x $y $reach]
    }
    if {$best ne ""} {
        $best setDoNotTouch 0
        foreach iterm [$best getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
        }
        lappend ::eco_spares $best
        return $best
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_cell_$::eco_count"]
    incr ::eco_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

proc centre {nets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

# A gate driving a new net from the given input nets
proc eco_drive {master inputs name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set gate [eco_gate $master {*}[centre [dict values $inputs]]]
    dict for {pin input} $inputs {
        move_pin [$gate findITerm $pin] $input
    }
    move_pin [output_iterm $gate] $net
    return $net
}

# The clock gate behind a clock net, through the tree's buffers and inverters
proc clock_gate {net} {
    while {1} {
        set driver [output_of $net]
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
        set net [pin_net $driver A]
    }
}

# A register from a spare flop behind the given clock gate, with the RTL's
# register name: the one nearest its data among the store sites' spares, or
# failing that the nearest grid spare. With a load net it takes data only
# when load is high, by a multiplexer that holds its output otherwise.
# Returns its output net.
proc eco_flop {register bit gate data load} {
    set block [ord::get_db_block]
    lassign [centre [list $data]] x y
    set chosen ""
    foreach kind {site grid} {
        set best_distance ""
        foreach inst $::spare_flops {
            set grid [string match spare_grid_* [$inst getName]]
            if {($kind eq "site") == $grid || [lsearch -exact $::eco_spares $inst] >= 0 ||
                [clock_gate [[$inst findITerm CLK] getNet]] ne $gate} {
                continue
            }
            lassign [$inst getLocation] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set chosen $inst
                set best_distance $distance
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 47 "No spare flop left behind [$gate getName] for $register."
    }
    lappend ::eco_spares $chosen
    if {$bit eq ""} {
        set name [format {%s$_DFF_P_} $register]
    } else {
        set name [format {%s\[%d\]$_DFFE_PP_} $register $bit]
    }
    lappend ::renamed [$chosen getName] $name
    $chosen rename $name

    # The output net already carries the chain to the next flop
    set output [[$chosen findITerm Q] getNet]
    if {$load eq ""} {
        move_pin [$chosen findITerm D] $data
    } else {
        set next [eco_drive sg13g2_mux2_1 [dict create A0 $output A1 $data S $load] [format {%s_next_%s} $register $bit]]
        move_pin [$chosen findITerm D] $next
    }
    return $output
}

proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The routing settings of the base floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental
remove_fillers

# Phase units
# Each bin's lane-write bit is !(result_faded && result_reference_valid). The
# first three lanes' bits wait in lane_writes, the group's four go to
# write_lanes with its last bin (write_request), and store_lanes takes them
# with the word (issue_write) and drives the store's bit mask, sixteen pins a
# lane. The CORDIC's output valid and index, the faded compare and the
# reference-valid select are the D inputs of the unit's output registers.
# The registers are spare flops, which sit on the right clocks and in the
# scan chains already, and take the RTL's register names.
foreach engine {u_engine0 g_engine1.u_engine1} {
    set phase $engine.u_phase
    set macro [$block findInst $phase.u_reference.u_macro]
    set store_gate [clock_gate [pin_net $macro A_CLK]]
    set datapath_gate [clock_gate [pin_net [flop $phase.out_index\[0\]] CLK]]

    # Nets that already drive near eight loads are tapped through a buffer
    set result_valid [eco_drive sg13g2_buf_1 [dict create A [source_net [flop $phase.out_valid] D]] $phase.eco_result_valid]
    set result_faded [pin_net [flop $phase.out_faded] D]
    set result_reference_valid [pin_net [flop $phase.out_reference_valid] D]
    set lane_low [eco_drive sg13g2_buf_1 [dict create A [source_net [flop $phase.out_index\[0\]] D]] $phase.eco_lane_low]
    set lane_high [eco_drive sg13g2_buf_1 [dict create A [source_net [flop $phase.out_index\[1\]] D]] $phase.eco_lane_high]
    set issue_write [eco_drive sg13g2_buf_1 [dict create A [source_net [flop $phase.store_write] D]] $phase.eco_issue_write]

    # Lane decode
    set lane_write [eco_drive sg13g2_nand2_1 [dict create A $result_faded B $result_reference_valid] $phase.eco_lane_write]
    set low_n [eco_drive sg13g2_inv_1 [dict create A $lane_low] $phase.eco_lane_low_n]
    set high_n [eco_drive sg13g2_inv_1 [dict create A $lane_high] $phase.eco_lane_high_n]
    set selects {}
    foreach {high low} [list $high_n $low_n $high_n $lane_low $lane_high $low_n $lane_high $lane_low] {
        set lane [llength $selects]
        lappend selects [eco_drive sg13g2_and3_1 [dict create A $result_valid B $high C $low] $phase.eco_lane_select_$lane]
    }

    # Registers
    set lane_writes {}
    for {set lane 0} {$lane < 3} {incr lane} {
        lappend lane_writes [eco_flop $phase.lane_writes $lane $datapath_gate $lane_write [lindex $selects $lane]]
    }
    set write_lanes {}
    foreach data [concat $lane_writes [list $lane_write]] {
        lappend write_lanes [eco_flop $phase.write_lanes [llength $write_lanes] $datapath_gate $data [lindex $selects 3]]
    }
    set store_lanes {}
    foreach data $write_lanes {
        lappend store_lanes [eco_flop $phase.store_lanes [llength $store_lanes] $store_gate $data $issue_write]
    }

    # Bit mask, eight pins to a driver
    # Each lane goes through a delay cell first, because the store's mask
    # pins need more hold time than a buffer gives behind the flop.
    for {set bit 0} {$bit < 64} {incr bit 8} {
        set lane [expr {$bit / 16}]
        if {$bit % 16 == 0} {
            set delayed [eco_drive sg13g2_dlygate4sd3_1 [dict create A [lindex $store_lanes $lane]] $phase.eco_write_lane_$lane]
        }
        set mask [eco_drive sg13g2_buf_2 [dict create A $delayed] $phase.eco_write_mask_$bit]
        for {set pin $bit} {$pin < $bit + 8} {incr pin} {
            move_pin [$macro findITerm A_BM\[$pin\]] $mask
        }
    }
}

# Unwrap
# The stage word packs number, sub-sweep, difference, faded and
# reference-valid from the top, so the difference is bits 17:2. The hold
# flag (stage_hold) is a spare flop on the unwrap clock that takes the
# second stage's flags, and two buffers spread it over the sixteen
# multiplexers.
set faded [pin_net [flop "u_unwrap.stage\[1\]\[1\]"] Q]
set reference_valid [pin_net [flop "u_unwrap.stage\[1\]\[0\]"] Q]
set unwrap_gate [clock_gate [pin_net [flop "u_unwrap.stage\[2\]\[0\]"] CLK]]
set hold_next [eco_drive sg13g2_and2_1 [dict create A $faded B $reference_valid] u_unwrap.eco_hold_next]
set stage_hold [eco_flop u_unwrap.stage_hold "" $unwrap_gate $hold_next ""]
set holds {}
foreach half {0 1} {
    lappend holds [eco_drive sg13g2_buf_4 [dict create A $stage_hold] u_unwrap.eco_hold_$half]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set stage [flop "u_unwrap.stage\[2\]\[[expr {$bit + 2}]\]"]
    set difference [pin_net $stage Q]
    set stored [pin_net [flop "u_unwrap.stored\[$bit\]"] Q]

    # Every functional load moves behind the multiplexer, the chain stays
    set loads {}
    foreach iterm [$difference getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    set hold [lindex $holds [expr {$bit / 8}]]
    set selected [eco_drive sg13g2_mux2_2 [dict create A0 $difference A1 $stored S $hold] u_unwrap.eco_difference_$bit]
    foreach iterm $loads {
        move_pin $iterm $selected
    }
}

# CONFIG revision
# Revision 1 sets bit 0 of the field. Its gate pin moves from the bit's
# tielo to the tiehi beside it, an edit of metal and vias alone.
set revision_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} [string map {"\\" ""} [$inst getName]] -> bit kind]} {
        dict set revision_ties $bit $kind $inst
    }
}
set low_net [pin_net [dict get $revision_ties 0 low] L_LO]
set high_net [pin_net [dict get $revision_ties 0 high] L_HI]
set gate_pins {}
foreach iterm [$low_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend gate_pins $iterm
    }
}
if {[llength $gate_pins] != 1} {
    utl::error FLW 48 "Revision bit 0 drives [llength $gate_pins] pins, not one."
}
# Both nets are kept from repair, which also bars this edit, so the flag is
# lifted for the move and set again.
foreach net [list $low_net $high_net] {
    $net setDoNotTouch 0
}
foreach iterm $gate_pins {
    move_pin $iterm $high_net
}
foreach net [list $low_net $high_net] {
    $net setDoNotTouch 1
}

# Tie nets whose loads the edit took
foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads == 0 && $driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbNet_destroy $net
    }
}

# Placement
# Only the new cells move. Every other instance is locked while the detailed
# placer legalizes them, and released afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing
foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr antenna_rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The chain listing names the spare flops by their new names
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set listing [open $chain_file]
set rows [split [string trimright [read $listing] "\n"] "\n"]
close $listing
set listing [open $chain_file w]
foreach row $rows {
    set fields [split $row "\t"]
    if {[dict exists $::renamed [lindex $fields 3]]} {
        lset fields 3 [dict get $::renamed [lindex $fields 3]]
    }
    puts $listing [join $fields "\t"]
}
close $listing
utl::info FLW 45 "Late change: [llength $::eco_cells] cells added, [llength $::eco_spares] spares used, [llength $::eco_nets] nets rerouted."
