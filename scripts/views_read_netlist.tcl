# Netlist read-back

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_read_common.tcl]
set netlist $::env(VIEWS_NETLIST)
set name [file tail $netlist]
set supplies [expr {$::env(VIEWS_NETLIST_KIND) eq "pg"}]
set left_out $::env(VIEWS_LEFT_OUT)

# Cells without a function, which simulation leaves out and LVS keeps
set bare_cells {sg13g2_decap_* sg13g2_antennanp}

proc matches_any {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Count the final layout's cells by master, and name its supply ports by kind
set layout_count [dict create]
set supply_ports [dict create]
set def [open $results/6_final.def]
set section ""
while {[gets $def line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|END) } $line -> word]} {
        set section [expr {$word eq "END" ? "" : $word}]
        if {$line eq "END PINS"} {
            break
        }
    } elseif {$section eq "COMPONENTS" && [regexp {^\s+- (\S+) (\S+)} $line -> instance master]} {
        dict incr layout_count $master
    } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) .*\+ USE (POWER|GROUND)} $line -> port kind]} {
        dict set supply_ports $port $kind
    }
}
close $def
if {![dict size $layout_count] || ![dict size $supply_ports]} {
    fail "no cells or no supply ports found in $results/6_final.def"
}

# Link the netlist on the kit's LEF, whose masters carry the supply pins
# No Liberty is read, since the kit's Liberty has no supply pins, so every master is told to lack one.
read_clean "kit LEF" {
    foreach lef [concat [list $tech_lef $cell_lef $io_lef $bondpad_lef] $macro_lefs] {
        read_lef $lef
    }
}
read_clean $name {
    read_verilog $netlist
    link_design $design_top
} {{\[WARNING ORD-2011\] LEF master \S+ has no liberty cell}}
set block [ord::get_db_block]

# Compare the cells with the layout's, master by master
set netlist_count [dict create]
set spares 0
foreach inst [$block getInsts] {
    dict incr netlist_count [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
set expected 0
dict for {master count} $layout_count {
    set written [expr {[dict exists $netlist_count $master] ? [dict get $netlist_count $master] : 0}]
    if {[matches_any $master $left_out]} {
        if {$written} {
            fail "$name holds $written $master cells, which it should leave out"
        }
        continue
    }
    if {$written != $count} {
        fail "$name holds $written $master cells, the layout $count"
    }
    incr expected $count
}
set skipped [expr {[tcl::mathop::+ {*}[dict values $layout_count]] - $expected}]
dict for {master count} $netlist_count {
    if {![dict exists $layout_count $master]} {
        fail "$name holds $count $master cells, which the layout lacks"
    }
}

# Count what each netlist must hold
proc count_of {counts patterns} {
    set total 0
    dict for {master count} $counts {
        if {[matches_any $master $patterns]} {
            incr total $count
        }
    }
    return $total
}
set scan [count_of $netlist_count sg13g2_sdf*]
set ties [count_of $netlist_count sg13g2_tie*]
set bare [count_of $netlist_count $bare_cells]
if {!$scan || !$ties || !$spares} {
    fail "$name holds $scan scan flops, $ties tie cells and $spares spare cells"
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[dict exists $supply_ports [$bterm getName]]} {
        incr ports
    }
}

# Simulation: no cell without a function and no supply pin
if {!$supplies} {
    if {$bare || $ports} {
        fail "$name holds $bare decap or antenna cells and $ports supply ports"
    }
    puts "views: $name read back, $expected cells as in the layout less $skipped left out,\
        $scan scan flops, $ties tie cells, $spares spare cells, no supply pins"
} else {

    # LVS: every decap and antenna diode, and every supply pin joined to a port of its kind
    if {$bare != [count_of $layout_count $bare_cells]} {
        fail "$name holds $bare decap and antenna cells, the layout [count_of $layout_count $bare_cells]"
    }
    if {$ports != [dict size $supply_ports]} {
        fail "$name has $ports of the layout's [dict size $supply_ports] supply ports"
    }
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "supply pin $pin of $name is open"
            }
            set joined 0
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
                if {[dict exists $supply_ports $port] && [dict get $supply_ports $port] eq $kind} {
                    set joined 1
                }
            }
            if {!$joined} {
                fail "$kind pin $pin of $name is on [$net getName], no $kind port"
            }
            incr pins
        }
    }
    puts "views: $name read back, $expected cells as in the layout less $skipped left out,\
        $bare decap and antenna cells, $pins supply pins on $ports supply ports"
}
