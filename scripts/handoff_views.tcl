# Hand-off constraints and views of one routed revision

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}

# Each corner reads its own parasitics (scripts/extract_corners.tcl)
read_def $::env(DEF_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# Constraints
# The timing model would count the driving cell into every arc, so it is
# written from the constraints without their set_driving_cell lines.
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(TIMING_MODEL)]} {
    set source [open $sdc_file]
    set sdc_file $::env(WORK_DIR)/timing_model_[lindex $corners 0].sdc
    set constraints [open $sdc_file w]
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell*" $line]} {
            puts $constraints $line
        }
    }
    close $source
    close $constraints
}
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Worst slack per clock
if {[info exists ::env(SLACK_FILE)]} {
    set report [open $::env(SLACK_FILE) a]
    foreach corner $corners {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            foreach {delay check} {max setup min hold} {
                set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
                               -group_path_count 1 -sort_by_slack]
                set slack none
                if {[llength $paths]} {
                    set slack [format %.4f [get_property [lindex $paths 0] slack]]
                }
                puts $report "$::env(MODE) $corner $clock $check $slack"
            }
        }
    }
    close $report
}

# Paths of an edit's copy flops
# The worst setup and hold paths into each copy flop's D input and out of its
# Q output, at the session's one corner, for the copies that the edit's
# record names ("copy of REGISTER").
if {[info exists ::env(COPY_RECORD)]} {
    set record [open $::env(COPY_RECORD)]
    set d_pins {}
    set q_pins {}
    foreach line [split [read $record] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "spare" && [string match "copy of *" [lindex $fields 5]]} {
            lappend d_pins [get_pins [lindex $fields 1]/D]
            lappend q_pins [get_pins [lindex $fields 1]/Q]
        }
    }
    close $record
    if {[llength $d_pins] == 0} {
        error "no copy flop in $::env(COPY_RECORD)"
    }
    set corner [lindex $corners 0]
    puts "copy flops: [llength $d_pins], corner $corner"
    foreach {delay check} {max setup min hold} {
        foreach {side pins} [list into $d_pins out_of $q_pins] {
            puts "== $check, $side the copy flops, corner $corner"
            set option [expr {$side eq "into" ? "-to" : "-from"}]
            report_checks -path_delay $delay $option $pins -corner $corner -group_path_count 3 \
                -endpoint_path_count 1 -format end -digits 4
        }
    }
}

# Port slack of the flat layout
# The hand-off SDC times an output against an inner register, whose clock
# path shares the tree with the launching register, so the flat slack gets a
# CRPR credit that no view can have. The slack is also written without it.
if {[info exists ::env(PORT_SLACK_FILE)]} {
    source [file join [file dirname [info script]] handoff_ports.tcl]
    write_port_slacks $::env(PORT_SLACK_FILE) [lindex $corners 0]
    set sta_crpr_enabled 0
    write_port_slacks $::env(NO_CRPR_SLACK_FILE) [lindex $corners 0]
    set sta_crpr_enabled 1
}

# Constraints for a timing view
# A view has no inner pins, so its wrapper reads these constraints with each
# -reference_pin resolved to a plain delay at this one corner. An input adds
# the reference's late arrival to its maximum delay and the early one to its
# minimum, and an output subtracts the early arrival from its maximum and the
# late one from its minimum, which is how the flat timing reads them.
if {[info exists ::env(VIEW_SDC)]} {
    if {[llength $corners] != 1} {
        error "constraints for a view are resolved at one corner, not at $corners"
    }
    set source [open $sdc_file]
    set commands [split [string map {"\\\n" ""} [read $source]] "\n"]
    close $source

    set constraints [open $::env(VIEW_SDC) w]
    puts $constraints "# Meander-OFDR $::env(MODE) mode for the timing view of revision $::env(REVISION),\
                       corner $corners, reference arrivals resolved"
    set moved_clocks {}
    foreach command $commands {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $command -> clock port]} {
            set clock_of_port($port) $clock
        }

        if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
                 $command -> name side delay options pin ports]} {
            set late [expr {[string match "* -max *" " $options "] == ($side eq "input")}]
            set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            set delay [expr {$side eq "input" ? $delay + $arrival : $delay - $arrival}]
            puts $constraints "$name [format %.4f $delay] $options $ports"
            continue
        }

        # The view carries a generated clock on the clock pin of its master.
        # The two are kept apart there, because no port path of the flat
        # layout goes from one to the other.
        if {[regexp {^(create_generated_clock -name (\S+) .*-source \[get_ports \{(\S+)\}\].*) \[get_pins \{[^\}]*\}\]$} \
                 $command -> head clock port]} {
            set master $clock_of_port($port)
            puts $constraints "$head -add -master_clock \[get_clocks {$master}\] \[get_ports {$port}\]"
            lappend moved_clocks $clock $master
            continue
        }

        # Commands on inner cells and pins only touch paths inside the view
        if {[regexp {^(# Meander-OFDR|current_design )} $command] || [regexp {\[get_(cells|pins) } $command]} {
            continue
        }
        puts $constraints $command
    }
    foreach {clock master} $moved_clocks {
        puts $constraints "set_false_path -from \[get_clocks {$clock}\] -to \[get_clocks {$master}\]"
        puts $constraints "set_false_path -from \[get_clocks {$master}\] -to \[get_clocks {$clock}\]"
    }
    close $constraints
}

# Mode constraints with resolved port delays
# The writer's header lists this session's libraries, and it ties the driving
# cell to the slow library. Both are dropped, so that the file reads alone at
# any corner.
if {[info exists ::env(SDC_OUT)]} {
    set written $::env(WORK_DIR)/written_$::env(MODE).sdc
    write_sdc -digits 4 $written
    set source [open $written]
    set constraints [open $::env(SDC_OUT) w]
    puts $constraints "# Meander-OFDR $::env(MODE) mode, revision $::env(REVISION),\
                       port delays resolved on the routed layout"
    set body 0
    foreach line [split [string trimright [read $source]] "\n"] {
        if {[string match "current_design *" $line]} {
            set body 1
        }
        if {$body} {
            regsub {^set_driving_cell -library \S+} $line set_driving_cell line
            puts $constraints $line
        }
    }
    close $source
    close $constraints
}

# Timing model
if {[info exists ::env(TIMING_MODEL)]} {
    set corner [lindex $corners 0]
    set written $::env(WORK_DIR)/meander_$corner.lib
    write_timing_model -library_name meander_$::env(REVISION)_$corner -cell_name meander \
        -corner $corner $written
    set source [open $written]
    set library [read $source]
    close $source

    set comment "Revision $::env(REVISION), corner $corner. Wires from meander_$corner.spef,\
                 the routed layout's extraction scaled to this corner."
    if {![regsub {comment( *): "";} $library "comment\\1: \"$comment\";" library]} {
        error "no empty library comment in $written to hold the parasitics note"
    }
    set model [open $::env(TIMING_MODEL) w]
    puts -nonewline $model $library
    close $model
}

# Abstract
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
