# Lherzolite-VTL scan chains

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the placed design
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/4_place.odb
read_sdc $sdc_func
source $rc_script

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the net on the core side of a pad
proc pad_core_net {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        foreach pin {p2c c2p} {
            set core_pin [[$iterm getInst] findITerm $pin]
            if {$core_pin ne "NULL"} {
                return $core_pin
            }
        }
    }
    error "scan: no pad behind port $port"
}

# Find the root of the clock tree that drives a flop
# Buffers, inverters and clock gates belong to the tree above them. A test clock mux
# or a pad starts a tree of its own.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops with their trees
# A synchronizer's first stage is stitched straight into its own second stage, so that
# its output still reaches nothing else and no chain ends on it.
set units {}
set tree_of {}
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(.*\.u_sync[^.]*\.)stage2(.*)$} $name]} {
        lappend second_stages $name
        continue
    }
    set members [list $inst]
    if {[regexp {^(.*\.u_sync[^.]*\.)stage1(.*)$} $name -> head tail]} {
        set second [$block findInst "${head}stage2${tail}"]
        if {$second eq "NULL"} {
            error "scan: synchronizer stage $name has no second stage"
        }
        lappend members $second
    }
    set root [clock_root [$inst findITerm CLK]]
    dict incr tree_of $root
    lappend units [list $root {*}[center $inst] $members]
}
set paired 0
foreach unit $units {
    if {[llength [lindex $unit 3]] == 2} {
        incr paired
    }
}
if {$paired != [llength $second_stages]} {
    error "scan: $paired first stages against [llength $second_stages] second stages"
}
set flop_count [expr {[llength $units] + $paired}]
puts "scan: $flop_count flops, $paired synchronizer pairs"
dict for {root count} $tree_of {
    puts "scan: tree $root holds $count units"
}

