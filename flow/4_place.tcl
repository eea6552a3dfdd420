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

# Report the cells' density in the free rows, over the core and in the covariance band
set block [ord::get_db_block]
proc density {x1 y1 x2 y2} {
    global block
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            set cells [expr {$cells + [$box dx] * double([$box dy])}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
        if {$dx > 0 && $dy > 0} {
            set rows [expr {$rows + $dx * double($dy)}]
        }
    }
    return [expr {100.0 * $cells / $rows}]
}
proc macro_box {name} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "place: no macro under $name"
}
set core [$block getCoreArea]
puts [format "place: cell density %.1f%% of the free rows" [density [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set cov [macro_box u_mem_cov1]
set fp [macro_box u_mem_fp0]
puts [format "place: cell density %.1f%% in the band between the strip pairs" [density [$fp xMin] [$fp yMax] [$cov xMax] [$cov yMin]]]
