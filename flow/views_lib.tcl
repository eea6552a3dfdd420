# Lherzolite-VTL hand-off timing model

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corners.tcl]
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Load this corner alone
# With several corners loaded, every model would get the slow corner's clock-to-output.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $results/6_final.odb

# Time the functional mode on the built trees and the corner's extraction
# The SDC copy has no driving cell, which the model would count into every arc.
set ::clock_tree_built 1
foreach file $::env(VIEWS_LIB_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $views/vtl_chip_$corner.spef

write_timing_model -library_name vtl_chip_$corner $views/vtl_chip_$corner.lib
