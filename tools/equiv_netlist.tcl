# Placed netlist for the equivalence check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(EQUIV_DEF)

# Write its netlist without supplies
write_verilog $::env(EQUIV_VERILOG)
