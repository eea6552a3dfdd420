# Lherzolite-VTL clock trees

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read both corners, so that hold is repaired at the fast one
set fast_libs [string map {
    stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C
    io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
} $slow_libs]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results/5_reset.odb
read_sdc -mode func $sdc_func
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core side of the clock pad
set core_root ""
foreach iterm [[[$block findBTerm $clock_pad] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL"} {
        set core_root [$core_pin getNet]
    }
}
if {$core_root eq ""} {
    error "cts: no core net behind the $clock_pad pad"
}

# Take the test inputs of the clock muxes off clk_core
# In test mode clk_core reaches clk_smp and clk_spi through these muxes. Left on, they pull
# both trees into the core tree, whose insertion delay then follows the gated lane branches.
set test_inputs {}
foreach iterm [$core_root getITerms] {
    if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend test_inputs $iterm
    }
}
foreach iterm $test_inputs {
    $iterm disconnect
}
puts "cts: [llength $test_inputs] clock mux test inputs set aside"

# Move each clock gate to the centre of its sinks
# The tree behind a gate is built from the gate, so a gate at the centre of its registers keeps
# that tree short and balanced against the ungated leaves, and all of its buffers stop with it.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: clock gate [$inst getName] drives no sinks"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($sum_x / $count - $width / 2)}] [expr {round($sum_y / $count - $height / 2)}]
    incr gates_moved
}
detailed_placement
check_placement
puts "cts: $gates_moved clock gates moved to the centre of their sinks"

# Build the trees
# The library's fanout limit of 8 holds on clocks too, so leaf clusters take 8 sinks at most.
# Only the two strongest buffers, a slew aim of 0.2 ns and a tree built without regard to the
# data paths keep clk_core to about nine levels. With the default aim of about 0.09 ns the tree
# took up to thirteen, and its insertion delay ran further past the 1.5 ns of the clock plan.
# The test clock muxes must not be copied: a copy made while their test inputs are set aside
# keeps a floating test input, which the equivalence and structure checks refuse.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.1 -max_slew 0.2 -no_inverters -no_timing \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16 sg13g2_buf_8} -no_gate_clones

# Fold the repeater at the centre of the core tree into the root buffer
# The builder puts its root buffer at the core edge below the clk_core pad, and repeats the
# 1 mm trunk to the sinks' centre with a second buffer that drives only the first branches and
# the filter datapath's clock gate. The root buffer drives that trunk, on Metal4 and Metal5,
# and those few pins well within the slew aim, so the repeater only adds a stage to every sink.
proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}
set root_pin [only_load $core_root]
if {$root_pin eq "" || ![string match sg13g2_buf* [[[$root_pin getInst] getMaster] getName]]} {
    error "cts: $clock_pad drives no single root buffer"
}
set root_buffer [$root_pin getInst]
set trunk [[$root_buffer findITerm X] getNet]
set repeater_pin [only_load $trunk]
if {$repeater_pin ne "" && [string match sg13g2_buf* [[[$repeater_pin getInst] getMaster] getName]]} {
    set repeater [$repeater_pin getInst]
    set branch [[$repeater findITerm X] getNet]
    set moved {}
    foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal]} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $trunk
    }
    puts "cts: repeater [$repeater getName] folded into [$root_buffer getName], [llength $moved] pins moved to [$trunk getName]"
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $branch
} else {
    puts "cts: no repeater behind [$root_buffer getName]"
}

# Hang each mux test input on the nearest core tree net with room and no inversion
set tree_nets {}
set pending [list $core_root 0]
while {[llength $pending]} {
    set pending [lassign $pending net parity]
    set driver [$net getFirstOutput]
    if {!$parity && [llength [$net getITerms]] < 9 && $driver ne "NULL"} {
        lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm X] getNet] $parity
        } elseif {[string match sg13g2_inv* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet] [expr {!$parity}]
        }
    }
}
foreach iterm $test_inputs {
    set mux [$iterm getInst]
    lassign [$mux getLocation] mux_x mux_y
    set best ""
    set best_distance 1e30
    foreach net $tree_nets {
        if {[llength [$net getITerms]] >= 9} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no core tree net for [$mux getName]/A1"
    }
    $iterm connect $best
    puts "cts: [$mux getName]/A1 on [$best getName], [expr {$best_distance / $dbu}] um away"
}

# Measure the half perimeter of a net
proc span {net} {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    return [expr {($x2 - $x1) + ($y2 - $y1)}]
}

# Route the nets above the leaves that span 200 um or more twice as wide and twice as far apart
# The builder's own rule doubles the spacing of the top levels only, and the branch nets below
# them ran 300 to 1,200 um at minimum spacing. OpenRCX's rules hold one width a layer, so the
# checklist sees the spacing (less coupling) but not the lower resistance of the wider wire.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
set pending [list $core_root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getFirstOutput] ne "NULL" && ![string match clknet_leaf_* [$net getName]]
            && [span $net] >= 200 * $dbu} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|slgcp)} [$master getName]]} {
            set output [expr {[string match sg13g2_slgcp* [$master getName]] ? "GCLK" : "X"}]
            lappend pending [[[$iterm getInst] findITerm $output] getNet]
        }
    }
}
puts "cts: $trunk_nets clk_core tree nets of 200 um or more routed with the clock_trunk rule"

