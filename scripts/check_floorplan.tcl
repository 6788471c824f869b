# Floorplan and scan targets on a floorplan or placed DEF

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Flow settings
# FLOW_CONFIG may name several files, a variant's after the base's, and a
# later setting replaces an earlier one.
set settings [dict create]
foreach file $::env(FLOW_CONFIG) {
    set config [open $file]
    while {[gets $config line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
set halo [expr {round([lindex [dict get $settings MACRO_PLACE_HALO] 0] * $dbu)}]

# Routing layers
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[lsearch $metals [dict get $settings $name]] < 0} {
        fail "$name is [dict get $settings $name], outside Metal1 to Metal5"
    }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
    fail "signals stop at [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$port getSigType] in {POWER GROUND}}]
            if {($supply && $layer ne "TopMetal1") || (!$supply && [lsearch $metals $layer] < 0)} {
                fail "pin [$port getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "supply wire of [$net getName] on TopMetal2"
                break
            }
        }
    }
}

# Outline
# Die and core keep the values fixed at RTL freeze.
set die [$block getDieArea]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    foreach value $actual expected [dict get $settings $name] {
        if {abs($value - $expected) > 0.001} {
            fail "[string tolower [string map {_AREA ""} $name]] is {$actual}, not {[dict get $settings $name]}"
            break
        }
    }
}

# Pins
# Every signal pin keeps the layer, centre and size of the pin table. A
# variant without a table places its pins by edge, which the placed layout's
# check of pin edges covers.
# A variant that places its pins after the first placement has no pins in
# place at the floorplan, so its check there sets PIN_TABLE_SKIP.
set footprint [string map [list {$(FLOW_DIR)} [file dirname [lindex $::env(FLOW_CONFIG) 0]]] \
    [dict get $settings PIN_FOOTPRINT]]
if {$footprint eq ""} {
    puts "Pins: no pin table, placed by edge"
    set table ""
} elseif {[info exists ::env(PIN_TABLE_SKIP)] && $::env(PIN_TABLE_SKIP) eq "1"} {
    puts "Pins: not placed yet, the pin table is checked on the placed layout"
    set table ""
} else {
    set table [open $footprint]
}
set listed 0
while {$table ne "" && [gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name layer x y width height
    incr listed
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        fail "pin $name of the table is missing"
        continue
    }
    set box [$port getBBox]
    set actual [list [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    set moved [expr {[lindex $actual 0] ne $layer}]
    foreach value [lrange $actual 1 end] expected [list $x $y $width $height] {
        if {abs($value - $expected) > 0.001} {
            set moved 1
        }
    }
    if {$moved} {
        fail "pin $name is at {$actual}, not {$layer $x $y $width $height}"
    }
}
if {$table ne ""} {
    close $table
}
set signal_ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$table ne "" && $listed != $signal_ports} {
    fail "the pin table lists $listed pins, the layout has $signal_ports"
}

# Macro places and grid
# A variant whose floorplan is fixed lists each macro's place and each
# TopMetal1 strap in a table (scripts/macro_places.tcl). Each must be in the
# layout as listed, and the layout may hold no macro or strap that the table
# lacks.
if {[dict exists $settings MACRO_PLACES] && [dict get $settings MACRO_PLACES] ne ""} {
    set places_file [string map [list {$(FLOW_DIR)} [file dirname [lindex $::env(FLOW_CONFIG) 0]]] \
        [dict get $settings MACRO_PLACES]]
    set actual_places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getOrigin] x y
            lappend actual_places [format "macro\t%s\t%s\t%.3f\t%.3f\t%s\t-" [$inst getName] \
                [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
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
                lappend actual_places [format "strap\t%s\tTopMetal1\t%.3f\t%.3f\t%.3f\t%.3f" [$net getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box getDX] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    set listed_places {}
    set places [open $places_file]
    while {[gets $places line] >= 0} {
        if {[string match "#*" $line] || [string match "kind\t*" $line] || $line eq ""} {
            continue
        }
        lappend listed_places $line
    }
    close $places
    set missing 0
    foreach line $listed_places {
        if {[lsearch -exact $actual_places $line] < 0} {
            fail "not in the layout as listed: [string map {\t " "} $line]"
            incr missing
        }
    }
    foreach line $actual_places {
        if {[lsearch -exact $listed_places $line] < 0} {
            fail "not in the table of places: [string map {\t " "} $line]"
        }
    }
    puts "Macro places and straps: [llength $listed_places] listed, [llength $actual_places] in the layout, $missing missing"
}

# Revision field
# Each bit has its own tie pair, one cell of which drives exactly one gate
# pin while the other drives nothing. Once placed, the pair sits within 20 um
# of that gate.
proc tie_loads {inst pin} {
    set loads {}
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend loads port
        }
    }
    return $loads
}

set revision_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} [string map {\\ ""} [$inst getName]] -> bit kind]} {
        dict set revision_ties $bit $kind $inst
    }
}
set revision_loads {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $revision_ties $bit high] || ![dict exists $revision_ties $bit low]} {
        fail "revision bit $bit lacks its tie pair"
        continue
    }
    set high [dict get $revision_ties $bit high]
    set low [dict get $revision_ties $bit low]
    if {[[$high getMaster] getName] ne "sg13g2_tiehi" || [[$low getMaster] getName] ne "sg13g2_tielo"} {
        fail "revision bit $bit: its tie pair is not a tiehi and a tielo"
        continue
    }
    set high_loads [tie_loads $high L_HI]
    set low_loads [tie_loads $low L_LO]
    if {[llength $high_loads] + [llength $low_loads] != 1} {
        fail "revision bit $bit: its ties drive [llength $high_loads] and [llength $low_loads] pins, not one in all"
        continue
    }
    set load [lindex [concat $high_loads $low_loads] 0]
    if {$load eq "port"} {
        fail "revision bit $bit drives a port"
        continue
    }
    set gate [$load getInst]
    if {[lsearch -exact $revision_loads [$gate getName]] >= 0} {
        fail "revision bit $bit shares its gate [$gate getName] with another bit"
    }
    lappend revision_loads [$gate getName]
    if {[$gate isPlaced] && [$high isPlaced] && [$low isPlaced]} {
        lassign [$gate getLocation] x y
        foreach tie [list $high $low] {
            lassign [$tie getLocation] tie_x tie_y
            if {abs($tie_x - $x) + abs($tie_y - $y) > 20 * $dbu} {
                fail "revision bit $bit: [$tie getName] is more than 20 um from its gate"
            }
        }
    }
}
puts "Revision field: [llength $revision_loads] bits, each from its own tie pair"

