# Lherzolite-VTL routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read both corners and every mode, with the trees built
set fast_libs [string map {
    stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C
    io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
} $slow_libs]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results/7_spares.odb
set ::clock_tree_built 1
set constraints [file dirname $sdc_func]
read_sdc -mode func $sdc_func
read_sdc -mode mbist $constraints/vtl_chip_mbist.sdc
read_sdc -mode shift $constraints/vtl_chip_shift.sdc
foreach mode {func mbist shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $rc_script
# Time vias at the technology LEF's resistance, as sign-off does
source [file join [file dirname [info script]] clock_balance.tcl]
puts "route: [use_lef_via_resistance $tech_lef] via layers at the technology LEF's resistance"
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $extraction_rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep Metal1 wires off the macro edges
# The macros draw wide Metal1 up to their outline, and the router, which knows only the
# minimum spacing of 0.18 um, ran wires along a top edge at that distance. Rule M1.e wants
# 0.22 um beside a line wider than 0.3 um, so a 0.3 um strip round each macro is obstructed.
set edge_strip [expr {round(0.3 * $dbu)}]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $edge_strip}] $y2 [expr {$x2 + $edge_strip}] [expr {$y2 + $edge_strip}]
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $edge_strip}] [expr {$y1 - $edge_strip}] [expr {$x2 + $edge_strip}] $y1
    odb::dbObstruction_create $block $metal1 [expr {$x1 - $edge_strip}] $y1 $x1 $y2
    odb::dbObstruction_create $block $metal1 $x2 $y1 [expr {$x2 + $edge_strip}] $y2
    incr strips 4
}
puts "route: $strips Metal1 strips along the macro edges"

# Route globally, leaving room on the crowded lower layers
# Metal2 carries most pin access and Metal3 most short wires, so both give up more capacity.
# At 0.65 and 0.5 the pin channels of the south-east macro column overflowed by 167 tracks.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $results/8_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Protect long nets with diodes while the routes are still global
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement

write_db $results/8_groute.odb

# Fill every row gap that fits a decap cell with the largest decap cells that fit
# Decap goes in before detailed routing, because cells added later can break spacing to wires.
source [file join [file dirname [info script]] decap_fill.tcl]
insert_decaps decap

# Route in detail
detailed_route -output_drc $results/8_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
# Count the detailed router's markers, then let the build's router hook mend what it can
# Markers on the grid's own vias stay in the report and are counted here.
set report [open $results/8_route_drc.rpt]
set reported [regexp -all {violation type} [read $report]]
close $report
set markers $reported
if {[info exists ::env(ROUTE_FINISH_HOOK)] && $::env(ROUTE_FINISH_HOOK) ne ""} {
    source $::env(ROUTE_FINISH_HOOK)
}
puts "route: $reported markers in the router's report, $markers left after the clean-up"
check_antennas -report_file $results/8_antenna.rpt

# Fill the rest of the rows with plain filler cells
# Decap cells are kept out of the filler list, since placed here they can break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $results/8_route.odb
write_def $results/8_route.def

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -scenes func_slow -digits 3
