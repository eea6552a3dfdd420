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

# The core clock tree
# The tree builder chooses the branch levels of a tree from the placement, and pads every other
# branch to the deepest one: under the filter datapath's gate, with 3,136 registers, one
# placement got one level more than the next, and with it every branch of clk_core. The stage
# therefore builds the top of clk_core itself and leaves the builder only the subtrees below
# it, each from one driver to at most a few hundred registers in one part of the die:
# - the datapath gate is copied, one copy for each of eight parts of its registers;
# - the ungated sinks are split into parts of at most 96, each with a driver of its own;
# - the builder builds the subtree below each gate and each ungated driver;
# - root buffers at the clock pad drive the gates and the ungated drivers directly;
# - a tap buffer before each branch that comes early delays it to the latest branches.
# A datapath register is behind a root buffer, its gate and three buffer levels, whatever the
# placement. The run record "Core clock tree built from the pad" gives the trials.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_buffer {inst} {
    return [string match sg13g2_buf* [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}
# Split items {object x y} into groups of at most limit, halving along the wider side each time
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    set cut [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
    return [concat [bisect [lrange $items 0 [expr {$cut - 1}]] $limit] [bisect [lrange $items $cut end] $limit]]
}
proc centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}
proc pin_items {iterms} {
    return [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
}
proc new_clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The loads of clk_core before the tree: the gates and the ungated sinks
set core_gates {}
set ungated {}
foreach iterm [input_loads $core_root] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        lappend core_gates $inst
    } elseif {[is_buffer $inst]} {
        error "cts: buffer [$inst getName] on [$core_root getName] before the tree"
    } else {
        lappend ungated $iterm
    }
}

