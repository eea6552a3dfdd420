# Lherzolite-VTL power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $results/2_macros.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring fed by the supply pads, stripes over the whole core down to the cell rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across each memory's Metal4 supply pins, joined to the TopMetal1 stripes
define_pdn_grid -name memory -macro -cells [list $sram_1p $sram_2p] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Join the north and south supply pads to the ring, which pdngen reaches only from the east
# and west sides. A VDD pad has its TopMetal2 rail free to the core side and meets the outer
# VDD ring on that layer. A VSS pad has its TopMetal1 rail innermost, so its strap runs on
# TopMetal1 past the VDD ring and drops to the inner VSS ring through an array of vias.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Return the shape of a pad's supply pin on a layer that lies nearest the core
proc pad_rail {inst pin layer} {
    global core
    set transform [$inst getTransform]
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
            set distance [expr {min(abs($middle - [$core yMax]), abs($middle - [$core yMin]))}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return [lrange $best 1 end]
}

# Return the horizontal ring wire of a net on one side of the core
proc ring_wire {net side} {
    global block core
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box dx] < [$core dx]} continue
            if {($side eq "north" && [$box yMin] > [$core yMax]) || ($side eq "south" && [$box yMax] < [$core yMin])} {
                return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    error "pdn: no $net ring wire on the $side side"
}

# Tell whether a box would come nearer than the spacing to a grid wire on a layer, other than
# the ring wire that it joins. Wires of its own net are kept at the layer's own spacing: a strap
# that overlaps a stripe or the ring's side puts its via array on the grid's own vias there, and
# one that stops closer than that leaves a notch.
proc blocked {layer net x1 y1 x2 y2 spacing ring} {
    global block tech
    set own_spacing [[$tech findLayer $layer] getSpacing]
    foreach other [$block getNets] {
        if {![$other isSpecial]} continue
        set gap [expr {[$other getName] eq $net ? $own_spacing : $spacing}]
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $ring} continue
                if {[$box xMin] < $x2 + $gap && [$box xMax] > $x1 - $gap && [$box yMin] < $y2 + $gap && [$box yMax] > $y1 - $gap} {
                    return 1
                }
            }
        }
    }
    return 0
}

set params [odb::dbViaParams]
$params setBottomLayer [$tech findLayer TopMetal1]
$params setCutLayer [$tech findLayer TopVia2]
$params setTopLayer [$tech findLayer TopMetal2]
$params setXCutSize [microns 0.9]
$params setYCutSize [microns 0.9]
$params setXCutSpacing [microns $pad_strap_cut_spacing]
$params setYCutSpacing [microns $pad_strap_cut_spacing]
$params setXBottomEnclosure [microns 0.5]
$params setYBottomEnclosure [microns 0.5]
$params setXTopEnclosure [microns 0.55]
$params setYTopEnclosure [microns 0.55]
set cut_pitch [expr {0.9 + $pad_strap_cut_spacing}]
$params setNumCutCols [expr {int(($pad_strap_width - 1.1 + $pad_strap_cut_spacing) / $cut_pitch)}]
$params setNumCutRows [expr {int(($ring_width - 1.1 + $pad_strap_cut_spacing) / $cut_pitch)}]
set strap_via [odb::dbVia_create $block pad_strap_via]
$strap_via setViaParams $params

set width [microns $pad_strap_width]
set spacing [microns $ring_spacing]
set supply_pads {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {![dict exists $supply_pads $master] || ([$box yMin] < [$core yMax] && [$box yMax] > [$core yMin])} continue
    set kind [dict get $supply_pads $master]
    set side [expr {[$box yMin] >= [$core yMax] ? "north" : "south"}]
    set layer [expr {$kind eq "VDD" ? "TopMetal2" : "TopMetal1"}]
    lassign [pad_rail $inst [string tolower $kind] $layer] rail_x1 rail_y1 rail_x2 rail_y2
    set ring [ring_wire $kind $side]
    lassign $ring ring_x1 ring_y1 ring_x2 ring_y2
    if {$side eq "north"} {
        set y1 $ring_y1
        set y2 $rail_y2
    } else {
        set y1 $rail_y1
        set y2 $ring_y2
    }
    set net [$block findNet $kind]
    set swire [odb::dbSWire_create $net ROUTED]
    set made 0
    for {set x $rail_x1} {$x + $width <= $rail_x2 && $made < $pad_straps} {incr x [microns 1.0]} {
        if {[blocked $layer $kind $x $y1 [expr {$x + $width}] $y2 $spacing $ring]} continue
        odb::dbSBox_create $swire [$tech findLayer $layer] $x $y1 [expr {$x + $width}] $y2 STRIPE
        if {$layer eq "TopMetal1"} {
            odb::dbSBox_create $swire $strap_via [expr {$x + $width / 2}] [expr {($ring_y1 + $ring_y2) / 2}] STRIPE
        }
        incr made
        incr x [expr {$width + $spacing}]
    }
    puts "pdn: [$inst getName] joined to the $kind ring by $made straps on $layer"
    if {$made == 0} {
        error "pdn: no room for a strap from [$inst getName] to the $kind ring"
    }
}

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
