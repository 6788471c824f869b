# Synthesis of meander at the slow corner
# Words: output folder, engine count, then the RTL files.

set out_dir [lindex $argv 0]
set engines [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
file mkdir $out_dir
set_thread_count 4

# Libraries
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology LEF
# Without it the library's wire load model is used, which doubles a block
# of this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Registers as written
# Keep constant and duplicate registers, and their polarity, so that the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their module, so that every cell name starts with its unit
set_keep_hierarchy engine window fft phase_unit unwrap packer input_fifo framer registers revision_bit

read_rtl -top meander -parameter NUM_ENGINES=$engines $sources
link_design

# Instantiated clock gates stay, also one that is always open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Revision tie pairs stay as written, the unused cell of each pair too, and
# the read logic must not fold their values.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties] != 16} {
    error "found [llength $ties] revision tie cells, not 16"
}
set_dont_touch $ties

read_sdc -read_dir /opt/signoff constraints/meander.sdc
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/meander.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
file copy -force constraints/meander.sdc $out_dir/meander.sdc

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