# Macros
# Each lies in the core in R0 or MX, overlaps no other, and faces its pins
# (on the lower edge of the cell) into a strip as deep as the halo that is
# inside the core and free of other macros.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        fail "$name is $orient, not R0 or MX"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {$orient eq "R0"} {
        set front [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
    }
    lassign $front x0 y0 x1 y1
    if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
        fail "$name faces its pins to the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fail "$name overlaps [$other getName]"
        }
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
            [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            fail "$name faces its pins to [$other getName]"
        }
    }
}

# SRAM supply
# Every Metal4 shape of VDD!, VDDARRAY! and VSS! needs a via up to the
# macro straps. A narrow band missed by the straps shows here.
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {VDD! VDDARRAY! VSS!}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName] $pin is not connected"
            continue
        }
        set vias {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set missed 0
        foreach geometry [$iterm getGeometries] {
            set shape [lindex $geometry 1]
            set found 0
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 >= [$shape xMin] && $x1 <= [$shape xMax] && $y0 >= [$shape yMin] && $y1 <= [$shape yMax]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr missed
            }
        }
        if {$missed > 0} {
            fail "[$inst getName] $pin: $missed shapes without a strap"
        }
    }
}

# Standard cells
set cells {}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}

# Utilization of the outline, scan flops and macros counted
# The netlist at the floorplan is held to the target. Placement adds the
# spare cells, repair buffers and ties, which are only reported.
set area 0.0
set counted 0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr counted
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [dict get $settings UTILIZATION_TARGET]
puts [format "Utilization %.2f%% with %d cells and macros, target %s%%" $utilization $counted $target]

