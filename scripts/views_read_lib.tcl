# Timing model read-back

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_read_common.tcl]
set libs $::env(VIEWS_LIBS)
set work $::env(VIEWS_WORK)

# Ports that the functional mode holds by case analysis, and which so have no arc
set held_ports {test_mode scan_en}

# Take the chip's signal ports and their directions from its abstract
set lef [open $::env(VIEWS_LEF)]
set abstract [read $lef]
close $lef
set chip_ports [dict create]
foreach {match port direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $abstract] {
    if {$use eq "SIGNAL"} {
        dict set chip_ports $port [string tolower $direction]
    }
}
if {![dict size $chip_ports]} {
    fail "no signal pin found in $::env(VIEWS_LEF)"
}

# Read every corner's model and hold its ports to the abstract's
set scenes {}
set arc_count [dict create]
foreach file $libs {
    set library [file rootname [file tail $file]]
    read_clean [file tail $file] {
        read_liberty $file
    }
    set cell [get_lib_cells -quiet $library/$design_top]
    if {$cell eq ""} {
        fail "[file tail $file] holds no cell $design_top in a library $library"
    }
    set ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
            dict set ports [get_name $pin] [get_property $pin direction]
        }
    }
    if {[lsort -stride 2 $ports] ne [lsort -stride 2 $chip_ports]} {
        fail "the ports of [file tail $file] differ from the chip's: [lsort -stride 2 $ports]"
    }
    dict set arc_count $library [llength [sta::LibertyCell_timing_arc_sets $cell]]
    lappend scenes $library
}

# Link a harness around the model, with one scene a corner
set harness [open $work/views_harness.v w]
set names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins -of_objects [get_lib_cells [lindex $scenes 0]/$design_top]] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
        continue
    }
    set port [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set bits [lmap bit [get_lib_pins [lindex $scenes 0]/$design_top/$port\[*\]] {
            regsub {.*\[(\d+)\]$} [get_name $bit] {\1}
        }]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $port
    lappend declarations "    [get_property $pin direction] $range$port;"
    lappend connections ".$port\($port\)"
}
puts $harness "module views_harness ([join $names {, }]);"
puts $harness [join $declarations \n]
puts $harness "    $design_top u_chip ([join $connections {, }]);"
puts $harness "endmodule"
close $harness
read_clean "harness" {
    read_verilog $work/views_harness.v
    link_design views_harness
}
foreach scene $scenes {
    define_scene $scene -liberty $scene
}

# The latest value of a kind of arc at each corner, in ns
proc arc_values {from to role} {
    set values {}
    foreach scene $::scenes {
        set worst ""
        foreach edge [get_timing_edges -from [get_pins u_chip/$from] -to [get_pins u_chip/$to]] {
            if {[$edge role] ne $role} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                set value [expr {[sta::Edge_arc_delay $edge $arc $scene max] * 1e9}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
        }
        lappend values $worst
    }
    return $values
}

# See every clock-to-output delay and least period fall from the slow corner to the fast
set roles {{Reg Clk to Q} setup period}
set groups [dict create]
foreach arc_set [sta::LibertyCell_timing_arc_sets [get_lib_cells [lindex $scenes 0]/$design_top]] {
    set role [$arc_set role]
    set rank [lsearch -exact $roles $role]
    if {[$arc_set from] eq "NULL" || $rank < 0} {
        continue
    }
    set from [get_name [$arc_set from]]
    set to [get_name [$arc_set to]]
    set values [arc_values $from $to $role]
    if {"" in $values} {
        fail "$from to $to ($role) has no value at every corner"
    }
    if {$role ne "setup"} {
        foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] {
            if {$faster >= $slower} {
                fail "$from to $to ($role) is [join [lmap value $values {format %.3f $value}] { / }] ns\
                    from the slow corner to the fast, not falling"
            }
        }
    }
    set group [regsub {\[\d+\]$} $to {}]
    if {![dict exists $groups $group] || $rank < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $rank $from $role $values]
    }
}

# Report one arc for each port and bus
set wording {{Reg Clk to Q} "clock to output from" setup "setup to" period "least period on"}
puts "views:   arcs in ns at [join $scenes { / }]"
foreach port [lsort -unique [lmap port [dict keys $chip_ports] {regsub {\[\d+\]$} $port {}}]] {
    if {![dict exists $groups $port]} {
        if {$port ni $held_ports} {
            fail "$port has no setup, period or clock-to-output arc"
        }
        puts "views:   $port: no arc, held by case analysis"
        continue
    }
    lassign [dict get $groups $port] rank from role values
    puts "views:   $port: [dict get $wording $role] $from, [join [lmap value $values {format %.3f $value}] { / }]"
}
foreach scene $scenes {
    puts "views: $scene.lib read back, [dict get $arc_count $scene] arcs"
}