# Copy the filter datapath's gate, the one with the most registers, for each eighth of them
# With three buffer levels below a gate, a fanout of 8 serves 512 registers.
set datapath ""
set most 0
foreach gate $core_gates {
    set count [llength [input_loads [[$gate findITerm GCLK] getNet]]]
    if {$count > $most} {
        set most $count
        set datapath $gate
    }
}
set gate_copies 8
set gate_net [[$datapath findITerm GCLK] getNet]
set index 0
foreach group [bisect [pin_items [input_loads $gate_net]] [expr {($most + $gate_copies - 1) / $gate_copies}]] {
    if {$index > 0} {
        set copy [odb::dbInst_create $block [$datapath getMaster] "[$datapath getName]_copy$index"]
        foreach pin [$datapath getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        set net [odb::dbNet_create $block "[$gate_net getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        $copy setPlacementStatus PLACED
        lappend core_gates $copy
    }
    incr index
}
puts "cts: [$datapath getName] copied [expr {$index - 1}] times"

# Move each clock gate to the centre of its sinks, so that the builder starts each subtree there
set gates_moved 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set loads [input_loads [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] == 0} {
        error "cts: clock gate [$inst getName] drives no sinks"
    }
    lassign [centre [pin_items $loads]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr gates_moved
}
puts "cts: $gates_moved clock gates moved to the centre of their sinks"

# Take the gates and the ungated sinks off clk_core, and give each part of the ungated sinks a
# driver at its centre
foreach gate $core_gates {
    [$gate findITerm CLK] disconnect
}
set ungated_drivers {}
foreach group [bisect [pin_items $ungated] 96] {
    lassign [centre $group] x y
    set driver [new_clock_buffer sg13g2_buf_16 clkbuf_core_ungated_[llength $ungated_drivers] $x $y]
    foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect [[$driver findITerm X] getNet]
    }
    lappend ungated_drivers $driver
}
puts "cts: [llength $ungated] ungated sinks in [llength $ungated_drivers] parts"
detailed_placement
check_placement

# Build the trees
# The library's fanout limit of 8 holds on clocks too, so leaf clusters take 8 sinks at most.
# Only the two strongest buffers and a slew aim of 0.2 ns keep the levels few. The test clock
# muxes must not be copied: a copy made while their test inputs are set aside keeps a floating
# test input, which the equivalence and structure checks refuse. The first run builds the other
# clocks, which clk_core no longer reaches; the second builds the core subtrees, each on its own
# net, and leaves the other trees as they are.
set tree_options {-sink_clustering_size 8 -max_skew 0.1 -max_slew 0.2 -no_inverters -no_timing
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16 sg13g2_buf_8} -no_gate_clones}
clock_tree_synthesis {*}$tree_options
set subtree_nets [lmap driver $ungated_drivers {[[$driver findITerm X] getNet] getName}]
foreach gate $core_gates {
    lappend subtree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis {*}$tree_options -clk_nets $subtree_nets

# Fold the surplus levels at the top of each subtree
# A level is folded into the buffer above it, its loads moved up, while every load below that
# buffer is a buffer and their loads fit within the limit of 8. Each gate keeps its one buffer,
# since the gate cell is too weak to drive a branch net.
proc fold_levels {buffer} {
    set net [[$buffer findITerm X] getNet]
    set folded 0
    while 1 {
        set children [input_loads $net]
        set grandchildren {}
        foreach iterm $children {
            if {![is_buffer [$iterm getInst]]} {
                return $folded
            }
            lappend grandchildren {*}[input_loads [[[$iterm getInst] findITerm X] getNet]]
        }
        if {[llength $grandchildren] > 8} {
            return $folded
        }
        foreach iterm $children {
            set child [$iterm getInst]
            set child_net [[$child findITerm X] getNet]
            foreach load [input_loads $child_net] {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $child
            odb::dbNet_destroy $child_net
            incr folded
        }
    }
}
set folds 0
set top_loads {}
foreach driver $ungated_drivers {
    incr folds [fold_levels $driver]
    lappend top_loads [list [$driver findITerm A] $driver]
}
foreach gate $core_gates {
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        error "cts: clock gate [$gate getName] drives no single buffer"
    }
    set first [[lindex $loads 0] getInst]
    incr folds [fold_levels $first]
    lappend top_loads [list [$gate findITerm CLK] $first]
}
puts "cts: $folds surplus buffers folded in [llength $top_loads] subtrees"

# Drive the subtrees from root buffers at the clock pad
# The pad's core output is weak, about 1.1 kohm, so the root buffers sit under it. Each root
# buffer takes up to eight subtrees that lie in one direction from the pad, so that its net runs
# one way. Each gate and its first buffer, or each ungated driver, moves three quarters of the way
# from the pad towards that first buffer. Nearer the pad, the first buffer's net runs long to
# its part, whose far registers come late behind slow edges; at the part itself, the root
# buffers' nets run long to the gates, whose edges then come slow.
set pad_inst ""
foreach iterm [$core_root getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
        set pad_inst [$iterm getInst]
    }
}
set pad_box [$pad_inst getBBox]
set root_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 4 * round($row_height * $dbu)}]
set subtree_items {}
foreach load $top_loads {
    lassign $load input first
    lassign [$input getAvgXY] found x y
    lappend subtree_items [list $input $x $y [expr {atan2($root_y - $y, $x - $root_x)}]]
    lassign [$first getLocation] x y
    set x [expr {round($root_x + 0.75 * ($x - $root_x))}]
    set y [expr {round($root_y + 0.75 * ($y - $root_y))}]
    $first setLocation $x $y
    if {[is_gate [$input getInst]]} {
        [$input getInst] setLocation $x [expr {$y + 2 * round($row_height * $dbu)}]
    }
}
set subtree_items [lsort -real -index 3 $subtree_items]
set roots [expr {([llength $subtree_items] + 7) / 8}]
set per_root [expr {([llength $subtree_items] + $roots - 1) / $roots}]
for {set index 0} {$index < $roots} {incr index} {
    set root [new_clock_buffer sg13g2_buf_16 clkbuf_core_root_$index $root_x $root_y]
    [$root findITerm A] connect $core_root
    foreach item [lrange $subtree_items [expr {$index * $per_root}] [expr {($index + 1) * $per_root - 1}]] {
        [lindex $item 0] connect [[$root findITerm X] getNet]
    }
}
puts "cts: $roots root buffers at the $clock_pad pad drive [llength $top_loads] subtrees"
detailed_placement
check_placement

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

