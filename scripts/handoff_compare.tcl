# Port slack of the timing views against flat timing of the routed layout

lassign $argv tolerance bound work_dir table_file
set corners [lrange $argv 4 end]
set expected {
    adc        {in out}
    phase      {in out}
    axil       {in out}
    axil_phase {in}
}
set failures {}

proc read_slacks {file_name corner} {
    if {![file readable $file_name]} {
        lappend ::failures "$file_name is missing"
        return {}
    }
    set source [open $file_name]
    set slacks {}
    set number 0
    while {[gets $source line] >= 0} {
        incr number
        if {[llength $line] != 6} {
            lappend ::failures "$file_name:$number is not a port line"
            continue
        }
        lassign $line group line_corner side check port slack
        if {$line_corner ne $corner || $side ni {in out} || $check ni {setup hold}
            || !($slack eq "none" || [string is double -strict $slack])} {
            lappend ::failures "$file_name:$number is not a port line of corner $corner"
            continue
        }
        dict set slacks [list $group $side $check $port] $slack
    }
    close $source
    return $slacks
}

# Differences are view minus flat, so a negative one is pessimistic. The
# residual leaves out the flat run's clock reconvergence credit, which only
# the inner reference register of a port delay can give.
set rows {}
foreach corner $corners {
    set flat [read_slacks $work_dir/ports_flat_$corner.txt $corner]
    set no_crpr [read_slacks $work_dir/ports_flat_no_crpr_$corner.txt $corner]
    set view [read_slacks $work_dir/ports_view_$corner.txt $corner]

    dict for {key slack} $view {
        if {![dict exists $flat $key]} {
            lappend failures "$corner: the view has port [lindex $key 3], which the flat run lacks"
        }
    }

    foreach {group sides} $expected {
        foreach side $sides {
            foreach check {setup hold} {
                set compared 0
                set unconstrained 0
                set credits {}
                set residuals {}
                set worst_port -
                set worst 0.0
                dict for {key flat_slack} $flat {
                    lassign $key key_group key_side key_check port
                    if {$key_group ne $group || $key_side ne $side || $key_check ne $check} {
                        continue
                    }
                    set view_slack [expr {[dict exists $view $key] ? [dict get $view $key] : "missing"}]
                    set plain_slack [expr {[dict exists $no_crpr $key] ? [dict get $no_crpr $key] : "missing"}]
                    if {$flat_slack eq "none" && $view_slack eq "none"} {
                        incr unconstrained
                        continue
                    }
                    if {![string is double -strict $view_slack] || ![string is double -strict $flat_slack]
                        || ![string is double -strict $plain_slack]} {
                        lappend failures "$corner: $port $check slack is $flat_slack flat, $plain_slack flat\
                                          without CRPR and $view_slack in the view"
                        continue
                    }
                    incr compared
                    set difference [expr {$view_slack - $flat_slack}]
                    if {abs($difference) >= abs($worst)} {
                        set worst $difference
                        set worst_port $port
                    }
                    lappend credits [expr {$flat_slack - $plain_slack}]
                    lappend residuals [expr {$view_slack - $plain_slack}]
                }

                if {!$compared} {
                    lappend failures "$corner: no $group port was compared ($side, $check)"
                    lappend rows [list $group $corner $side $check 0 $unconstrained - - - - -]
                    continue
                }
                set optimism [tcl::mathfunc::max {*}$residuals]
                set pessimism [tcl::mathfunc::min {*}$residuals]
                if {$optimism > $tolerance} {
                    lappend failures [format "%s: %s %s %s is optimistic by %.4f ns" \
                                          $corner $group $side $check $optimism]
                }
                if {$pessimism < -$bound} {
                    lappend failures [format "%s: %s %s %s is pessimistic by %.4f ns" \
                                          $corner $group $side $check [expr {-$pessimism}]]
                }
                lappend rows [list $group $corner $side $check $compared $unconstrained \
                                  [format %.4f $worst] $worst_port \
                                  [format %.4f [tcl::mathfunc::max {*}$credits]] \
                                  [format %.4f $pessimism] [format %.4f $optimism]]
            }
        }
    }
}

set table [open $table_file w]
set format "%-10s %-6s %-4s %-5s %5s %7s %10s  %-24s %7s %9s %9s"
puts $table [format $format group corner side check ports untimed difference port CRPR residual residual]
puts $table [format $format "" "" "" "" "" "" (ns) "" (ns) lowest highest]
foreach row $rows {
    puts $table [format $format {*}$row]
}
puts $table ""
puts $table "Differences are view slack minus flat slack, at the port where it is largest.\
             The residual leaves out the flat run's CRPR.\nA residual above $tolerance ns\
             (optimistic) or below -$bound ns (pessimistic) fails."
foreach failure $failures {
    puts $table "FAILED $failure"
}
close $table

set source [open $table_file]
puts -nonewline [read $source]
close $source
if {[llength $failures]} {
    puts stderr "the timing views do not match flat timing, see $table_file"
    exit 1
}