# Stop on any clock mux with an open input
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {A0 A1 S} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "cts: [$inst getName]/$pin is not connected"
        }
    }
}

# List the SRAM clock pins with the register tree nets that they share
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set registers 0
            foreach load [[$iterm getNet] getITerms] {
                incr registers [[[$load getInst] getMaster] isSequential]
            }
            puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName] with [expr {$registers - 1}] registers"
        }
    }
}

# Time the trees in every mode: read the constraints again with the tree built, so that
# port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
set constraints [file dirname $sdc_func]
read_sdc -mode func $sdc_func
read_sdc -mode mbist $constraints/vtl_chip_mbist.sdc
read_sdc -mode shift $constraints/vtl_chip_shift.sdc
define_scene mbist_slow -mode mbist -liberty $slow_libs
define_scene mbist_fast -mode mbist -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
foreach mode {func mbist shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_clock_latency -scenes func_slow -digits 3

# Size the buffers behind the late clock gates
# The builder hangs a gate on the tree as if it were a register, and puts the strongest buffer
# behind it. The gate cell is weak, and the large input of that buffer makes it the slowest stage
# of the branch (0.26 to 0.30 ns at the slow corner), so the registers of the small gated branches
# come up to 140 ps after the median one (the BIST engines and the host registers). Each late
# gate's first buffer is tried at smaller sizes, and the buffers below it at the largest size, and
# the sizes that bring its registers nearest the median are kept; the wires stay as they are.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
    if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc core_sink_spread {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end]]
}
proc gate_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}
proc sink_mean {gate} {
    set total 0.0
    set count 0
    foreach sink [gate_sinks $gate] {
        set arrival [clock_arrival [sta::db_to_sta_pin $sink]]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}
lassign [core_sink_spread] median earliest latest
puts "cts: clk_core registers from [format %.3f $earliest] to [format %.3f $latest] ns, median [format %.3f $median]"

# Measure each core gate's registers against the median
set gate_offsets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_arrival [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
    if {$gate_arrival eq ""} {
        continue
    }
    set offset [expr {[sink_mean $inst] - $median}]
    dict set gate_offsets [$inst getName] $offset
    puts "cts: [$inst getName] clock [format %.3f $gate_arrival] ns, registers\
        [format %+.0f [expr {$offset * 1000}]] ps off the median"
}

proc branch_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
            lappend buffers $buffer {*}[branch_buffers [[$buffer findITerm X] getNet]]
        }
    }
    return $buffers
}
set resized 0
dict for {name offset} $gate_offsets {
    if {$offset < 0.02} {
        continue
    }
    set gate [$block findInst $name]
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    set below [branch_buffers [[$first findITerm X] getNet]]
    set original [list [[$first getMaster] getName] [lmap buffer $below {[$buffer getMaster] getName}]]
    set target [expr {[sink_mean $gate] - $offset}]
    set best_error [expr {abs($offset)}]
    set best $original
    foreach lower {keep sg13g2_buf_16} {
        foreach buffer $below master [lindex $original 1] {
            $buffer swapMaster [[ord::get_db] findMaster [expr {$lower eq "keep" ? $master : $lower}]]
        }
        foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
            $first swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {abs([sink_mean $gate] - $target)}]
            if {$error < $best_error - 0.005} {
                set best_error $error
                set best [list $size [lmap buffer $below {[$buffer getMaster] getName}]]
            }
        }
    }
    $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    foreach buffer $below master [lindex $best 1] {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    if {$best ne $original} {
        incr resized
    }
    puts "cts: $name first buffer [lindex $best 0], [format %+.0f [expr {$offset * 1000}]] ps off before,\
        [format %.0f [expr {$best_error * 1000}]] ps after"
}
detailed_placement
check_placement
estimate_parasitics -placement
lassign [core_sink_spread] median earliest latest
puts "cts: $resized gated branches resized, clk_core registers from [format %.3f $earliest] to [format %.3f $latest] ns,\
    median [format %.3f $median]"

# Repair timing behind the tree
# Hold is padded by 0.1 ns because the SRAM inputs need it and extraction takes some away.
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Report what the tree and repair reached
estimate_parasitics -placement
report_clock_latency -scenes func_slow -digits 3
report_clock_skew -scenes func_slow -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the reset trees behind the clock trees
source [file join [file dirname [info script]] reset_report.tcl]
report_resets cts [reset_roots rst_n *.u_rst_sync_*.u_bypass.*] \
    {func_slow func_fast mbist_slow mbist_fast shift_slow shift_fast}

write_db $results/6_cts.odb
write_def $results/6_cts.def
