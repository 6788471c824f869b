# Free spare cells of a routed layout, by phase unit, clock branch and distance

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {100 200 400 800}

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

# The clock gate behind a clock net, through the tree's buffers and inverters
proc gate_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[string match *lgcp* $cell]} {
            return [plain [$driver getName]]
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 1
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# A spare is free while its functional inputs are tied and its output drives
# no functional pin. A flop's scan pins and its clock do not count.
proc free {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B} && ![tie_net [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Compare of each phase unit: the faded output register, whose D input is
# the compare's result
set units {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_phase)\.out_faded\$} [plain [$inst getName]] -> unit]} {
        dict set units $unit $inst
    }
}
if {[dict size $units] == 0} {
    puts "FAIL no phase unit found"
    exit 1
}

# Spares by kind
set flops {}
set gates {}
foreach inst [$block getInsts] {
    if {![string match spare_* [plain [$inst getName]]] || ![free $inst]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    } elseif {![string match sg13g2_tie* $master]} {
        lappend gates $inst
    }
}
puts "free spares: [llength $flops] flops, [llength $gates] gates"

proc band {distance} {
    foreach limit $::bands {
        if {$distance <= $limit * $::dbu} {
            return "<= $limit"
        }
    }
    return "> [lindex $::bands end]"
}

dict for {unit compare} $units {
    lassign [centre $compare] compare_x compare_y
    set engine [lindex [split $unit .] end-1]
    puts ""
    puts "$unit (compare at [format %.1f [expr {$compare_x / double($dbu)}]], [format %.1f [expr {$compare_y / double($dbu)}]] um)"

    # Flops by clock branch and distance
    set counts [dict create]
    foreach inst $flops {
        set gate [gate_of [[$inst findITerm CLK] getNet]]
        if {[string match "$unit.u_datapath_gate*" $gate]} {
            set branch datapath_clk
        } elseif {[string match "*$engine.u_root_gate*" $gate]} {
            set branch engine_clk
        } else {
            set branch other
        }
        lassign [centre $inst] x y
        dict incr counts "$branch [band [expr {abs($x - $compare_x) + abs($y - $compare_y)}]]"
    }
    foreach branch {datapath_clk engine_clk other} {
        set row "  flops on $branch:"
        foreach limit [concat $bands inf] {
            set key [expr {$limit eq "inf" ? "$branch > [lindex $bands end]" : "$branch <= $limit"}]
            append row [format "  %s um %d" [lrange $key 1 end] [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
        }
        puts $row
    }

    # Gates by master and distance
    set counts [dict create]
    set masters {}
    foreach inst $gates {
        set master [string map {sg13g2_ ""} [[$inst getMaster] getName]]
        if {$master ni $masters} {
            lappend masters $master
        }
        lassign [centre $inst] x y
        dict incr counts "$master [band [expr {abs($x - $compare_x) + abs($y - $compare_y)}]]"
    }
    foreach master [lsort $masters] {
        set row [format "  %-14s" $master]
        foreach limit [concat $bands inf] {
            set key [expr {$limit eq "inf" ? "$master > [lindex $bands end]" : "$master <= $limit"}]
            append row [format "  %s um %d" [lrange $key 1 end] [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
        }
        puts $row
    }
}

# Free spares by region: thirds of the core's width, halves of its height
set core [$block getCoreArea]
set regions [dict create]
foreach inst [concat $flops $gates] {
    lassign [centre $inst] x y
    set column [lindex {west middle east} [expr {min(2, 3 * ($x - [$core xMin]) / [$core dx])}]]
    set half [expr {$y < [$core yMin] + [$core dy] / 2 ? "south" : "north"}]
    set kind [expr {[lsearch -exact $flops $inst] >= 0 ? "flops" : "gates"}]
    dict incr regions "$half $column $kind"
}
puts ""
puts "free spares by region:"
foreach half {north south} {
    foreach column {west middle east} {
        set row [format "  %-6s %-7s" $half $column]
        foreach kind {flops gates} {
            set key "$half $column $kind"
            append row [format "  %s %d" $kind [expr {[dict exists $regions $key] ? [dict get $regions $key] : 0}]]
        }
        puts $row
    }
}

# Copy flops of an edit, as its record names them ("copy of REGISTER"), with
# their clock branch and their distance from their own unit's compare
if {[info exists ::env(EDIT_RECORD)]} {
    set record [open $::env(EDIT_RECORD)]
    set copies 0
    puts ""
    puts "copy flops of $::env(EDIT_RECORD):"
    foreach line [split [read $record] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "spare" || ![regexp {^copy of ((.*u_phase)\.[^,]*)} [lindex $fields 5] -> register unit]} {
            continue
        }
        set inst [$block findInst [lindex $fields 1]]
        if {$inst eq "NULL" || ![dict exists $units $unit]} {
            puts "FAIL [lindex $fields 1]: no such cell, or no compare for $unit"
            exit 1
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            puts "FAIL [lindex $fields 1]: no clock net"
            exit 1
        }
        set net [$clock getNet]
        set gate [gate_of $net]
        set branch [expr {[string match "$unit.u_datapath_gate*" $gate] ? "datapath_clk" : "other ($gate)"}]
        if {[string match "*clock pin moved*" [lindex $fields 5]]} {
            append branch " (pin moved)"
        }
        lassign [centre $inst] x y
        lassign [centre [dict get $units $unit]] compare_x compare_y
        set distance [expr {(abs($x - $compare_x) + abs($y - $compare_y)) / double($dbu)}]
        puts [format "  %-40s %-46s %-25s %-52s %4.0f um" [lindex $fields 1] $register $branch [plain [$net getName]] $distance]
        incr copies
    }
    close $record
    if {$copies == 0} {
        puts "FAIL no copy flop in $::env(EDIT_RECORD)"
        exit 1
    }
}
