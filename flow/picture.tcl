# Lherzolite-VTL layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the top metals of the grid, which would cover the cells and macros
set options {}
foreach layer {TopMetal1 TopVia1 TopMetal2 TopVia2} {
    lappend options -display_option [list Layers/$layer false]
}

# Mark the instances whose names match a pattern, when one is given, and frame them
# Marking needs the GUI, which runs offscreen here (openroad -gui with QT_QPA_PLATFORM=offscreen).
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set pattern $::env(PICTURE_HIGHLIGHT)
    set marked [select -type Inst -name $pattern -highlight 0]
    puts "picture: $marked instances match $pattern"
    if {!$marked} {
        error "picture: no instance matches $pattern"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set margin [expr {250 * $dbu}]
    set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
    lappend options -area $area
    foreach layer {Metal5 Via4} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
