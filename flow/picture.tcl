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
set hidden {}
foreach layer {TopMetal1 TopVia1 TopMetal2 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE_PNG)
