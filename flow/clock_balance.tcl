# Lherzolite-VTL core clock balancing, shared by the clock tree stage and the routed ECO

# Sourced after the design, the func_slow scene and the RC values are read. The procedures
# time the core clock at the slow corner, without derates, as the checklist does.

# Give the vias the resistance of the technology LEF
# The platform's RC script sets 2 ohm a cut on Via1 to Via4, where the technology LEF, which
# sign-off and the checklist extract with, gives 20. With 2 ohm this tool's extraction put the
# gated registers up to 150 ps earlier than the checklist did.
proc use_lef_via_resistance {tech_lef} {
    set file [open $tech_lef]
    set text [read $file]
    close $file
    set cuts 0
    foreach chunk [lrange [split [string map [list "\nLAYER " \x01] $text] \x01] 1 end] {
        if {![regexp {^(\S+)\s+TYPE\s+CUT\s*;} $chunk -> name]} {
            continue
        }
        set body [lindex [split [string map [list "\nEND $name" \x02] $chunk] \x02] 0]
        if {$name ne "Cont" && [regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
            incr cuts
        }
    }
    if {$cuts == 0} {
        error "clock: no via resistance in $tech_lef"
    }
    return $cuts
}

# Mean arrival of the core clock's rising edge at a pin, at the slow corner, or ""
proc core_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
    if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# The register and macro clock pins of the core clock, as a dict of name and timer pin
proc core_clock_sinks {} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[core_clock_arrival $pin] ne ""} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
        }
    }
    return $sinks
}

# Earliest, latest and mean arrival over timer pins
proc arrival_range {pins} {
    set earliest 1e9
    set latest -1e9
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [core_clock_arrival $pin]
        if {$arrival ne ""} {
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [list $earliest $latest [expr {$count ? $total / $count : 0.0}]]
}

# Median, earliest and latest arrival over all core clock sinks
proc core_clock_spread {} {
    set values [lsort -real [lmap pin [dict values [core_clock_sinks]] {core_clock_arrival $pin}]]
    return [list [lindex $values [expr {[llength $values] / 2}]] [lindex $values 0] [lindex $values end]]
}

# The cell that drives a pin's net, or ""
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    return [[$net getFirstOutput] getInst]
}

# The sinks below a tree cell, through buffers and gates, as timer pins
proc clock_cell_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$load getMaster] getName]]} {
                    lappend pending $load
                } else {
                    lappend sinks [sta::db_to_sta_pin $iterm]
                }
            }
        }
    }
    return $sinks
}

# Resize tree buffers to pull outlying sinks into a window
# Resizing keeps every wire, so the parasitics at hand still hold and each step is timed before
# it is kept. A late sink gets the buffers above it upsized, leaf first and on through gates to
# the buffers that feed them, as long as no sink below a buffer falls out of the window's early
# side and the latest sink below the buffer's driver comes no later, since the larger input
# slows the other loads of that net. An early sink's leaf buffer is downsized one step at a time, as long as no sink on it
# falls out of the late side. Returns the resizes, and the early sinks alone on their leaf.
proc clock_window_resize {tag low high} {
    set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set sinks [core_clock_sinks]
    set late {}
    set early_leaves {}
    dict for {name pin} $sinks {
        set arrival [core_clock_arrival $pin]
        if {$arrival > $high} {
            lappend late [list $arrival $pin]
        } elseif {$arrival < $low} {
            set leaf [clock_driver [sta::sta_to_db_pin $pin]]
            if {$leaf ne "" && [lsearch -exact $early_leaves $leaf] < 0} {
                lappend early_leaves $leaf
            }
        }
    }
    puts "$tag: window [format %.3f $low] to [format %.3f $high] ns, [llength $late] sinks after it,\
        [llength $early_leaves] leaf buffers with sinks before it"
    set resizes {}
    set tried [dict create]
    foreach item [lsort -real -decreasing -index 0 $late] {
        set pin [lindex $item 1]
        set cell [clock_driver [sta::sta_to_db_pin $pin]]
        while {$cell ne "" && [core_clock_arrival $pin] > $high} {
            set master [[$cell getMaster] getName]
            if {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
                set cell [clock_driver [$cell findITerm CLK]]
                continue
            }
            set step [lsearch -exact $ladder $master]
            if {$step < 0} {
                break
            }
            if {$step < [llength $ladder] - 1 && ![dict exists $tried [$cell getName]]} {
                dict set tried [$cell getName] 1
                # The larger input slows the cell's neighbours on its input net: the latest sink
                # below the cell that drives it must come no later
                set parent [clock_driver [$cell findITerm A]]
                set neighbours [expr {$parent ne "" && [regexp {^sg13g2_buf} [[$parent getMaster] getName]]
                    ? [clock_cell_sinks $parent] : {}}]
                lassign [arrival_range $neighbours] - before
                replace_cell [$cell getName] sg13g2_buf_16
                lassign [arrival_range [clock_cell_sinks $cell]] earliest latest
                lassign [arrival_range $neighbours] - after
                if {$earliest < $low || ([llength $neighbours] && $after > $before + 0.001)} {
                    replace_cell [$cell getName] $master
                } else {
                    lappend resizes "[$cell getName] $master to sg13g2_buf_16"
                }
            }
            set cell [clock_driver [$cell findITerm A]]
        }
    }
    set lone_early {}
    foreach leaf $early_leaves {
        set pins [clock_cell_sinks $leaf]
        set floor [expr {[llength $pins] > 2 ? 1 : 0}]
        set step [lsearch -exact $ladder [[$leaf getMaster] getName]]
        while {$step > $floor} {
            set master [lindex $ladder $step]
            incr step -1
            replace_cell [$leaf getName] [lindex $ladder $step]
            lassign [arrival_range $pins] earliest latest
            if {$latest > $high} {
                replace_cell [$leaf getName] $master
                break
            }
            lappend resizes "[$leaf getName] $master to [lindex $ladder $step]"
            if {$earliest >= $low} {
                break
            }
        }
        if {[llength $pins] == 1 && [core_clock_arrival [lindex $pins 0]] < $low} {
            lappend lone_early [lindex $pins 0]
        }
    }
    foreach resize $resizes {
        puts "$tag: resize clock buffer $resize"
    }
    return $lone_early
}

