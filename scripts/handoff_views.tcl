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

read_def $::env(DEF_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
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

    set comment "Revision $::env(REVISION), corner $corner. Wires from meander.spef,\
                 the routed layout's one extraction, which every corner of this revision shares."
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
