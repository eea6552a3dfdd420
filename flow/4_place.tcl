# Lherzolite-VTL placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results/3_pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place for timing, then mend slew, load and fanout, then legalize
global_placement -timing_driven -virtual_cts -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $results/4_place.odb
write_def $results/4_place.def

# Report slack by clock at the slow corner, derates and uncertainty in
estimate_parasitics -placement
proc report_group {group} {
    set worst [find_timing_paths -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
        puts "place: $group has no timed path"
        return
    }
    set total 0.0
    foreach path [find_timing_paths -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "place: %-12s WNS %8.3f ns  TNS %10.3f ns" $group [get_property [lindex $worst 0] slack] $total]
}
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay" asynchronous]] {
    report_group $group
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/4_place_hold.rpt
report_design_area

# Report the cells' density in the rows left free by macros, halos and blockages
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
puts [format "place: cell density %.1f%% of the free rows" [expr {100.0 * $cell_area / $row_area}]]
