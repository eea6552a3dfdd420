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

# Fold the surplus levels at the top of each core clock gate's tree
# The builder joins a gate's branch buffers level by level, and how many levels it takes follows
# the placement rather than the fanout limit. Under the filter datapath's gate, with 3,136
# registers spread alike, one placement got four levels of branches over the leaves and the next
# five, with buffers of one or two loads at the top, and the builder then padded every other
# branch of clk_core to the deeper one. A level is folded into the buffer above it, its loads
# moved up, while every load below that buffer is a buffer and their loads fit within the limit
# of 8. The gate keeps its one buffer, since the gate cell is too weak to drive a branch net.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc fold_levels {buffer} {
    set net [[$buffer findITerm X] getNet]
    set folded 0
    while 1 {
        set children [input_loads $net]
        set grandchildren {}
        foreach iterm $children {
            if {![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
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
set core_gates {}
set pending [list $core_root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [input_loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
            lappend pending [[[$iterm getInst] findITerm X] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            lappend core_gates [$iterm getInst]
        }
    }
}
set folds 0
foreach gate $core_gates {
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    set count [fold_levels $first]
    if {$count} {
        puts "cts: [$gate getName]: $count buffers folded into [$first getName]"
        incr folds $count
    }
}
puts "cts: $folds buffers folded under [llength $core_gates] clk_core gates"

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

# Feed the late clock gates from taps, and balance the core tree on global routes
# The builder hangs a gate on the tree as if it were a register, so the registers of the small
# gated branches (the BIST engines and the host registers) came up to 140 ps after the median
# one, behind the gate cell, a root buffer and two levels of branches. Each gate whose registers
# come late gets a tap: a new buffer beside the tree buffer whose output comes early enough by
# up to 0.3 ns and that lies nearest the gate, on that buffer's input net, so that the net only
# gains a pin beside one it has. Gates of one such buffer within 500 um whose needs differ by less
# than 60 ps share a tap, six at most.
# The trees are then timed on global routes, with the technology LEF's via resistance and the
# extraction rules. On release 2.0's layout these read each branch 26 to 55 ps before this tool's
# extraction of the routed wires, where the placement estimate was off by -100 to +60 ps from
# branch to branch. Each tap is sized for its registers, and the tree buffers above outlying
# registers are resized.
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

# Find the late gates and the clock arrival that each one needs
# The filter datapath's gate, with over a thousand registers, sits next to the root already.
set late_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [core_clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
    set pins [clock_cell_sinks $inst]
    if {$clock eq "" || [llength $pins] > 1000} {
        continue
    }
    lassign [arrival_range $pins] earliest latest mean
    if {$mean - $clock_aim > 0.03} {
        lappend late_gates [list $inst [expr {$clock - ($mean - $clock_aim)}]]
        puts "cts: [$inst getName] clock [format %.3f $clock] ns, registers [format %.3f $earliest] to\
            [format %.3f $latest] ns, needs [format %.3f [expr {$clock - ($mean - $clock_aim)}]] ns"
    }
}

# The tree buffers above the gates, with their output arrivals
set tree_buffers {}
set pending [list $core_root]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set inst [$iterm getInst]
            lappend tree_buffers [list $inst [core_clock_arrival [sta::db_to_sta_pin [$inst findITerm X]]]]
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}

# Pick each gate's tree buffer: the nearest whose output comes 0.05 to 0.35 ns before the gate's
# need. Gates of one buffer within 500 um whose needs differ by less than 60 ps share a tap, six at
# most. A tap is a load on its buffer's input net, which the fanout limit of 8 holds; where a net
# has no room left for its taps, the gates of its last taps take their next buffer. Taps beside
# buffers on the root buffer's own net hang on a second root buffer, eight at most.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    return $loads
}
proc tap_groups {buffer entries} {
    lassign [$buffer getLocation] bx by
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left [lsort -real -index 2 [lmap entry $entries {
        lassign [[lindex $entry 0] getLocation] x y
        list {*}$entry [expr {abs($x - $bx) + abs($y - $by)}]
    }]]
    set groups {}
    while {[llength $left]} {
        set left [lassign $left seed]
        lassign [[lindex $seed 0] getLocation] sx sy
        set group [list $seed]
        set rest {}
        foreach entry $left {
            lassign [[lindex $entry 0] getLocation] x y
            if {[llength $group] < 6 && abs($x - $sx) + abs($y - $sy) < 500 * $dbu
                    && abs([lindex $entry 1] - [lindex $seed 1]) < 0.06} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set left $rest
        lappend groups $group
    }
    return $groups
}
set banned [dict create]
while 1 {
    set by_buffer [dict create]
    foreach entry $late_gates {
        lassign $entry gate need
        lassign [$gate getLocation] gx gy
        set best ""
        set best_distance 1e30
        foreach buffer $tree_buffers {
            lassign $buffer inst out
            lassign [$inst getLocation] bx by
            set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
            if {$out <= $need - 0.05 && $out >= $need - 0.35 && $distance < $best_distance
                    && ![dict exists $banned "[$gate getName] [$inst getName]"]} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "cts: no tree buffer comes early enough for [$gate getName]"
            continue
        }
        dict lappend by_buffer $best $entry
    }
    # Count the taps on each input net, and send the gates of the taps over the limit elsewhere
    set net_taps [dict create]
    dict for {buffer entries} $by_buffer {
        set input [[$buffer findITerm A] getNet]
        foreach group [tap_groups $buffer $entries] {
            dict lappend net_taps [expr {$input eq $trunk ? "" : [$input getName]}] [list $buffer $group]
        }
    }
    set over 0
    dict for {key taps_on_net} $net_taps {
        set room [expr {8 - ($key eq "" ? 0 : [net_loads [$block findNet $key]])}]
        foreach tap [lrange $taps_on_net $room end] {
            lassign $tap buffer group
            foreach entry $group {
                dict set banned "[[lindex $entry 0] getName] [$buffer getName]" 1
            }
            incr over
        }
    }
    if {$over == 0} {
        break
    }
    puts "cts: $over taps over the fanout limit, their gates take their next buffer"
}

# Put the taps in
# Taps beside a buffer on the root buffer's own net hang on a second root buffer beside the first:
# on that net, 1.2 mm long, their loads slowed the edge at the filter datapath's gate, whose branch
# is the longest, by 70 ps. The second root's input on the clock pad makes the pad's edge 22 ps
# later and the root buffer's 19 ps later at every register; a small buffer before it made the
# engines' registers about 0.15 ns later, too late.
set tap_root_net ""
set taps 0
dict for {buffer entries} $by_buffer {
    lassign [$buffer getLocation] bx by
    set input [[$buffer findITerm A] getNet]
    if {$input eq $trunk} {
        if {$tap_root_net eq ""} {
            lassign [$root_buffer getLocation] root_x root_y
            set tap_root [odb::dbInst_create $block [$root_buffer getMaster] clkbuf_tap_root]
            $tap_root setLocation $root_x $root_y
            $tap_root setPlacementStatus PLACED
            set tap_root_net [odb::dbNet_create $block clknet_tap_root]
            $tap_root_net setSigType CLOCK
            [$tap_root findITerm A] connect $core_root
            [$tap_root findITerm X] connect $tap_root_net
            puts "cts: clkbuf_tap_root beside [$root_buffer getName] feeds the taps beside [$buffer getName]"
        }
        set input $tap_root_net
    }
    foreach group [tap_groups $buffer $entries] {
        set tap [odb::dbInst_create $block [$buffer getMaster] clkbuf_tap_$taps]
        $tap setLocation $bx $by
        $tap setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_tap_$taps]
        $net setSigType CLOCK
        [$tap findITerm A] connect $input
        [$tap findITerm X] connect $net
        foreach entry $group {
            set clock [[lindex $entry 0] findITerm CLK]
            $clock disconnect
            $clock connect $net
        }
        puts "cts: clkbuf_tap_$taps beside [$buffer getName] feeds\
            [join [lmap entry $group {[lindex $entry 0] getName}] {, }]"
        incr taps
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clkbuf_tap_* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        if {[span $net] >= 200 * $dbu} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
}
route_and_estimate
report_core_spread "$taps taps"

# Split the heavy tree buffers above late registers
# The longest branches of the filter datapath's tree run through buffers that drive seven others
# over long wires, 0.2 ns a stage. A copy of such a buffer on the same input net, placed at the
# centre of the loads it takes over, takes the half of them that lie furthest along the wider side
# of their spread. Each split is timed on new global routes and kept only if the latest register comes earlier by 5 ps
# or more; else it is taken back. A buffer whose input net has eight loads is not copied.
clock_tune_taps cts $clock_aim $clock_high
proc split_buffer {buffer index} {
    set block [ord::get_db_block]
    set output [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$index]
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_split_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm X] connect $net
    foreach load $moved {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    return [list $copy $net [lmap load $moved {lindex $load 0}] $output]
}
proc unsplit_buffer {split} {
    lassign $split copy net moved output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    [$copy findITerm A] disconnect
    [$copy findITerm X] disconnect
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
}
set splits 0
set tried {}
for {set round 0} {$round < 12} {incr round} {
    lassign [core_clock_spread] median earliest latest
    # The heavy buffer above the latest register that has not been tried
    set candidate ""
    set pins [lsort -real -decreasing -index 0 [lmap pin [dict values [core_clock_sinks]] {
        list [core_clock_arrival $pin] $pin
    }]]
    foreach item [lrange $pins 0 199] {
        set cell [clock_driver [sta::sta_to_db_pin [lindex $item 1]]]
        while {$cell ne "" && [string match sg13g2_buf* [[$cell getMaster] getName]]} {
            set fanout [expr {[llength [[[$cell findITerm X] getNet] getITerms]] - 1}]
            if {$fanout >= 6 && [lsearch -exact $tried [$cell getName]] < 0
                    && ![string match clkbuf_leaf_* [$cell getName]]
                    && [net_loads [[$cell findITerm A] getNet]] < 8} {
                set candidate $cell
                break
            }
            set cell [clock_driver [$cell findITerm A]]
        }
        if {$candidate ne ""} {
            break
        }
    }
    if {$candidate eq ""} {
        break
    }
    lappend tried [$candidate getName]
    set split [split_buffer $candidate $splits]
    route_and_estimate
    lassign [core_clock_spread] new_median new_earliest new_latest
    if {$new_latest < $latest - 0.005} {
        puts "cts: [$candidate getName] split, clk_core registers up to [format %.3f $new_latest] ns from [format %.3f $latest]"
        incr splits
    } else {
        unsplit_buffer $split
        route_and_estimate
        puts "cts: [$candidate getName] not split, registers up to [format %.3f $new_latest] ns with it"
    }
}
report_core_spread "$splits buffers split"

# Pull the outlying registers into the window, and size the taps again
clock_window_resize cts $clock_low $clock_high
puts "cts: [clock_relieve_late cts 50 3] tree buffers made smaller above the latest registers"
clock_tune_taps cts $clock_aim $clock_high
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
