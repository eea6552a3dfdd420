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
# Time vias at the technology LEF's resistance, as sign-off and the checklist do
source [file join [file dirname [info script]] clock_balance.tcl]
puts "eco: [use_lef_via_resistance $tech_lef] via layers at the technology LEF's resistance"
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
source [file join [file dirname [info script]] reset_report.tcl]
set roots [reset_roots rst_n *.u_rst_sync_*.u_bypass.*]
set scenes {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast}
report_resets route $roots $scenes

# Pull the core tree's outlying sinks into a window about the median
# Resizing keeps every wire, so the extracted parasitics still hold and each step is timed
# exactly before it is kept (flow/clock_balance.tcl): the taps of the late gates are sized for
# the median, the buffers above late sinks are upsized and the leaf buffers of
# early ones downsized, and the taps are sized again.
lassign [core_clock_spread] median earliest latest
puts "eco: clk_core sinks from [format %.3f $earliest] to [format %.3f $latest] ns, median [format %.3f $median]"
set window 0.045
set low [expr {$median - $window}]
set high [expr {$median + $window}]

# Hold the latest sink under the insertion target as well, and let the window then reach
# 100 ps below it, within the plan's 150 ps of skew less the spread between this extraction
# and OpenRCX
# The target is 1.5 ns on OpenRCX at the slow corner. With the LEF's via resistance this
# extraction reads the core tree 5 to 45 ps later than OpenRCX, the clock pad's own delay most.
set insertion_cap 1.48
if {$high > $insertion_cap} {
    set high $insertion_cap
    set low [expr {min($low, $high - 0.10)}]
}
# The taps aim at the median, which the filter datapath's branch, the largest, sets
set tap_aim [expr {min($median, $high - 0.03)}]
clock_tune_taps eco $tap_aim $high
set lone_early [clock_window_resize eco $low $high]
puts "eco: [clock_relieve_late eco 50 3] tree buffers made smaller above the latest sinks"
clock_tune_taps eco $tap_aim $high
set delay_step 0.10
set delay_pins {}
foreach pin $lone_early {
    set arrival [core_clock_arrival $pin]
    if {$arrival < $low && $arrival + $delay_step <= $high} {
        lappend delay_pins $pin
    }
}

# Give a delay buffer only to an early sink alone on its leaf buffer
# A spread that the sinks of one leaf share stays with the tree. Delay buffers before each of
# eight early sinks on one leaf made them the latest sinks, at 1.488 ns on OpenRCX. The scan lockup
# latch, alone on a leaf, stayed 150 ps before the median with that leaf at sg13g2_buf_1.
puts "eco: [llength $delay_pins] early sinks alone on their leaf buffers get a delay buffer"
lassign [core_clock_spread] median earliest latest
puts "eco: clk_core sinks from [format %.3f $earliest] to [format %.3f $latest] ns after resizing,\
    median [format %.3f $median]"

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
foreach pin $delay_pins {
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
# Count the detailed router's markers, then let the build's router hook mend what it can
# Markers on the grid's own vias stay in the report and are counted here.
set report [open $results/9_eco_drc.rpt]
set reported [regexp -all {violation type} [read $report]]
close $report
set markers $reported
if {[info exists ::env(ROUTE_FINISH_HOOK)] && $::env(ROUTE_FINISH_HOOK) ne ""} {
    source $::env(ROUTE_FINISH_HOOK)
}
puts "eco: $reported markers in the router's report, $markers left after the clean-up"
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
lassign [core_clock_spread] median earliest latest
puts "eco: final clk_core sinks from [format %.3f $earliest] to [format %.3f $latest] ns, median [format %.3f $median]"
report_resets final $roots $scenes
