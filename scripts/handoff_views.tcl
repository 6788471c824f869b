# Abstract and timing views of the routed block for one corner

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The timing model would count the driving cell into every arc, so the
# constraints are read without their set_driving_cell line.
set clock_tree_built 1
set source [open $::env(SDC_FILE)]
set constraints [open $::env(OUT_DIR)/timing_model.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $::env(OUT_DIR)/timing_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name meander_$::env(CORNER) -cell_name meander \
    $::env(OUT_DIR)/meander_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/meander.lef
}
