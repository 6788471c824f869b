# Wire and via parasitics for the derivative's estimates and extraction
# The platform's layer values stand. Its via values are a tenth to a
# thousandth of the technology LEF's resistance per cut (Via1 to Via4 20
# ohms, TopVia1 4, TopVia2 2.2), which sign-off's extraction uses, so long
# nets with many vias read faster in the flow than at sign-off. Here the
# vias take the LEF's values, in kilohms as the Liberty's units give.
source $::env(PLATFORM_DIR)/setRC.tcl

foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
