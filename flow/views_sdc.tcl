# Lherzolite-VTL hand-off constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/6_final.odb

# Read each sign-off mode on the built trees and write it back as plain SDC
set ::clock_tree_built 1
set modes [dict create]
foreach item $::env(VIEWS_MODE_SDC) {
    lassign [split $item =] mode file
    dict lappend modes $mode $file
}
dict for {mode files} $modes {
    foreach file $files {
        read_sdc -mode $mode $file
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views/vtl_chip_$mode.sdc
}
