# Lherzolite-VTL revision B metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read both corners and every mode on the frozen release layout
set fast_libs [string map {
    stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C
    io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
} $slow_libs]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(ECO_START)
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
set dbu [$block getDbUnitsPerMicron]

# Find a net by name, or stop
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Find the one cell of a master family that reads every net given, or stop
proc cell_reading {family names} {
    set nets [lmap name $names {expr {[string match *_p_odb__dbNet $name] ? $name : [net_named $name]}}]
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![string match $family [[$inst getMaster] getName]]} {
            continue
        }
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
        if {[llength [lmap net $nets {expr {$net in $inputs ? $net : [continue]}}]] == [llength $nets]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells of $family read [lmap net $nets {$net getName}]"
    }
    return [lindex $found 0]
}

# Name the net on one pin of a cell
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is unconnected"
    }
    return $net
}

# Give the cell that drives a net
proc net_driver {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return ""
    }
    return [$output getInst]
}

# Walk up through buffers and inverters to the net that the tree starts from
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

# Give a cell's centre in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Find the nets of the flag's set term in the sequencer
# The half ready's edge is the XOR of the synchronized toggle and its delayed copy.
set busy [net_named u_core.u_sequencer.busy]
set filter_run [net_named u_core.u_host_bridge.ctrl_filt_run]
set bist_busy [net_named u_core.u_mbist_ctrl.mbist_busy]
set edge_gate [cell_reading sg13g2_xor2* {u_core.u_sequencer.toggle_seen u_core.u_sequencer.u_sync_half.stage2}]
set edge [pin_net $edge_gate X]
set busy_flop [net_driver $busy]

# Find STATUS's read select, which gates the filter-busy bit into STATUS[2]
set busy_term [cell_reading sg13g2_a22oi* {u_core.u_sequencer.busy}]
if {[pin_net $busy_term B1] ne $busy} {
    error "eco: u_core.u_sequencer.busy is not on B1 of [$busy_term getName]"
}
set status_select [pin_net $busy_term B2]

# Find bit 6 of the read data, the sum term that the read-data register's load multiplexer takes
set bit6_flop [net_driver [net_named {u_core.u_host_bridge.spi_rdata[6]}]]
set bit6_inverter [net_driver [pin_net $bit6_flop D]]
set bit6_load [net_driver [pin_net $bit6_inverter A]]
if {![string match sg13g2_a22oi* [[$bit6_load getMaster] getName]]
    || [pin_net $bit6_load A2] ne [net_named {u_core.u_host_bridge.spi_rdata[6]}]} {
    error "eco: the load multiplexer of spi_rdata\[6\] is not where expected"
}
set bit6_sum [pin_net $bit6_load B1]

# Find ID's read select, which the LANE_EN term of bit 0 shares as its third input
set bit0_term [cell_reading sg13g2_a21oi* {u_core.u_host_bridge.lane_en[0]}]
set id_select [pin_net $bit0_term B1]
set lane_en_select [pin_net $bit0_term A1]

# Find the LANE_EN term of bit 1, one input of bit 1's sum
set bit1_term [cell_reading sg13g2_a22oi* [list {u_core.u_host_bridge.lane_en[1]} $lane_en_select]]
set bit1_product [pin_net $bit1_term Y]
set bit1_sum_pins [lmap iterm [$bit1_product getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $bit1_sum_pins] != 1} {
    error "eco: [$bit1_product getName] has [llength $bit1_sum_pins] loads"
}
set bit1_sum_pin [lindex $bit1_sum_pins 0]

foreach {label net} [list edge $edge "STATUS select" $status_select "bit 6 sum" $bit6_sum \
        "ID select" $id_select "bit 1 LANE_EN product" $bit1_product] {
    puts "eco: $label is net [$net getName]"
}

# Find the centre of the cells that each part of the change reconnects
# The flag and its set term go near the sequencer, the multiplexer that holds the flag into a
# second group and the read path near the host bridge's read multiplexer, into a third, so that
# every group keeps a cell of each kind.
proc middle {cells} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}
set flag_target [middle [list $busy_flop $edge_gate [net_driver $filter_run] [net_driver $bist_busy]]]
set read_target [middle [list $bit6_load $bit0_term [$bit1_sum_pin getInst] [net_driver $status_select] [net_driver $id_select]]]

