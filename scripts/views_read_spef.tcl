# Parasitics read-back

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow views_corners.tcl]
source [file join [file dirname [info script]] views_read_common.tcl]
set spef $::env(VIEWS_SPEF)
set corner $::env(VIEWS_CORNER)

# Link the simulation netlist on the corner's kit Liberty
read_clean "kit Liberty" {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}
read_clean [file tail $::env(VIEWS_NETLIST)] {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $design_top
}

# Read the parasitics
# The extraction also holds the pins of the antenna diodes and bond pads, which the
# simulation netlist leaves out, so only those names may be missing.
set missing [read_clean [file tail $spef] {
    read_spef $spef
} {{^Warning 16(48|50): .* (instance|net) (ANTENNA_\d+|IO_BOND_\S+?)(:\S+)? not found\.$}}]
read_clean [file tail $::env(VIEWS_SDC)] {
    read_sdc $::env(VIEWS_SDC)
}

# Every driver with a load must be annotated
# A driver without a load, such as a spare cell's output, has no wire to extract.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    fail "report_parasitic_annotation printed no count"
}
if {$partial} {
    fail "$partial drivers are partially annotated from [file tail $spef]"
}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "unannotated driver $name is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
        fail "net [get_full_name $net] of $name drives [llength $loads] pins and has no parasitics in [file tail $spef]"
    }
    incr unloaded
}
if {$unloaded != $bare} {
    fail "read $unloaded of $bare unannotated drivers"
}

# Time the functional mode on the parasitics
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "views: [file tail $spef] read back, every driver with a load annotated ($bare without one and\
    $missing messages on left-out diodes and bond pads), worst setup slack $setup ns, hold $hold ns"
