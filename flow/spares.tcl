# Spare cells beside the write paths of the unwrap and reference stores

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set gate_mix {
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_1 4
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_xor2_1 2
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_buf_1 2
}

# The late change puts a multiplexer on each bit of the unwrap's difference,
# and a few registers with their selects and mask drivers beside each
# reference store, so those sites get more than the common mix.
set site_mix {
    u_unwrap_u_store {sg13g2_mux2_1 18 sg13g2_and2_1 2}
    u_engine0_u_phase_u_reference {sg13g2_mux2_1 10 sg13g2_and3_1 4 sg13g2_dlygate4sd3_1 4 sg13g2_buf_2 8 sg13g2_buf_1 4}
    u_engine1_u_phase_u_reference {sg13g2_mux2_1 10 sg13g2_and3_1 4 sg13g2_dlygate4sd3_1 4 sg13g2_buf_2 8 sg13g2_buf_1 4}
}

# Flops on the store's own clock, and on the clock of the unit's datapath,
# which holds the words before their write-back
set spare_flops 4
set datapath_flops 8
set ::spare_flops_placed {}
set pitch [expr {8 * $dbu}]

set sites {}
foreach inst [$block getInsts] {
    set path [string map {. /} [$inst getName]]
    if {[regexp {(?:^|/)(u_unwrap/u_store|u_engine[0-9]/u_phase/u_reference)/u_macro$} $path -> site]} {
        lappend sites [string map {/ _} $site] $inst
    }
}

proc tie_net {name cell pin x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $pin] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    return $net
}

foreach {site macro} $sites {
    # Write path of the store: the cells that drive its address, data and
    # enable pins. The spares go to their centre.
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[AB]_(DIN|ADDR|WEN|MEN)} $pin]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::warn FLW 30 "No write path found for $site, no spares placed."
        continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    # Spares are laid out in rows of six around the centre. The detailed
    # placement legalizes them with the rest.
    set cells {}
    set mix $gate_mix
    if {[dict exists $site_mix $site]} {
        lappend mix {*}[dict get $site_mix $site]
    }
    foreach {cell number} $mix {
        for {set index 0} {$index < $number} {incr index} {
            lappend cells $cell
        }
    }
    set clock [[$macro findITerm A_CLK] getNet]
    set flop_clocks {}
    for {set index 0} {$index < $spare_flops} {incr index} {
        lappend cells sg13g2_sdfrbpq_1
        lappend flop_clocks $clock
    }

    # The datapath clock is the one that most of the unit's other flops use
    set unit [join [lrange [split [$macro getName] .] 0 end-2] .]
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && $net ne $clock} {
            dict incr counts [$net getName]
        }
    }
    set datapath_clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    for {set index 0} {$index < $datapath_flops} {incr index} {
        lappend cells sg13g2_sdfrbpq_1
        lappend flop_clocks $datapath_clock
    }

    set low ""
    set low_loads 8
    set high ""
    set number 0
    foreach cell $cells {
        set x [expr {$centre_x + ($number % 6 - 3) * $pitch}]
        set y [expr {$centre_y + ($number / 6 - 2) * $pitch}]
        set name "spare_${site}_$number"
        set spare [odb::dbInst_create $block [$db findMaster $cell] $name]
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED

        # Inputs are tied, at most eight to one tie cell
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect [lindex $flop_clocks 0]
                set flop_clocks [lrange $flop_clocks 1 end]
            } elseif {$pin eq "RESET_B"} {
                if {$high eq ""} {
                    set high [tie_net "${name}_high" sg13g2_tiehi L_HI $x $y]
                }
                $iterm connect $high
            } else {
                if {$low_loads == 8} {
                    set low [tie_net "${name}_low" sg13g2_tielo L_LO $x $y]
                    set low_loads 0
                }
                $iterm connect $low
                incr low_loads
            }
        }

        # Flops stay free, because the clock tree builder stops at a flop
        # that may not be touched.
        if {$cell ne "sg13g2_sdfrbpq_1"} {
            $spare setDoNotTouch 1
        } else {
            lappend ::spare_flops_placed $spare
        }
        incr number
    }
    utl::info FLW 31 "Placed $number spare cells beside $site."
}

# Spare flops in the scan chains
# Each spare flop joins the chain right before the nearest chained flop on its
# own clock net, so that no lockup latch is needed and a later change that
# uses it finds it already tested. The spare takes over that flop's scan
# input, which is one pin, whatever buffers the placer has put on the chain.
set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
set listing [open $chain_file]
set header [gets $listing]
set rows {}
while {[gets $listing line] >= 0} {
    lappend rows [split $line "\t"]
}
close $listing

set scan_enable [[$block findBTerm scan_en] getNet]
foreach spare $::spare_flops_placed {
    set clock [[$spare findITerm CLK] getNet]
    lassign [$spare getLocation] spare_x spare_y
    set nearest ""
    set nearest_distance ""
    foreach row $rows {
        set inst [$block findInst [lindex $row 3]]
        if {$inst eq "NULL" || [lindex $row 2] eq "-" || [[$inst findITerm CLK] getNet] ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 32 "No chained flop shares the clock of [$spare getName]."
    }

    set scan_input [$nearest findITerm SCD]
    set previous [$scan_input getNet]
    set spare_out [odb::dbNet_create $block "[$spare getName]_q"]
    foreach pin {SCD SCE} {
        [$spare findITerm $pin] disconnect
    }
    [$spare findITerm SCD] connect $previous
    [$spare findITerm SCE] connect $scan_enable
    [$spare findITerm Q] connect $spare_out
    $scan_input disconnect
    $scan_input connect $spare_out

    # Listing, with the chain's positions counted again
    set nearest_name [$nearest getName]
    set updated {}
    set chain ""
    foreach row $rows {
        lassign $row row_chain clock_name index name cell
        if {$name eq $nearest_name && $index ne "-"} {
            set chain $row_chain
            lappend updated [list $row_chain $clock_name $index [$spare getName] [[$spare getMaster] getName]]
        }
        if {$chain ne "" && $row_chain == $chain && $index ne "-"} {
            set row [list $row_chain $clock_name [expr {$index + 1}] $name $cell]
        }
        lappend updated $row
    }
    set rows $updated
    utl::info FLW 33 "Spare flop [$spare getName] comes before $nearest_name in chain $chain."
}

set listing [open $chain_file w]
puts $listing $header
foreach row $rows {
    puts $listing [join $row "\t"]
}
close $listing