# Order the trees from west to east by their mean x, with the core tree in the middle
# Lockup latches then join only the core tree to another, and every such step is a
# crossing that the functional constraints already bound.
set tree_x {}
foreach unit $units {
    dict lappend tree_x [lindex $unit 0] [lindex $unit 1]
}
set core_tree [[pad_core_net $clock_pad] getInst]
set core_tree [$core_tree getName]
if {![dict exists $tree_x $core_tree]} {
    error "scan: no flop on the tree of $clock_pad"
}
set ranked {}
dict for {root xs} $tree_x {
    if {$root ne $core_tree} {
        lappend ranked [list $root [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
    }
}
set others [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]
set half [expr {([llength $others] + 1) / 2}]
set tree_order [concat [lrange $others 0 $half-1] [list $core_tree] [lrange $others $half end]]
puts "scan: trees in chain order: $tree_order"

# Walk each tree in columns, up one and down the next, so that neighbours in a chain
# are neighbours on the die
set column_width [expr {40 * $dbu}]
set core_box [$block getCoreArea]
set sequence {}
foreach root $tree_order {
    set keyed {}
    foreach unit $units {
        if {[lindex $unit 0] ne $root} {
            continue
        }
        lassign $unit - x y
        set column [expr {($x - [$core_box xMin]) / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sequence [lindex $item 2]
    }
}

# Cut the sequence into four chains that differ by one flop at most
# Where a cut would split a synchronizer pair, the next single flop is pulled ahead of it.
set chain_count 4
set chains {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set members {}
    set count 0
    while {$count < $size} {
        set unit [lindex $sequence $position]
        set width [llength [lindex $unit 3]]
        if {$count + $width > $size} {
            set single [lsearch -start $position -index 3 -regexp $sequence {^\S+$}]
            if {$single < 0} {
                error "scan: no single flop left to balance chain $chain"
            }
            set unit [lindex $sequence $single]
            set sequence [lreplace $sequence $single $single]
            set sequence [linsert $sequence $position $unit]
            set width 1
        }
        lappend members $unit
        incr count $width
        incr position
    }
    lappend chains $members
}
if {$position != [llength $sequence]} {
    error "scan: [expr {[llength $sequence] - $position}] units left outside the chains"
}

# Tell whether a flop's reset comes from logic rather than from a tie cell
# Placement repair buffers a tie net with buffers and pairs of inverters, which are walked back.
proc reset_driven {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# End every chain on a flop whose reset is driven
# A flop without a reset leaves its scan_out pin unknown through reset. The nearest flop on the
# same clock tree that has one is moved to the end of the chain, which keeps the chain's length.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set last [lindex $members end]
    if {[reset_driven [lindex $last 3 end]]} {
        continue
    }
    set pick -1
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set unit [lindex $members $index]
        if {[lindex $unit 0] eq [lindex $last 0] && [llength [lindex $unit 3]] == 1 && [reset_driven [lindex $unit 3 0]]} {
            set pick $index
            break
        }
    }
    if {$pick < 0} {
        error "scan: chain $chain has no flop with a reset to end on"
    }
    set unit [lindex $members $pick]
    lset chains $chain [linsert [lreplace $members $pick $pick] end $unit]
    puts "scan: chain $chain ends on [[lindex $unit 3 0] getName], moved from\
        [expr {[llength $members] - 1 - $pick}] places before the end"
}

# Make a net of a given name
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Place a new cell at a point, for the legalizer to settle
proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch each chain from its scan_in pad to its scan_out pad
# A lockup latch, open while the launching clock is low, joins two flops on different
# trees, so that skew between the trees cannot cause a hold miss in shift.
set order_file [open $results/scan_chains.txt w]
puts $order_file "# scan chains of $design_top, from scan_in to scan_out, written by flow/5_scan.tcl"
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [pad_core_net "scan_in\[$chain\]"]
    set scan_out [pad_core_net "scan_out\[$chain\]"]
    set driving [$scan_in getNet]
    if {[llength [$driving getITerms]] != 1} {
        error "scan: scan_in\[$chain\] already drives logic"
    }
    set previous ""
    set previous_root ""
    set lines {}
    set flops 0
    set latches 0
    foreach unit [lindex $chains $chain] {
        lassign $unit root x y members
        if {$previous ne "" && $root ne $previous_root} {
            set name "scan_lockup_${chain}_$latches"
            set latch [new_cell sg13g2_dllrq_1 $name $x $y]
            set tie [new_cell sg13g2_tiehi "${name}_tie" $x $y]
            set tie_net [new_net "${name}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $driving
            set driving [new_net "${name}_q"]
            [$latch findITerm Q] connect $driving
            lappend lines "latch [string map {\\ {}} $name]"
            incr latches
        }
        foreach flop $members {
            [$flop findITerm SCD] connect $driving
            set driving [[$flop findITerm Q] getNet]
            if {$driving eq "NULL"} {
                set driving [new_net "[$flop getName]_scan_q"]
                [$flop findITerm Q] connect $driving
            }
            lappend lines "flop [string map {\\ {}} [$flop getName]]"
            incr flops
            set previous $flop
        }
        set previous_root $root
    }

    # Take the RTL's tie off the scan_out pad and drive it from the chain
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
    }
    $scan_out connect $driving

    puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops latches $latches"
    foreach line $lines {
        puts $order_file "  $line"
    }
    puts "scan: chain $chain has $flops flops and $latches lockup latches"
    incr latch_count $latches
}
close $order_file

# Take the scan enable off the placer's buffers and inverters
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no output"
}

set enable_pin [pad_core_net scan_en]
set enable_root [$enable_pin getNet]
set enable_pins {}
set old_buffers {}
set pending [list $enable_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* $master]} {
            lappend enable_pins $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
            lappend old_buffers $inst
            lappend pending [[output_pin $inst] getNet]
        }
    }
}
foreach iterm $enable_pins {
    $iterm disconnect
}
set kept_buffers 0
foreach inst [lreverse $old_buffers] {
    set out [[output_pin $inst] getNet]
    if {[llength [$out getITerms]] > 1} {
        incr kept_buffers
        continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
puts "scan: [llength $enable_pins] scan enables freed, [expr {[llength $old_buffers] - $kept_buffers}] buffers removed"

# Build the scan enable tree in chain order, eight loads to a buffer
# Chain order keeps each group of eight within a few neighbouring flops.
set loads {}
foreach members $chains {
    foreach unit $members {
        foreach flop [lindex $unit 3] {
            lappend loads [$flop findITerm SCE]
        }
    }
}
set fanout 8
set root_loads [expr {max(2, $fanout - [llength [$enable_root getITerms]] + 1)}]
set level 0
set buffer_count 0
while {[llength $loads] > $root_loads} {
    set master [expr {$level == 0 ? "sg13g2_buf_2" : ($level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name "scan_enable_${level}_[llength $next]"
        set buffer [new_cell $master $name $x $y]
        set net [new_net "${name}_out"]
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend next [$buffer findITerm A]
        incr buffer_count
    }
    set loads $next
    incr level
}
foreach iterm $loads {
    $iterm connect $enable_root
}
puts "scan: scan enable tree of $buffer_count buffers in $level levels"

# Legalize the new cells and repair the long scan nets
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $results/5_scan.odb
write_def $results/5_scan.def
puts "scan: $chain_count chains, $latch_count lockup latches, order in $results/scan_chains.txt"