# Take a spare cell, checked unused: every input on its group's tie net, no output connected
proc spare {group name} {
    set inst [$::block findInst ${group}_$name]
    if {$inst eq "NULL"} {
        error "eco: no spare ${group}_$name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match "${group}_low_*" [[$iterm getNet] getName]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is already connected"
        }
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::guarded $inst
    }
    return $inst
}
set guarded {}

# Connect one pin to a net, and mark both nets for new wiring
set touched {}
# A net kept from repairs, such as a planned reset tree, is opened for the change and kept again.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept {}
    foreach item [list $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend kept $item
        }
    }
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
    foreach item $kept {
        $item setDoNotTouch 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::touched $net
    return $net
}

# List the clk_core leaf nets and the filter reset leaf nets that can take one more sink
# A leaf qualifies when its tree starts at the same net as the busy flag's clock or reset, so that
# the flag sits on the ungated core clock and under the filter-domain reset, and when its buffer
# drives fewer pins than the cells' fanout limit of 8, which a new sink must not break.
set fanout_limit 8
set clock_root [tree_root [pin_net $busy_flop CLK]]
set reset_root [tree_root [pin_net $busy_flop RESET_B]]
set clock_leaves {}
set reset_leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
    }
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
    if {[llength $pins] >= $fanout_limit} {
        continue
    }
    if {"CLK" in $pins && [tree_root $net] eq $clock_root} {
        lappend clock_leaves [list $net [centre $driver]]
    }
    if {"RESET_B" in $pins && [tree_root $net] eq $reset_root} {
        lappend reset_leaves [list $net [centre $driver]]
    }
}
puts "eco: [llength $clock_leaves] clock leaves under [$clock_root getName] and [llength $reset_leaves] reset leaves\
    under [$reset_root getName] can take a sink"

# Give the leaf nearest to a point, with its distance
proc nearest_leaf {leaves place} {
    set best ""
    foreach leaf $leaves {
        set gap [distance [lindex $leaf 1] $place]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list [lindex $leaf 0] $gap]
        }
    }
    if {$best eq ""} {
        error "eco: no leaf can take the flop"
    }
    return $best
}

# Pick the flag's group by the shortest wiring to the set term's cells and to both leaves, and
# the read path's group, another one, by the shortest distance to the read multiplexer's cells
set flag_best ""
set read_best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop_0$} [$inst getName] -> name]} {
        continue
    }
    set place [centre $inst]
    set cost [expr {[distance $place $flag_target] + [lindex [nearest_leaf $clock_leaves $place] 1] \
        + [lindex [nearest_leaf $reset_leaves $place] 1]}]
    if {$flag_best eq "" || $cost < [lindex $flag_best 1]} {
        set flag_best [list $name $cost]
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_mux2_0$} [$inst getName] -> name] || $name eq [lindex $flag_best 0]} {
        continue
    }
    set gap [distance [centre $inst] $read_target]
    if {$read_best eq "" || $gap < [lindex $read_best 1]} {
        set read_best [list $name $gap]
    }
}
set flag_group [lindex $flag_best 0]
set read_group [lindex $read_best 0]
set flop [spare $flag_group flop_0]
set flop_place [centre $flop]

# Pick the group nearest to the flop, other than those two, for the multiplexer that holds the flag
set hold_best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_mux2_0$} [$inst getName] -> name] || $name in [list $flag_group $read_group]} {
        continue
    }
    set gap [distance [centre $inst] $flop_place]
    if {$hold_best eq "" || $gap < [lindex $hold_best 1]} {
        set hold_best [list $name $gap]
    }
}
set hold_group [lindex $hold_best 0]
lassign [nearest_leaf $clock_leaves $flop_place] clock_leaf clock_gap
lassign [nearest_leaf $reset_leaves $flop_place] reset_leaf reset_gap
puts "eco: flag in spare group $flag_group, its flop [format %.1f [distance $flop_place $flag_target]] um from the set term's cells"
puts "eco: flag's hold in spare group $hold_group, [format %.1f [lindex $hold_best 1]] um from the flop"
puts "eco: read path in spare group $read_group, [format %.1f [lindex $read_best 1]] um from the read multiplexer's cells"
puts "eco: clock leaf [$clock_leaf getName], its buffer [format %.1f $clock_gap] um from the flop"
puts "eco: reset leaf [$reset_leaf getName], its buffer [format %.1f $reset_gap] um from the flop"

