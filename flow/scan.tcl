# Scan: flops are swapped before placement and stitched once they are placed

set block [ord::get_db_block]
set db [ord::get_db]

set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_df* $cell]} {
        lappend plain_flops $inst
    } elseif {[string match sg13g2_sdf* $cell]} {
        lappend scan_flops $inst
    }
}

if {[llength $plain_flops] > 0} {
    # Swap
    # The scan twin has the same pins plus SCD and SCE, so each flop is made
    # again under its own name and its nets are moved across.
    foreach inst $plain_flops {
        set name [$inst getName]
        regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf twin
        $inst rename "${name}_plain"
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
    }
    utl::info FLW 10 "Swapped [llength $plain_flops] flops for scan flops."
    return
}

# Clock of each flop
# Each flop is traced back to its clock port through buffers, inverters and
# clock gates. The gate nearest the port (or the port itself) names the
# branch, which decides where a chain needs a lockup latch.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_source {net} {
    set branch ""
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set root [[lindex $ports 0] getName]
            if {$branch eq ""} {
                set branch $root
            }
            return [list $root $branch]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "" ""]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $cell]} {
            set branch [$net getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" ""]
        }
    }
}

set roots [dict create]
set branches [dict create]
foreach flop $scan_flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $roots $key]} {
        lassign [clock_source $clock_net] root branch
        dict set roots $key $root
        dict set branches $key $branch
    }
}

# Chains
# Chain 16 holds the adc_clk flops. The core_clk flops are cut into 16
# regions of equal count, four columns by four rows, one chain each.
set core_flops {}
set adc_flops {}
foreach flop $scan_flops {
    set root [dict get $roots [[[$flop findITerm CLK] getNet] getName]]
    if {$root eq "adc_clk"} {
        lappend adc_flops $flop
    } elseif {$root eq "core_clk"} {
        lappend core_flops $flop
    } else {
        utl::error FLW 11 "No clock port found for [$flop getName]."
    }
}

proc by_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc split_even {items parts} {
    set result {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

set regions {}
foreach column [split_even [lsort -command by_x $core_flops] 4] {
    foreach region [split_even [lsort -command by_y $column] 4] {
        lappend regions $region
    }
}
lappend regions $adc_flops

# Order within a chain
# Flops of one clock branch stay together, and each branch is walked in
# rows of 20 um, alternating direction, so that the chain wires stay short.
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

proc serpentine_key {x y band} {
    set row [expr {$y / $band}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

set chains {}
foreach region $regions {
    set groups [dict create]
    foreach flop $region {
        set branch [dict get $branches [[[$flop findITerm CLK] getNet] getName]]
        dict lappend groups $branch $flop
    }
    set keyed_groups {}
    dict for {branch flops} $groups {
        set sum_x 0
        set sum_y 0
        set keyed {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend keyed [list {*}[serpentine_key $x $y $band] $flop]
        }
        set ordered {}
        foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
            lappend ordered [lindex $item 2]
        }

        # A group may not end on a synchronizer's first stage either,
        # because a lockup latch or a flop of another branch may follow it,
        # and that stage must feed no element but its own second stage.
        set last [expr {[llength $ordered] - 1}]
        for {set index $last} {$index > 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $ordered $index] getName]]} {
                break
            }
        }
        if {$index != $last && ![string match *first_stage* [[lindex $ordered $index] getName]]} {
            set kept [lindex $ordered $index]
            set ordered [lreplace $ordered $index $index]
            lappend ordered $kept
        }
        set count [llength $flops]
        set centre [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band]
        lappend keyed_groups [list {*}$centre $ordered]
    }
    set chain {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed_groups]] {
        lappend chain {*}[lindex $item 2]
    }

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a scan output untimed.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index != $last} {
        set kept [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $kept
    }
    lappend chains $chain
}

# Stitching
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 12 "Scan port $name is missing."
    }
    return $port
}

set scan_enable [[port_net scan_en] getNet]
set lockups 0
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tinstance\tcell"

set chain_index 0
foreach chain $chains {
    set clock [dict get $roots [[[[lindex $chain 0] findITerm CLK] getNet] getName]]

    # Scan input
    set scan_in [port_net "scan_in\[$chain_index\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain_index"]
        $scan_in connect $previous_net
    }

    set previous_branch ""
    set previous_flop ""
    set position 0
    foreach flop $chain {
        set clock_net [[$flop findITerm CLK] getNet]
        set branch [dict get $branches [$clock_net getName]]

        # Lockup latch between two clock branches, open while the launching
        # flop's clock is low, so that the capturing flop sees the bit half a
        # cycle late.
        if {$previous_flop ne "" && $branch ne $previous_branch} {
            lassign [$previous_flop getLocation] x y
            set tie_cell [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${lockups}_tie"]
            set tie_high [odb::dbNet_create $block "scan_lockup_${lockups}_high"]
            [$tie_cell findITerm L_HI] connect $tie_high
            $tie_cell setLocation $x $y
            $tie_cell setPlacementStatus PLACED
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$lockups"]
            set latch_out [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_high
            [$latch findITerm Q] connect $latch_out
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $listing "$chain_index\t$clock\t-\t[$latch getName]\tsg13g2_dllrq_1"
            set previous_net $latch_out
            incr lockups
        }

        [$flop findITerm SCD] connect $previous_net
        [$flop findITerm SCE] connect $scan_enable
        puts $listing "$chain_index\t$clock\t$position\t[$flop getName]\t[[$flop getMaster] getName]"
        set previous_net [output_net $flop Q "scan_${chain_index}_$position"]
        set previous_branch $branch
        set previous_flop $flop
        incr position
    }

    # Scan output
    # The netlist drives the scan outputs with constants. The constant's
    # cell goes once nothing else uses it.
    set scan_out [port_net "scan_out\[$chain_index\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$constant getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            if {$driver ne ""} {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $constant
        }
    }

    utl::info FLW 13 "Chain $chain_index on $clock: [llength $chain] flops."
    incr chain_index
}
close $listing
utl::info FLW 14 "Stitched $chain_index chains with $lockups lockup latches."
