# Lherzolite-VTL synthesis

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, standard cells first for the units, macros and pads last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Estimate wires from the process layers, not a wire load model
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar pads, fill, antenna and keeper cells, and clock gates outside the wrappers
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_*
    sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Keep every register of the RTL under its own name and polarity, so that sign-off's
# register matching and the equivalence check can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set list [open $env(SYNTH_FILE_LIST)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top $top {*}$files

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep every pad, also the scan inputs that drive nothing until the chains are stitched,
# and the clock gates that the wrappers place, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt
