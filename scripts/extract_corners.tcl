# Parasitics of a routed layout at each corner, for the project's own timing
# reports
# The layout is read from its DEF with the technology LEF's via resistances
# (the flow's layer file lowers them), extracted once with the kit's rules,
# and written at each corner with its capacitance scaled as sign-off scales
# it: by 1.12 at the slow corner (maximum RC), 1 at the typical and 0.88 at
# the fast (minimum RC). The scale is the SPEF's capacitance unit.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(SPEF_PREFIX)_nominal.spef
write_spef $nominal

set source [open $nominal]
set text [read $source]
close $source
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
        error "the extracted SPEF has no capacitance unit of 1 PF to scale"
    }
    set spef [open $::env(SPEF_PREFIX)_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
    puts "parasitics at $corner: capacitance unit $scale PF, [file tail $::env(SPEF_PREFIX)_$corner.spef]"
}
