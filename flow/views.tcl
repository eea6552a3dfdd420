# Lherzolite-VTL hand-off netlists and abstract

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)

read_db $results/6_final.odb

# Write the simulation netlist without supply pins
# Fill, decap and antenna diodes have no function, and the pad ring's fillers, corners and
# bond pads only carry supplies or metal, so none of them has a model to simulate.
write_verilog -remove_cells $::env(VIEWS_SIM_LEFT_OUT) $views/vtl_chip.v

# Write the LVS netlist with supply pins and every cell that holds devices
# The core fillers (sg13g2_fill_*) are empty in the kit's CDL and the bond pads are metal
# alone, so LVS finds no device in either and both are left out. Decap, antenna diodes and
# the pad ring's fillers and corners, which hold substrate ties, stay in.
write_verilog -include_pwr_gnd -remove_cells $::env(VIEWS_PG_LEFT_OUT) $views/vtl_chip.pg.v

# Write the chip abstract, whose pins are the bond pads
write_abstract_lef $views/vtl_chip.lef
