# Constraints read-back

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_read_common.tcl]
set sdc $::env(VIEWS_SDC)

# Link the simulation netlist on the kit's slow Liberty
read_clean "kit Liberty" {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}
read_clean [file tail $::env(VIEWS_NETLIST)] {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $design_top
}

# Read the constraints alone, without the project's procedures, and match every name
read_clean [file tail $sdc] {
    read_sdc $sdc
}

# Every clock is propagated, as on the built trees
set clocks [all_clocks]
if {![llength $clocks]} {
    fail "[file tail $sdc] creates no clock"
}
foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] of [file tail $sdc] is ideal"
    }
}
puts "views: [file tail $sdc] read back, clocks\
    [join [lmap clock $clocks {get_name $clock}] {, }] all propagated, every name matched"