# Size each tap buffer so that the mean of its registers comes nearest the aim
# A tap feeds late gates only, so its size moves their registers and nothing else.
proc clock_tune_taps {tag aim high} {
    set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set block [ord::get_db_block]
    foreach tap [$block getInsts] {
        if {![string match {clkbuf_tap_[0-9]*} [$tap getName]]} {
            continue
        }
        set pins [clock_cell_sinks $tap]
        set original [[$tap getMaster] getName]
        set best $original
        set best_score 1e9
        foreach size $ladder {
            replace_cell [$tap getName] $size
            lassign [arrival_range $pins] earliest latest mean
            set score [expr {abs($mean - $aim) + ($latest > $high ? 1.0 + $latest - $high : 0.0)}]
            if {$score < $best_score - 0.002} {
                set best $size
                set best_score $score
            }
        }
        replace_cell [$tap getName] $best
        lassign [arrival_range $pins] earliest latest mean
        puts "$tag: [$tap getName] $original to $best, registers [format %.3f $earliest] to [format %.3f $latest] ns"
    }
}

# Relieve the buffers above the latest sinks
# A buffer's input capacitance slows the net that drives it, and with it every other load of that
# net. Above each of the latest sinks, every buffer that drives other tree buffers has each of those
# loads tried one size smaller, and a size is kept only if the latest sink below the driving
# buffer comes earlier by 1 ps or more.
proc clock_relieve_late {tag count rounds} {
    set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set pins [lsort -real -decreasing -index 0 [lmap pin [dict values [core_clock_sinks]] {
            list [core_clock_arrival $pin] $pin
        }]]
        set drivers {}
        foreach item [lrange $pins 0 [expr {$count - 1}]] {
            set cell [clock_driver [sta::sta_to_db_pin [lindex $item 1]]]
            while {$cell ne ""} {
                set master [[$cell getMaster] getName]
                if {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
                    set cell [clock_driver [$cell findITerm CLK]]
                    continue
                }
                if {![string match sg13g2_buf* $master]} {
                    break
                }
                if {[lsearch -exact $drivers $cell] < 0} {
                    lappend drivers $cell
                }
                set cell [clock_driver [$cell findITerm A]]
            }
        }
        set changed 0
        foreach driver $drivers {
            if {[dict exists $tried [$driver getName]]} {
                continue
            }
            dict set tried [$driver getName] 1
            set sinks [clock_cell_sinks $driver]
            lassign [arrival_range $sinks] - latest
            foreach iterm [[[$driver findITerm X] getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$load getMaster] getName]]} {
                    continue
                }
                set master [[$load getMaster] getName]
                set step [lsearch -exact $ladder $master]
                if {$step < 3} {
                    continue
                }
                replace_cell [$load getName] [lindex $ladder [expr {$step - 1}]]
                lassign [arrival_range $sinks] - after
                if {$after < $latest - 0.001} {
                    puts "$tag: relieve [$driver getName]: [$load getName] $master to [lindex $ladder [expr {$step - 1}]],\
                        latest below [format %.3f $latest] to [format %.3f $after] ns"
                    set latest $after
                    incr kept
                    incr changed
                } else {
                    replace_cell [$load getName] $master
                }
            }
        }
        if {$changed == 0} {
            break
        }
    }
    return $kept
}
