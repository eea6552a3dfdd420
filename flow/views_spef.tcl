# Lherzolite-VTL hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)

# Load the Liberty before the layout, as the flow does before its extraction
# Without it this extraction gave 7% less capacitance than the flow's, and a setup slack
# 11 ps better than the flow's last report.
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/6_final.odb
source $rc_script

# Extract the routed layout with the flow's rules
# The flow scales no resistance or capacitance by corner and times every corner on this
# one extraction, so each corner's file holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(VIEWS_CORNERS) {
    write_spef $views/vtl_chip_$corner.spef
}
