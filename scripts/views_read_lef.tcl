# Chip abstract read-back

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_read_common.tcl]
set chip_lef $::env(VIEWS_LEF)

# Read the kit's views, then the chip abstract
read_clean "kit LEF" {
    foreach lef [concat [list $tech_lef $cell_lef $io_lef $bondpad_lef] $macro_lefs] {
        read_lef $lef
    }
}
read_clean [file tail $chip_lef] {
    read_lef $chip_lef
}
set db [ord::get_db]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
    fail "[file tail $chip_lef] holds no macro $design_top"
}

# Read the final layout, which places the bond pads
read_def $results/6_final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Compare the outline with the die
set die [$block getDieArea]
set die_text "[format %.1f [expr {[$die dx] / double($dbu)}]] x [format %.1f [expr {[$die dy] / double($dbu)}]] um"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "[file tail $chip_lef] is [expr {[$master getWidth] / double($dbu)}] x\
        [expr {[$master getHeight] / double($dbu)}] um, the die $die_text"
}

# Find a pin shape over every bond pad, on the port that the pad joins
set bondpad [file rootname [file tail $bondpad_lef]]
set pads 0
set covered [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bondpad} {
        continue
    }
    incr pads
    set box [$inst getBBox]
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        fail "bond pad [$inst getName] joins no single port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set port [$bterm getName]
    set mterm [$master findMTerm $port]
    if {$mterm eq "NULL"} {
        fail "port $port, bond pad [$inst getName], is no pin of [file tail $chip_lef]"
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "pin $port is [$mterm getIoType] in [file tail $chip_lef] and [$bterm getIoType] in the layout"
    }
    set found 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
                && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        fail "bond pad [$inst getName] of $port has no pin shape over it in [file tail $chip_lef]"
    }
    dict incr covered $port
}
if {!$pads} {
    fail "the final layout holds no $bondpad"
}

# Every pin of the abstract stands for a bond pad
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {
    if {![dict exists $covered [$mterm getName]]} {
        fail "pin [$mterm getName] of [file tail $chip_lef] is over no bond pad"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
}
puts "views: [file tail $chip_lef] read back, die $die_text, $pads bond pads as pins of $signals signal\
    and $supplies supply ports"
