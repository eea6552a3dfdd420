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

# Find a macro's outline by the name of its wrapper
set block [ord::get_db_block]
proc macro_box {name} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$name.*" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "place: no macro under $name"
}

# Tell whether an instance is one of the four strip macros
set strips {u_mem_cov0 u_mem_cov1 u_mem_fp0 u_mem_fp1}
proc strip_macro {inst} {
    global strips
    if {![[$inst getMaster] isBlock]} {
        return 0
    }
    foreach name $strips {
        if {[string match "*$name.*" [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Find the registers at the strips' pins, through the buffers and inverters of the netlist,
# with the pins that each one serves
set pin_registers {}
foreach inst [$block getInsts] {
    if {![strip_macro $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            while {[set driver [$net getFirstOutput]] ne "NULL"} {
                set cell [$driver getInst]
                if {[[$cell getMaster] isSequential]} {
                    dict lappend pin_registers [$cell getName] [$iterm getBBox]
                    break
                }
                if {![regexp {^sg13g2_(buf|inv)} [[$cell getMaster] getName]]} {
                    break
                }
                set net [[$cell findITerm A] getNet]
            }
            continue
        }
        set pending [list $net]
        for {set index 0} {$index < [llength $pending]} {incr index} {
            foreach load [[lindex $pending $index] getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || $cell eq $inst} {
                    continue
                }
                if {[[$cell getMaster] isSequential]} {
                    dict lappend pin_registers [$cell getName] [$iterm getBBox]
                } elseif {[regexp {^sg13g2_(buf|inv)} [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
}

# Walk back through the gates in front of a set of pins, marking each gate with a flag
proc mark_cone {pins flag} {
    upvar marks marks
    set pending $pins
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set net [[lindex $pending $index] getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        if {[info exists marks($name)] && [lsearch -exact $marks($name) $flag] >= 0} {
            continue
        }
        lappend marks($name) $flag
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
}

# Collect the covariance path's registers, the other registers at the strips' pins, and every
# gate whose output reaches only these and the strips
# The flat netlist keeps hierarchical names on registers alone, so the gates are found by the
# registers that they feed.
set band_module u_core.u_cov_path.
set members {}
set own_pins {}
set other_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set own [expr {[string match $band_module* [$inst getName]] || [dict exists $pin_registers [$inst getName]]}]
    if {$own && [$master getType] eq "CORE"} {
        lappend members $inst
    }
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$own || [strip_macro $inst]} {
                lappend own_pins $iterm
            } else {
                lappend other_pins $iterm
            }
        }
    }
}
array set marks {}
mark_cone $own_pins own
mark_cone $other_pins other
set registers [llength $members]
foreach {name flags} [array get marks] {
    if {$flags eq "own"} {
        lappend members [$block findInst $name]
    }
}

# Keep them in the band between the strip pairs during global placement
# The placer keeps every other cell out of a region, which is why the gates join it. The
# region's boxes leave the mouths of the channel between the strips open.
set mouth [expr {round($macro_channel * [$block getDbUnitsPerMicron])}]
set band_x1 [[macro_box u_mem_fp0] xMin]
set band_y1 [expr {max([[macro_box u_mem_fp0] yMax], [[macro_box u_mem_fp1] yMax])}]
set band_x2 [[macro_box u_mem_cov1] xMax]
set band_y2 [expr {min([[macro_box u_mem_cov0] yMin], [[macro_box u_mem_cov1] yMin])}]
set gap_x1 [[macro_box u_mem_cov0] xMax]
set gap_x2 [[macro_box u_mem_cov1] xMin]
set region [odb::dbRegion_create $block cov_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $band_x1 $band_y1 $gap_x1 $band_y2
odb::dbBox_create $region $gap_x1 [expr {$band_y1 + $mouth}] $gap_x2 [expr {$band_y2 - $mouth}]
odb::dbBox_create $region $gap_x2 $band_y1 $band_x2 $band_y2
set group [odb::dbGroup_create $region cov_band]
foreach inst $members {
    $group addInst $inst
}
puts "place: $registers registers and [expr {[llength $members] - $registers}] gates in the band region"

# Place for timing
global_placement -timing_driven -virtual_cts -density $place_density

# Bring each register at the strips' pins to the middle of its pins, inside the band
# The placer spreads registers along long paths, which put read-capture registers several
# hundred microns from their pins. A register that serves pins on several strips goes to
# the middle of them, which is the shortest that its longest net can be.
set inset [expr {2 * round($row_height * [$block getDbUnitsPerMicron])}]
dict for {name boxes} $pin_registers {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set x [expr {min(max($x, $band_x1 + $inset), $band_x2 - $inset)}]
    set y [expr {min(max($y, $band_y1 + $inset), $band_y2 - $inset)}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
puts "place: [dict size $pin_registers] registers moved to their strip pins"

# Drop the region before the cells of later stages come
# Left in place, it made the legalizer put the clock, scan enable, reset and hold buffers of
# the band's registers outside the band, and push the spare groups there out of reach.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Mend slew, load and fanout, then legalize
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
set core [$block getCoreArea]
puts [format "place: cell density %.1f%% of the free rows" [density [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set cov [macro_box u_mem_cov1]
set fp [macro_box u_mem_fp0]
puts [format "place: cell density %.1f%% in the band between the strip pairs" [density [$fp xMin] [$fp yMax] [$cov xMax] [$cov yMin]]]
