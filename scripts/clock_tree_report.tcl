# Insertion delay and skew of the core_clk tree at the slow corner

set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set listed [expr {[info exists ::env(WORST_SINKS)] ? $::env(WORST_SINKS) : 10}]

# Layout and constraints
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics where they exist, else placement estimates
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(RC_FILE)
    estimate_parasitics -placement
}

# Arrivals are searched once for the whole design
report_worst_slack -max

# Sinks
# axil_clk is core_clk behind the AXI4-Lite clock gate, so its registers hang
# on the same tree and count here too. SRAM clock pins are among the
# registers' clock pins, and clock gates are not.
set tree_clocks {core_clk axil_clk}
set sinks [all_registers -clock_pins -clock $tree_clocks]

# Latency of each sink
# The later arrival of the source's rising edge, with the constraints'
# derates. A leaf behind an odd number of inversions takes the rising edge
# at its falling pin transition, so both transitions are searched.
set latencies {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path eq "NULL" || $path eq ""} {
            continue
        }
        if {[regexp {(\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock in $tree_clocks} {
            set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
            set latency [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
            lappend latencies [list [get_full_name $pin] $latency]
            break
        }
    }
}
if {[llength $latencies] == 0} {
    puts "FAIL no sink of core_clk found"
    exit 1
}

set ordered [lsort -real -index 1 $latencies]
set earliest [lindex $ordered 0 1]
set latest [lindex $ordered end 1]
set total 0.0
foreach item $latencies {
    set total [expr {$total + [lindex $item 1]}]
}
set mean [expr {$total / [llength $latencies]}]
set skew [expr {$latest - $earliest}]

# Report
puts [format "Sinks %d of %d clock pins" [llength $latencies] [llength $sinks]]
puts [format "Latency %.3f to %.3f ns, mean %.3f ns" $earliest $latest $mean]
puts [format "Insertion delay %.3f ns, limit %.3f ns" $latest $latency_limit]
puts [format "Skew %.3f ns, limit %.3f ns" $skew $skew_limit]

puts "Latest sinks"
foreach item [lrange [lreverse $ordered] 0 [expr {$listed - 1}]] {
    puts [format "  %7.3f  %s" [lindex $item 1] [lindex $item 0]]
}
puts "Earliest sinks"
foreach item [lrange $ordered 0 [expr {$listed - 1}]] {
    puts [format "  %7.3f  %s" [lindex $item 1] [lindex $item 0]]
}

set failures 0
if {$latest > $latency_limit} {
    puts [format "FAIL insertion delay %.3f ns over %.3f ns" $latest $latency_limit]
    incr failures
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.3f ns over %.3f ns" $skew $skew_limit]
    incr failures
}
if {$failures} {
    exit 1
}
puts "Clock tree checks passed"
