# Worst port slack per functional port group

set port_groups {
    adc        s_axis_adc_*
    phase      m_axis_phase_*
    axil       s_axil_*
    axil_phase axil_phase
}

# One line a port and check: group, corner, side, check, port, slack. A port
# that no constrained path reaches gets "none" in place of its slack.
proc write_port_slacks {file_name corner} {
    set report [open $file_name w]
    foreach {group pattern} $::port_groups {
        set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        foreach name $names {
            set port [get_ports $name]
            set side [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
            foreach {check property} {setup slack_max hold slack_min} {
                set slack [get_property $port $property]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set slack [format %.4f $slack]
                } else {
                    set slack none
                }
                puts $report "$group $corner $side $check $name $slack"
            }
        }
    }
    close $report
}
