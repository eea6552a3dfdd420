# Reset distribution report

# Find the reset roots: the core side of the reset pad, and the output of every reset
# synchronizer's test bypass, which in test mode passes the pad straight on
proc reset_roots {port bypass_pattern} {
    set block [ord::get_db_block]
    set roots {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set core_pin [[$iterm getInst] findITerm p2c]
        if {$core_pin ne "NULL"} {
            lappend roots [$core_pin getNet]
        }
    }
    if {![llength $roots]} {
        error "reset: no pad behind port $port"
    }
    foreach inst [$block getInsts] {
        if {![string match $bypass_pattern [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend roots [$iterm getNet]
            }
        }
    }
    if {[llength $roots] < 2} {
        error "reset: no synchronizer bypass matches $bypass_pattern"
    }
    return $roots
}

# Walk a reset net through buffers, delay cells and inverter pairs to the pins that it resets
# An inverter counts as a repeater only where it drives nothing but inverters, so that a
# single inverter of the netlist, which makes a reset of the other polarity, ends the walk.
# Returns the sink pins, the repeaters, and the most repeaters between the root and a sink.
proc reset_walk {root} {
    set sinks {}
    set repeaters {}
    set depth 0
    set pending [list $root 0]
    for {set index 0} {$index < [llength $pending]} {incr index 2} {
        set net [lindex $pending $index]
        set level [lindex $pending $index+1]
        set depth [expr {max($depth, $level)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output [$candidate getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} {
                lappend sinks $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend repeaters $inst
                lappend pending $output [expr {$level + 1}]
            } elseif {[regexp {^sg13g2_inv} $master] && [reset_inverter_pair $output]} {
                lappend repeaters $inst
                foreach second [$output getITerms] {
                    if {[$second isInputSignal]} {
                        set partner [$second getInst]
                        lappend repeaters $partner
                        foreach candidate [$partner getITerms] {
                            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                                lappend pending [$candidate getNet] [expr {$level + 2}]
                            }
                        }
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $repeaters $depth]
}

proc reset_inverter_pair {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^sg13g2_inv} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# Report the repeaters on each reset root, then recovery and removal at every scene
# The slack is the worst over the asynchronous reset pins that the roots reach. In shift the
# rst_n pad reaches them through the bypasses under a bound of one core period, which is
# timed as a recovery check against that bound.
proc report_resets {label roots scenes} {
    set block [ord::get_db_block]
    set async_pins {}
    set total 0
    foreach root $roots {
        lassign [reset_walk $root] sinks repeaters depth
        set driver [$root getFirstOutput]
        set source [expr {$driver eq "NULL" ? [$root getName] : [[$driver getInst] getName]}]
        set prefixes [dict create]
        foreach inst $repeaters {
            set prefix [regsub {[_0-9]+$} [$inst getName] ""]
            dict incr prefixes [expr {$prefix eq "" || [string match u_* $prefix] ? "netlist" : $prefix}]
        }
        puts [format "reset: %-6s %-48s %5d sinks, %4d repeaters in %2d levels %s" \
            $label $source [llength $sinks] [llength $repeaters] $depth $prefixes]
        incr total [llength $repeaters]
        foreach iterm $sinks {
            if {[regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]]} {
                lappend async_pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    puts "reset: $label $total repeaters on the reset nets, [llength $async_pins] asynchronous pins"
    foreach scene $scenes {
        set row [format "reset: %-6s %-12s" $label $scene]
        foreach {check delay} {recovery max removal min} {
            set paths [find_timing_paths -to $async_pins -path_delay $delay -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                append row [format "  %s none" $check]
                continue
            }
            set worst [lindex $paths 0]
            append row [format "  %s %7.3f ns (arrival %6.3f)" $check [get_property $worst slack] [get_property $worst arrival]]
        }
        puts $row
    }
}
