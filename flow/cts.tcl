# Timing repair behind the clock tree

# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built. The flow has dropped SDC_FILE by now, so the
# constraints come back under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper

# Legalize the new buffers
detailed_placement
check_placement -verbose
