# Lherzolite-VTL routed ECO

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
read_db $results/8_route.odb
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
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $extraction_rules
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# Report what the routed layout misses, on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -scenes func_slow -digits 3

# Delay the clock pins that the core tree reaches far ahead of its latest sink
# On the first routed layout a lockup latch and a few host registers set the core tree's skew
# just over the 150 ps of the clock plan. The bound of 100 ps is taken on this tool's own
# extraction, which reads the spread about 30 ps narrower than OpenRCX does.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
    }
}
set arrivals [lsort -real -index 0 $arrivals]
set latest [lindex $arrivals end 0]
set early_pins {}
foreach item $arrivals {
    lassign $item arrival pin
    if {$arrival < $latest - 0.10} {
        lappend early_pins $pin
    }
}
puts "eco: clk_core sinks from [format %.3f [lindex $arrivals 0 0]] to [format %.3f $latest] ns,\
    [llength $early_pins] over 100 ps ahead of the latest"

# Leave a spread that many sinks share to the tree: a buffer for each would cost more than it mends
set outlier_limit [expr {max(10, [llength $arrivals] / 100)}]
if {[llength $early_pins] > $outlier_limit} {
    puts "eco: over $outlier_limit early pins, so the spread is the tree's own and no pin is delayed"
    set early_pins {}
}

# Free the filler and decap sites, so that repairs have room near the paths they mend
set freed 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr freed
    }
}
puts "eco: $freed filler and decap cells taken out"

# Repair the last misses on the extracted wires
global_route -start_incremental
foreach pin $early_pins {
    puts "eco: delay buffer before [get_full_name $pin]"
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name eco_clock_delay -net_name eco_clock_delay
}
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# Put the decap back in every gap before the wires of the new cells are routed
source [file join [file dirname [info script]] decap_fill.tcl]
insert_decaps eco_decap
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -output_drc $results/9_eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
# Count the detailed router's markers before finish_route mends what it can; markers on the
# grid's own vias stay in the report and are counted here, not in the return of finish_route
set report [open $results/9_eco_drc.rpt]
set reported [regexp -all {violation type} [read $report]]
close $report
set markers [finish_route]
puts "eco: $reported markers in the router's report, $markers left after finish_route"
check_antennas -report_file $results/9_eco_antenna.rpt

# Fill the rest of the rows with plain filler cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $results/9_eco.odb
write_def $results/9_eco.def
write_verilog $results/9_eco.v

# Report timing on the new extraction
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -scenes func_slow -digits 3