if {$placed == 0} {
    if {abs($utilization - $target) > 1.0} {
        fail [format "utilization %.2f%% is off the target of %s%%" $utilization $target]
    }
    set ratio [expr {double([$core dx]) / [$core dy]}]
    if {abs($ratio - 1.5) > 0.02} {
        fail [format "core is %.3f:1, not 3:2" $ratio]
    }
} else {
    # Keep-outs
    # No cell may sit in a macro's halo.
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set inside 0
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 &&
                [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
                incr inside
            }
        }
        if {$inside > 0} {
            fail "$inside cells inside the halo of [$inst getName]"
        }
    }

    # Pin edges by interface
    set edges {
        s_axis_adc_* west
        m_axis_phase_* east
        s_axil_* north
        *_clk north
        *_rst_n north
        axil_phase north
        scan_* south
        test_mode south
    }
    set die [$block getDieArea]
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set edge ""
        foreach {pattern side} $edges {
            if {[string match $pattern $name]} {
                set edge $side
                break
            }
        }
        if {$edge eq ""} {
            fail "port $name has no edge"
            continue
        }
        set box [$port getBBox]
        set actual [dict get {
            west xMin east xMax south yMin north yMax
        } $edge]
        set touching [expr {[$box $actual] == [$die $actual]}]
        if {!$touching} {
            fail "port $name is not on the $edge edge"
        }
    }

    # Scan chains
    # The list names each chain's flops from scan input to output. Every
    # flop's clock is traced to a port, and every scan input to the element
    # before it, through buffers and lockup latches. Repair may add inverter
    # pairs, but an odd count would leave the list wrong for the shift test.
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }

    proc clock_port {net} {
        while {1} {
            set ports [$net getBTerms]
            if {[llength $ports] > 0} {
                return [[lindex $ports 0] getName]
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $cell]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set net [[$inst findITerm A] getNet]
            } else {
                return ""
            }
        }
    }

    proc scan_source {net} {
        set inversions 0
        while {1} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [list [$port getName] [expr {$inversions % 2}]]
                }
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                return [list "" $inversions]
            }
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
                set net [[$inst findITerm A] getNet]
            } elseif {[string match sg13g2_inv_* $cell]} {
                set net [[$inst findITerm A] getNet]
                incr inversions
            } elseif {[string match sg13g2_dllrq_* $cell]} {
                set net [[$inst findITerm D] getNet]
            } else {
                return [list [$inst getName] [expr {$inversions % 2}]]
            }
        }
    }

    set chains [dict create]
    set listing [open $::env(SCAN_CHAINS_FILE)]
    gets $listing
    while {[gets $listing line] >= 0} {
        lassign [split $line \t] chain clock position instance cell
        if {$position ne "-"} {
            dict lappend chains $chain [list $clock $instance]
        }
    }
    close $listing

    if {[dict size $chains] != 17} {
        fail "[dict size $chains] scan chains, not 17"
    }
    set lengths {}
    dict for {chain flops} $chains {
        set expected [expr {$chain == 16 ? "adc_clk" : "core_clk"}]
        set previous "scan_in\[$chain\]"
        foreach item $flops {
            lassign $item clock name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "chain $chain: $name is missing"
                break
            }
            if {$clock ne $expected || [clock_port [[$inst findITerm CLK] getNet]] ne $expected} {
                fail "chain $chain: $name is not on $expected"
            }
            set scan_in [[$inst findITerm SCD] getNet]
            if {$scan_in eq "NULL" || [scan_source $scan_in] ne [list $previous 0]} {
                fail "chain $chain: $name does not follow $previous"
            }
            set previous $name
        }
        if {[string match *first_stage* $previous]} {
            fail "chain $chain ends on the synchronizer stage $previous"
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {[scan_source [$scan_out getNet]] ne [list $previous 0]} {
            fail "chain $chain: scan_out\[$chain\] is not driven by $previous"
        }
        if {$chain != 16} {
            lappend lengths [llength $flops]
        }
    }
    # Scan enable tree, at most eight pins on any of its nets
    set nets [list [[$block findBTerm scan_en] getNet]]
    set enables 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $cell]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* $cell]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                    incr enables
                }
            }
            if {$loads > 8} {
                fail "scan enable net [$net getName] drives $loads pins"
            }
        }
        set nets $next
    }
    set flops [llength [join [dict values $chains]]]
    if {$enables < $flops} {
        fail "scan enable reaches $enables of $flops chain flops"
    }

    # Every flop, spares included, exists when the chains are cut, so the
    # core_clk chains differ by one flop at most.
    set lengths [lsort -integer $lengths]
    puts "core_clk chains hold [lindex $lengths 0] to [lindex $lengths end] flops"
    if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
        fail "core_clk chains range from [lindex $lengths 0] to [lindex $lengths end] flops"
    }
}

if {$failures > 0} {
    puts "$failures floorplan checks failed"
    exit 1
}
puts "Floorplan checks passed"
