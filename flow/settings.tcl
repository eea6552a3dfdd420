# Lherzolite-VTL layout settings

# Design
set design_top vtl_chip
set results $::env(FLOW_RESULTS)
set netlist $::env(SYNTH_NETLIST)
set sdc_func $::env(SDC_FUNC)
set thread_count 4

# The platform's technology, cell and pad views are those that sign-off reads the layout with
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set io_lef $platform/lef/sg13g2_io.lef
set bondpad_lef $platform/lef/bondpad_70x70.lef
set macro_lefs [list \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set rc_script $platform/setRC.tcl

# Floorplan
# Hold the core side that RTL freeze fixed; later cells raise the utilization instead
set core_side 1530.7
set utilization 0.56
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set seal_ring_space 70.0
set bondpad_size 70.0
set pad_height 180.0
set pad_width 80.0
set core_to_pad 60.0
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set pads_north {VDD IOVDD IOVSS VSS clk_core rst_n IOVDD IOVSS VDD IOVDD IOVSS VSS IOVDD IOVSS}
set pads_west {VSS fe_l2_q[1] fe_l2_q[0] fe_l2_i[1] fe_l2_i[0] VDD fe_clk IOVDD fe_l1_i[0] fe_l1_i[1] fe_l1_q[0] fe_l1_q[1] VSS VDD}
set pads_east {VDD mbist_done mbist_fail IOVSS spi_sclk IOVDD spi_cs_n spi_mosi spi_miso IOVSS pps epoch_irq IOVDD VSS}
set pads_south {VSS scan_in[0] scan_in[1] scan_in[2] scan_in[3] test_mode IOVSS scan_en mbist_en VDD scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set clock_pad clk_core

# Macros
set sram_1p RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_channel 40.0
set strip_gap 80.0
set strip_band 400.0
set pin_channel 80.0
set macro_halo 5.0

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set rail_width 0.44
set strap_width 5.0
set strap_pitch 75.6
set strap_offset 20.0
set pad_strap_width 15.0
set pad_straps 2
set pad_strap_cut_spacing 1.06
set macro_strap_width 2.0
set macro_strap_pitch 16.0
set macro_strap_offset 4.0

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62
set dont_use_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_fill_* sg13g2_decap_*
    sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
