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
