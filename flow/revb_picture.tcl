# Lherzolite-VTL revision B change picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide every wiring layer, so that the marked nets and cells stand out
set options {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}

# Mark the spare groups' cells and the nets that the change routed again
set cells 0
foreach pattern $::env(PICTURE_CELLS) {
    incr cells [select -type Inst -name $pattern -highlight 0]
}
set nets 0
foreach name $::env(PICTURE_NETS) {
    incr nets [select -type Net -name $name -highlight 1]
}
puts "picture: $cells cells and $nets nets marked"
if {!$cells || !$nets} {
    error "picture: nothing to mark"
}

# Frame the cells on the marked nets with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
save_image -width 1600 -area $area {*}$options $::env(PICTURE_PNG)
