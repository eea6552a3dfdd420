# Lherzolite-VTL chip: sign-off configuration of the implementation
include = "signoff/vtl_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/vtl_chip.v"
def = "build/layout/6_final.def"
gds = "build/layout/vtl_chip.gds"

# Pad Liberty beside each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vtl_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtl_chip_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vtl_chip_mbist.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

# Power over the filter's run with every lane tracking
[power]
mode = "func"
workload = "test=workload"

# Tester budgets for the scan pads in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The board load lies beyond the output pads' own Liberty limits
[[timing.macro_pin]]
name = ["u_padring.u_pad_e02_mbist_done/pad", "u_padring.u_pad_e03_mbist_fail/pad", "u_padring.u_pad_e09_spi_miso/pad", "u_padring.u_pad_e11_pps/pad", "u_padring.u_pad_e12_epoch_irq/pad", "u_padring.u_pad_s11_scan_out0/pad", "u_padring.u_pad_s12_scan_out1/pad", "u_padring.u_pad_s13_scan_out2/pad", "u_padring.u_pad_s14_scan_out3/pad"]
reason = "every output drives the specification's 10 pF, above the pad cell's 2.1 pF and 1.2 ns limits; its delay tables reach 30 pF, and the SDC's load is timed"