# Start the incremental global route before any connection changes
global_route -start_incremental

# Build the set term: edge and busy and FILT_RUN and no BIST run
# The multiplexer serves as an AND gate: its select passes itself when low and FILT_RUN when high.
set edge_and_busy [new_net eco_revb_edge_busy_n]
set edge_busy_idle [new_net eco_revb_edge_busy_idle]
set drop [new_net eco_revb_drop]
set flag [new_net u_core.u_sequencer.half_dropped]
set gate [spare $flag_group nand2_0]
join_pin $gate A $busy
join_pin $gate B $edge
join_pin $gate Y $edge_and_busy
set gate [spare $flag_group nor2_0]
join_pin $gate A $edge_and_busy
join_pin $gate B $bist_busy
join_pin $gate Y $edge_busy_idle
set gate [spare $flag_group mux2_0]
join_pin $gate S $edge_busy_idle
join_pin $gate A0 $edge_busy_idle
join_pin $gate A1 $filter_run
join_pin $gate X $drop

# Hold the flag once set: the multiplexer serves as an OR gate, passing the flag itself while it is one
set flag_next [new_net eco_revb_flag_next]
set gate [spare $hold_group mux2_0]
join_pin $gate S $flag
join_pin $gate A0 $drop
join_pin $gate A1 $flag
join_pin $gate X $flag_next

# Clock the flag on clk_core and clear it with the filter-domain reset
# Its scan pins stay tied, so it joins no chain, as no spare flop does.
join_pin $flop D $flag_next
join_pin $flop CLK $clock_leaf
join_pin $flop RESET_B $reset_leaf
join_pin $flop Q $flag

# Read the flag in STATUS[6]: the multiplexer takes the flag while STATUS is selected
# Every other register's bit 6 term is zero under STATUS's select, so the sum passes unchanged otherwise.
set bit6_read [new_net eco_revb_status6]
set gate [spare $read_group mux2_0]
join_pin $gate S $status_select
join_pin $gate A0 $bit6_sum
join_pin $gate A1 $flag
join_pin $gate X $bit6_read
join_pin $bit6_load B1 $bit6_read

# Read ID bit 1 as one: force bit 1's LANE_EN product low under ID's select
set product_n [new_net eco_revb_id1_product_n]
set product [new_net eco_revb_id1_product]
set gate [spare $read_group inv_0]
join_pin $gate A $bit1_product
join_pin $gate Y $product_n
set gate [spare $read_group nor2_0]
join_pin $gate A $product_n
join_pin $gate B $id_select
join_pin $gate Y $product
join_pin [$bit1_sum_pin getInst] [[$bit1_sum_pin getMTerm] getName] $product

# Read ID bit 0 as zero: take ID's select off bit 0's LANE_EN term, which then reads only LANE_EN
# The term's third input goes to the read group's tie-low net with the fewest loads left.
set tie ""
foreach net [$block getNets] {
    if {[string match "${read_group}_low_*" [$net getName]]} {
        set loads [llength [$net getITerms]]
        if {$tie eq "" || $loads < [lindex $tie 1]} {
            set tie [list $net $loads]
        }
    }
}
join_pin $bit0_term B1 [lindex $tie 0]

# Guard the used spares again from later repairs
foreach inst $guarded {
    $inst setDoNotTouch 1
}

# Destroy the wires of every touched net, so that only they are routed again
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
}
puts "eco: [llength $touched] nets to route: [join [lsort $names] {, }]"
global_route -end_incremental

# Route the touched nets, then let the build's router hook mend what it can
detailed_route -output_drc $results/revb_eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
set report [open $results/revb_eco_drc.rpt]
set reported [regexp -all {violation type} [read $report]]
close $report
set markers $reported
if {[info exists ::env(ROUTE_FINISH_HOOK)] && $::env(ROUTE_FINISH_HOOK) ne ""} {
    source $::env(ROUTE_FINISH_HOOK)
}
puts "eco: $reported markers in the router's report, $markers left after the clean-up"

check_antennas -report_file $results/revb_eco_antenna.rpt
check_placement

write_db $results/revb_eco.odb
write_def $results/revb_eco.def
write_verilog $results/revb_eco.v

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -through $flag -path_delay max -digits 3
report_checks -to [$flop getName]/D -path_delay min -digits 3
report_checks -through $bit6_read -path_delay max -digits 3
report_checks -through $product -path_delay max -digits 3
