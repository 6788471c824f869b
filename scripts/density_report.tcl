# Placement density by unit region and macro channel, spares shown apart
#
# The core is cut into bins of 60 um. Each bin belongs to the unit that has
# the most cell area in it, and a unit's region is the set of its bins. The
# channels are the half-density mouth east of the spine and the channel
# between the unwrap store and the output FIFO. Density is cell area over
# the free area (rows) of the bins, fill cells left out, and bins less than
# half free are skipped.

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {60 * $dbu}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]

proc bin_of {x y} {
    global core bin columns
    return [expr {(($y - [$core yMin]) / $bin) * $columns + ($x - [$core xMin]) / $bin}]
}

# Free area of each bin, from the rows
array set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    while {$x < [$box xMax]} {
        set end [expr {min([$box xMax], [$core xMin] + (($x - [$core xMin]) / $bin + 1) * $bin)}]
        set index [bin_of $x [$box yMin]]
        set area [expr {double($end - $x) * [$box dy]}]
        set free($index) [expr {[info exists free($index)] ? $free($index) + $area : $area}]
        set x $end
    }
}

# Cell area of each bin, by unit, and of the spares
array set used {}
array set spare {}
array set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set index [bin_of $x $y]
    if {[string match spare_* $name]} {
        set unit spares
        set spare($index) [expr {[info exists spare($index)] ? $spare($index) + $area : $area}]
    } elseif {[regexp {^(?:g_engine\d\.)?(u_engine\d)\.(u_\w+)} $name -> engine part]} {
        set unit $engine.$part
    } elseif {[regexp {^(u_\w+)\.} $name -> unit]} {
    } else {
        set unit top
    }
    set used($index) [expr {[info exists used($index)] ? $used($index) + $area : $area}]
    set key $index,$unit
    set unit_area($key) [expr {[info exists unit_area($key)] ? $unit_area($key) + $area : $area}]
}

# Owner of each bin
array set owner {}
array set best {}
foreach key [array names unit_area] {
    lassign [split $key ,] index unit
    if {$unit in {spares top}} {
        continue
    }
    if {![info exists best($index)] || $unit_area($key) > $best($index)} {
        set best($index) $unit_area($key)
        set owner($index) $unit
    }
}

proc report_region {label indices} {
    global free used spare
    set free_area 0.0
    set used_area 0.0
    set spare_area 0.0
    set peak 0.0
    foreach index $indices {
        if {![info exists free($index)] || $free($index) < 0.5 * 60 * 60 * 1e6} {
            continue
        }
        set bin_used [expr {[info exists used($index)] ? $used($index) : 0.0}]
        set free_area [expr {$free_area + $free($index)}]
        set used_area [expr {$used_area + $bin_used}]
        if {[info exists spare($index)]} {
            set spare_area [expr {$spare_area + $spare($index)}]
        }
        set peak [expr {max($peak, $bin_used / $free($index))}]
    }
    if {$free_area == 0} {
        puts [format "%-26s %8s" $label "no rows"]
        return
    }
    puts [format "%-26s %8.2f %7.1f%% %7.1f%% %7.2f%%" $label [expr {$free_area / 1e12}] \
        [expr {100 * $used_area / $free_area}] [expr {100 * $peak}] [expr {100 * $spare_area / $free_area}]]
}

puts [format "%-26s %8s %8s %8s %8s" region "mm2" density "peak" spares]
set units {}
foreach index [array names owner] {
    dict lappend units $owner($index) $index
}
foreach unit [lsort [dict keys $units]] {
    report_region $unit [dict get $units $unit]
}

# Channels
set channels {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    set box [$blockage getBBox]
    if {$density > 0 && $density < 100} {
        lappend channels "spine mouth" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set store [$block findInst u_unwrap.u_store.u_macro]
set fifo [$block findInst u_packer.u_fifo.u_macro]
lappend channels "unwrap channel" [list [[$store getBBox] xMin] [[$fifo getBBox] yMax] [$core xMax] [[$store getBBox] yMin]]
foreach {label box} $channels {
    lassign $box x0 y0 x1 y1
    set indices {}
    for {set x $x0} {$x < $x1} {incr x $bin} {
        for {set y $y0} {$y < $y1} {incr y $bin} {
            lappend indices [bin_of $x $y]
        }
    }
    report_region $label [lsort -unique $indices]
}
# Halves of the core, by the centre of each bin
set south_bins {}
set north_bins {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach index [array names free] {
    set centre [expr {[$core yMin] + ($index / $columns) * $bin + $bin / 2}]
    if {$centre < $middle} {
        lappend south_bins $index
    } else {
        lappend north_bins $index
    }
}
report_region "south half" $south_bins
report_region "north half" $north_bins
report_region "whole core" [array names free]
