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

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
