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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/vtl_chip_nominal.spef

# Scale the capacitance to each corner as sign-off does, by the file's capacitance unit
# Sign-off's slow corner takes maximum RC and its fast corner minimum RC, about 12% from nominal.
# The router has no command that scales an extraction, so the unit line is rewritten.
set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
foreach corner $::env(VIEWS_CORNERS) {
    if {![dict exists $cap_scale $corner]} {
        puts "views: no capacitance scale for corner $corner"
        exit 1
    }
    set scale [dict get $cap_scale $corner]
    set source [open $views/vtl_chip_nominal.spef]
    set target [open $views/vtl_chip_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
        puts "views: no capacitance unit line in the extraction"
        exit 1
    }
    puts "views: vtl_chip_$corner.spef written, capacitance scaled by $scale"
}
file delete $views/vtl_chip_nominal.spef
