# Standard-cell power in the bench's idle window against its load window

foreach name {LIB_FILES NETLIST SDC_FILE LOAD_SAIF IDLE_SAIF LOAD_NS IDLE_NS LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle power: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SDC_FILE) $::env(LOAD_SAIF) $::env(IDLE_SAIF)] {
    if {![file readable $path]} {
        puts "idle power: $path is missing"
        exit 1
    }
}

# Design
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design meander
read_sdc $::env(SDC_FILE)

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted parasitics from [file tail $::env(SPEF_FILE)]"
} else {
    set parasitics "pin loads only, no wires"
}

# The activity run stops at the window's end, so a file that covers less
# than the window means that the bench ended early. The file's duration
# ends at its last change, which can lie up to half a clock period (3.85 ns
# of core_clk, 4 ns of adc_clk) before the end of the window.
proc saif_duration_ns {path} {
    set channel [open $path]
    set header [read $channel 4096]
    close $channel
    if {![regexp {\(TIMESCALE\s+1\s+ps\)} $header] || ![regexp {\(DURATION\s+([0-9]+)\)} $header -> ticks]} {
        puts "idle power: $path has no duration in ps"
        exit 1
    }
    return [expr {$ticks / 1000.0}]
}

# report_power's JSON gives the groups, and macros are left out of the sum.
proc cell_power_mw {saif window_ns} {
    set duration_ns [saif_duration_ns $saif]
    if {$duration_ns > $window_ns + 1.0 || $duration_ns < $window_ns - 4.0} {
        puts [format "idle power: %s covers %.1f ns of a %.1f ns window" $saif $duration_ns $window_ns]
        exit 1
    }
    read_saif -scope meander_tb/dut $saif
    set report [file rootname $saif].json
    report_power -format json -digits 6 > $report

    set channel [open $report]
    set group ""
    set watts 0.0
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*"(\w+)":\s*\{} $line -> name]} {
            set group $name
        } elseif {[regexp {^\s*"total":\s*([-+.0-9eE]+)} $line -> value]
                  && $group in {Sequential Combinational Clock}} {
            set watts [expr {$watts + $value}]
            incr found
        }
    }
    close $channel
    if {$found != 3} {
        puts "idle power: $report lacks a group"
        exit 1
    }
    return [expr {$watts * 1000.0}]
}

set load_mw [cell_power_mw $::env(LOAD_SAIF) $::env(LOAD_NS)]
report_power
set idle_mw [cell_power_mw $::env(IDLE_SAIF) $::env(IDLE_NS)]
report_power

# Ratio
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
set verdict [expr {$ratio_pct <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}]
puts ""
puts "netlist      $::env(NETLIST)"
puts "parasitics   $parasitics"
puts [format "load power   %.3f mW (standard cells, %.0f ns)" $load_mw $::env(LOAD_NS)]
puts [format "idle power   %.3f mW (standard cells, %.0f ns)" $idle_mw $::env(IDLE_NS)]
puts [format "idle ratio   %.2f %% (limit %s %%)" $ratio_pct $::env(LIMIT_PCT)]
puts "IDLE POWER $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
