# Lherzolite-VTL chip: sign-off configuration of the implementation
include = "signoff/vtl_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/vtl_chip.v"
def = "build/layout/6_final.def"
gds = "build/layout/vtl_chip.gds"

# The layout is built on the flow platform's views of the kit (its technology LEF names the
# generated via rules that the power grid uses), and on the kit's pad and memory views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]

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

# Bench that watches the macro pins at every domain reset, injects a BIST fault into a kit model and
# checks the reset synchronizers' and clock muxes' bypass in test mode
[[extra_bench]]
top = "vtl_chip_pins_tb"
files = ["tests/pins/pins_watch.sv", "tests/pins/vtl_chip_pins_tb.sv"]
inc = ["tb"]
plusargs = ["+test=filter_reset", "+test=filter_reset_stopped", "+test=lane_reset", "+test=bist_hold", "+test=bist_fault +fault_word=0", "+test=bist_fault +fault_word=128", "+test=test_bypass"]

# Bench that times MEAS_PUB's publication and the dump records around a tick at the ports
[[extra_bench]]
top = "vtl_chip_timing_tb"
files = ["tests/mutants/vtl_chip_timing_tb.sv"]
inc = ["tb"]
plusargs = ["+test=publish", "+test=half_order"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low, where a chain passes from one clock tree to another; their reset pin is tied high"

# Clock-domain crossings
# rst_n also clears the SPI frame logic, so its entry comes before the reset synchronizers'
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.header", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.shift_out", "u_core.u_spi_slave.miso_q"]
modes = ["func", "mbist"]
reason = "the SPI frame logic is cleared by rst_n and by spi_cs_n high; the host keeps spi_cs_n high while rst_n rises, so the frame logic is released by the fall of spi_cs_n, which is timed for recovery and removal against clk_spi, and not by rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_rst_sync_*.u_sync_release.stage1", "u_core.u_clkrst.u_rst_sync_*.u_sync_release.stage2", "u_core.u_clkrst.u_sync_chip_catch.stage1", "u_core.u_clkrst.u_sync_chip_catch.stage2"]
modes = ["func", "mbist"]
reason = "chip reset, asserted at once in the sample and SPI domains and released through the two-flop reset synchronizer of each; the core domain catches it in a reset synchronizer of its own and asserts it two core clock edges later, so that its registers clear in step with the clock"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clkrst.u_rst_ctrl.clear[0]", "u_core.u_clkrst.u_rst_ctrl.clear[2]", "u_core.u_clkrst.u_rst_ctrl.clear[3]"]
modes = ["func", "mbist"]
reason = "host lane reset, host filter reset and BIST hold: the core-domain reset controller asserts the sample-domain resets at once, after both domains are quiesced, and each is released through its own two-flop reset synchronizer on clk_smp"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clkrst.u_rst_sync_lane.u_sync_release.stage2", "u_core.u_clkrst.u_rst_sync_dump.u_sync_release.stage2", "u_core.u_clkrst.u_rst_sync_xfer_smp.u_sync_release.stage2"]
to = ["u_core.u_clkrst.u_rst_ctrl.u_sync_smp_status.stage1"]
reason = "each released sample-domain reset returns to the reset controller through a two-flop synchronizer of its own; each only falls while asserted and only rises while released"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "static mode pin, synchronized into clk_core before it starts a BIST run"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clkrst.u_rst_ctrl.quiesce_core", "u_core.u_clkrst.u_rst_ctrl.smp_wait[1]", "u_core.u_clkrst.u_rst_ctrl.quiesce_dump", "u_core.u_clkrst.u_rst_ctrl.smp_dump_wait[1]"]
reason = "quiesce requests of the reset controller, for the crossings and for the dump writer's records, and their sample-domain acknowledges, levels held for the whole reset sequence"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dump_writer.half_toggle", "u_core.u_rate_xfer.request_toggle", "u_core.u_rate_xfer.request_seen", "u_core.u_spi_slave.req_toggle", "u_core.u_host_bridge.spi_ack_toggle"]
reason = "request and acknowledge toggles of the half-ready, rate-transfer and SPI handshakes; each changes at most once per transfer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dump_writer.half_index", "u_core.u_dump_writer.half_epoch", "u_core.u_dump_writer.half_written"]
to = ["u_core.u_sequencer.half_sel", "u_core.u_sequencer.epoch_sel", "u_core.u_sequencer.written_sel"]
reason = "loaded with half_toggle and held until its next change, an epoch later; the sequencer captures them on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
to = ["u_core.u_host_bridge.access_write", "u_core.u_host_bridge.access_addr", "u_core.u_host_bridge.access_wdata"]
reason = "loaded with req_toggle and held until the next request, at least 16 SCLK edges later; the bridge captures them when the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_bridge.spi_rdata"]
to = ["u_core.u_spi_slave.miso_q", "u_core.u_spi_slave.shift_out"]
reason = "read data is loaded before spi_ack_toggle changes and held until the next request; the SPI slave loads it at edge 32 only when the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rate_xfer.held_index", "u_core.u_rate_xfer.xfer_seq", "u_core.u_rate_xfer.xfer_word0", "u_core.u_rate_xfer.xfer_word1"]
reason = "loaded with request_toggle and held until the acknowledge returns; the sample side takes them, through the lane-control enables and the pending-rate clock gates, only in the clock in which the synchronized request toggle differs from request_seen"

# Power over the workload's filter cycles with every lane tracking, which the run brackets
# with its own figures, so that set-up and acquisition do not dilute the peak
[power]
mode = "func"
workload = "test=workload"
from_ns = "track_start_ns"
to_ns = "track_end_ns"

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
reason = "every output drives the specification's 10 pF board load, above the pad pin's max_capacitance of 2.1, 4.2 and 6.5 pF at the slow, typical and fast corners; the cell's delay and transition tables reach 15 pF at every corner, so the SDC's 10 pF is timed inside their range"

# Revision C's power recovery: 30% below release 1.1's 30.23 mW over the tracking epoch
[[goal]]
figure = "power_mw"
max = 21.0

# A BIST controller that starts from the one-cycle detect never sees it behind its gate
[[fault]]
patch = "tests/faults/bist_start_detect.patch"
fails = "bench:run/test=bist"
