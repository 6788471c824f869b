# Revision ties
# Each bit of CONFIG's revision field comes from a tie pair (revision_bit).
# Before the floorplan, both cells and their nets are kept from the flow's
# tie repair, which would replace each tie by a new one at its load and drop
# the unused one, and from every later repair. After global placement, both
# cells move beside the gate that reads the bit, so that a metal edit can
# move that gate's pin from one to the other.

set block [ord::get_db_block]
set revision_ties [dict create]
set ties 0
foreach inst [$block getInsts] {
    if {[regexp {g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} [string map {\\ ""} [$inst getName]] -> bit kind]} {
        dict set revision_ties $bit $kind $inst
        incr ties
    }
}
if {$ties != 16} {
    utl::error FLW 3 "Found $ties revision tie cells, not 16."
}

if {[llength [$block getRows]] == 0} {
    dict for {bit pair} $revision_ties {
        dict for {kind inst} $pair {
            $inst setDoNotTouch 1
            set net [[$inst findITerm [dict get {high L_HI low L_LO} $kind]] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
            }
        }
    }
    return
}

for {set bit 0} {$bit < 8} {incr bit} {
    set load ""
    foreach kind {high low} {
        if {![dict exists $revision_ties $bit $kind]} {
            utl::error FLW 4 "Revision bit $bit has no $kind tie."
        }
        set tie [dict get $revision_ties $bit $kind]
        set tie_of($kind) $tie
        set net [[$tie findITerm [dict get {high L_HI low L_LO} $kind]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
    }
    if {$load eq ""} {
        utl::error FLW 5 "Revision bit $bit drives no gate."
    }
    lassign [$load getLocation] x y
    set offset 0
    foreach kind {high low} {
        $tie_of($kind) setLocation [expr {$x + $offset}] $y
        $tie_of($kind) setPlacementStatus PLACED
        set offset [expr {$offset + [[$tie_of($kind) getMaster] getWidth]}]
    }
}