# Balance the core tree on global routes
# The trees are timed on global routes, with the technology LEF's via resistance and the
# extraction rules. On release 2.0's layout these read each branch 26 to 55 ps before this tool's
# extraction of the routed wires, where the placement estimate was off by -100 to +60 ps from
# branch to branch.
source [file join [file dirname [info script]] clock_balance.tcl]
puts "cts: [use_lef_via_resistance $tech_lef] via layers at the technology LEF's resistance"
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
proc route_and_estimate {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}
proc report_core_spread {what} {
    lassign [core_clock_spread] median earliest latest
    puts "cts: $what: clk_core registers from [format %.3f $earliest] to [format %.3f $latest] ns,\
        median [format %.3f $median] on global routes"
}
route_and_estimate
report_core_spread "tree as built"

# The window on global routes: 1.43 ns stands for the plan's 1.5 ns on the routed layout, and
# a width of 130 ps for its 150 ps of skew
set clock_high 1.43
set clock_low 1.30
set clock_aim 1.39

# Delay the early branches with taps
# A tap is a buffer before a subtree's gate or ungated driver, beside it, on the same root net.
# The branches are timed on global routes, and each branch whose registers come, on their mean,
# 70 ps or more before the latest branch's mean (at most the aim of 1.39 ns) gets a tap,
# which is then sized for the aim; a branch still early after that gets a second, and a third.
# A tap costs 0.1 to 0.2 ns, so the branches within 70 ps of the aim are left to the resizing
# after.
proc branch_mean {inst} {
    lassign [arrival_range [clock_cell_sinks $inst]] earliest latest mean
    return $mean
}
set branches [lmap load $top_loads {[lindex $load 0] getInst}]
set means [lmap inst $branches {branch_mean $inst}]
set tap_aim [expr {min($clock_aim, [tcl::mathfunc::max {*}$means])}]
puts "cts: branches from [format %.3f [tcl::mathfunc::min {*}$means]] to\
    [format %.3f [tcl::mathfunc::max {*}$means]] ns on their mean, taps aim at [format %.3f $tap_aim]"
set taps 0
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach inst $branches mean $means {
        if {$mean >= $tap_aim - 0.07} {
            continue
        }
        set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set net [$input getNet]
        lassign [$inst getLocation] x y
        set tap [new_clock_buffer sg13g2_buf_4 clkbuf_tap_$taps $x $y]
        [$tap findITerm A] connect $net
        $input disconnect
        $input connect [[$tap findITerm X] getNet]
        puts "cts: clkbuf_tap_$taps before [$inst getName], its branch at [format %.3f $mean] ns"
        incr taps
        incr added
    }
    if {$added == 0} {
        break
    }
    route_and_estimate
    clock_tune_taps cts $tap_aim $clock_high
    set means [lmap inst $branches {branch_mean $inst}]
    report_core_spread "taps, round [expr {$round + 1}]"
}
puts "cts: $taps taps"

# Pull the outlying registers into the window, and size the taps again
clock_window_resize cts $clock_low $clock_high
puts "cts: [clock_relieve_late cts 50 3] tree buffers made smaller above the latest registers"
clock_tune_taps cts $tap_aim $clock_high
report_core_spread "balanced"
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set clock [core_clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
        if {$clock ne ""} {
            lassign [arrival_range [clock_cell_sinks $inst]] earliest latest
            puts "cts: [$inst getName] clock [format %.3f $clock] ns, registers [format %.3f $earliest] to [format %.3f $latest] ns"
        }
    }
}

# Repair timing behind the tree
# Hold is padded by 0.1 ns because the SRAM inputs need it and extraction takes some away.
# The repairs work on the placement estimate, as the stages before.
estimate_parasitics -placement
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
