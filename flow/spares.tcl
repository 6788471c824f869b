# Spare cells beside the write paths of the unwrap and reference stores

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set gate_mix {
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_1 2
    sg13g2_and2_1 2
    sg13g2_or2_1 2
    sg13g2_xor2_1 2
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_buf_1 2
}
set spare_flops 4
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
    foreach {cell number} $gate_mix {
        for {set index 0} {$index < $number} {incr index} {
            lappend cells $cell
        }
    }
    for {set index 0} {$index < $spare_flops} {incr index} {
        lappend cells sg13g2_sdfrbpq_1
    }

    set clock [[$macro findITerm A_CLK] getNet]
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
                $iterm connect $clock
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
        }
        incr number
    }
    utl::info FLW 31 "Placed $number spare cells beside $site."
}
