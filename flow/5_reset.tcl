# Lherzolite-VTL reset tree

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read both corners and every mode; the clocks are still ideal
set fast_libs [string map {
    stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
    bist_slow_1p08V_125C bist_fast_1p32V_m55C
    io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
} $slow_libs]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results/5_scan.odb
set constraints [file dirname $sdc_func]
read_sdc -mode func $sdc_func
read_sdc -mode mbist $constraints/vtl_chip_mbist.sdc
read_sdc -mode shift $constraints/vtl_chip_shift.sdc
set scenes {}
foreach mode {func mbist shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
        lappend scenes ${mode}_$corner
    }
}
set_mode func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
source [file join [file dirname [info script]] reset_report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Report the reset nets as placement and its repair left them
# Timing-driven placement buffers each reset net as a deep chain of rebuffer cells, because it
# times the functional mode alone, where the synchronized resets have slack to spare. The shift
# mode's bound on the rst_n pad through the bypasses is not seen until the clock tree stage.
set roots [reset_roots rst_n *.u_rst_sync_*.u_bypass.*]
estimate_parasitics -placement
report_resets before $roots $scenes

# Take the repeaters off the reset nets and hang every sink on its root again
set removed 0
set root_sinks {}
foreach root $roots {
    lassign [reset_walk $root] sinks repeaters
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach iterm $sinks {
        $iterm connect $root
    }
    lappend root_sinks $sinks
}
puts "reset: $removed repeaters taken off [llength $roots] reset roots"

# Split a list of {pin x y} items across their longer side into groups of at most size items
# Each side gets a share of the items in proportion to the groups that it will hold, so every
# group but a few is full.
proc partition {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set left [expr {int(round($count * double($groups / 2) / $groups))}]
    return [concat [partition [lrange $sorted 0 $left-1] $size] [partition [lrange $sorted $left end] $size]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Build each reset net as a tree of buffers placed by region, eight loads to a buffer
# Leaves are clusters of neighbouring sinks; each level above drives eight buffers of the level
# below from the middle of them, so every sink lies the same number of levels from its root.
# A root buffer beside the pad or bypass mux drives the top level, whose wires cross the core.
set fanout 8
set level_masters {sg13g2_buf_8 sg13g2_buf_16}
set root_master [$db findMaster sg13g2_buf_16]
set tree_nets $roots
set tree_cells {}
foreach root $roots sinks $root_sinks {
    set driver [[$root getFirstOutput] getInst]
    set tag pad
    regexp {u_rst_sync_([a-z_]+)\.} [$driver getName] -> tag
    set items {}
    foreach iterm $sinks {
        lappend items [list $iterm {*}[pin_centre $iterm]]
    }
    set level 0
    while {[llength $items] > $fanout} {
        set master [$db findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
        set next {}
        foreach group [partition $items $fanout] {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set name "reset_${tag}_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setOrient R0
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_out"]
            $net setSigType SIGNAL
            [$buffer findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $root
            lappend next [list [$buffer findITerm A] $x $y]
            lappend tree_nets $net
            lappend tree_cells $buffer
        }
        set items $next
        incr level
    }
    set name "reset_${tag}_root"
    set buffer [odb::dbInst_create $block $root_master $name]
    $buffer setOrient R0
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType SIGNAL
    [$buffer findITerm X] connect $net
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    lappend tree_nets $net
    lappend tree_cells $buffer
    puts "reset: [$driver getName] drives [llength $sinks] sinks through [expr {$level + 1}] levels"
}

# Legalize the buffers, then keep later repairs off the tree
# Left free, the repairs after the tree resize its buffers and chain new ones onto its nets,
# which is how the reset nets became the chains reported above.
global_connect
detailed_placement
check_placement
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
puts "reset: [llength $tree_cells] tree buffers and [llength $tree_nets] nets kept from repair"

# Report the planned tree
estimate_parasitics -placement
report_resets after $roots $scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/5_reset.odb
write_def $results/5_reset.def
