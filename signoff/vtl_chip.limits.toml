# Lherzolite-VTL chip: limits taken from the specification.
# One level: the flat chip, pad ring included. Configuration: signoff/vtl_chip.toml.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the chip-level synthesised netlist. The estimate is about
# 33,000 standard cells at 10 correlator lanes; this setting is twice that,
# as a ceiling, since synthesis settings alone move the count by about half.
cells = 66000

# Slow corner 1.08 V 125 C (setup, with OCV), fast corner (hold), typical (power).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# Static drop under 2 % per rail at 1.25 times the peak workload's power.
# Static drop is linear in current, so this is 2.0 / 1.25 = 1.6 % at the
# workload's own power (all lanes tracking, filter running every epoch).
ir_drop_pct = 1.6

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input:
# one core clock period.
max_delay_ns = 7.1428

# Clocks, by SDC name. All three functional clocks are mutually asynchronous.
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.1428           # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "mbist"]
period_ns = 28.5714          # 35 MHz, forwarded by the front end
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = "clk_spi"
modes = ["func", "mbist"]
period_ns = 100.0            # 10 MHz
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0             # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.2]

# Ports. Every output drives 10 pF, in every mode.
[[timing.port]]
name = "*"
load_ff = 10000

# Front-end samples: valid 11.4 ns after the forwarded edge, held 2 ns.
[[timing.port]]
name = "fe_l*"
modes = ["func", "mbist"]
input_ns = [2.0, 11.4]

# SPI inputs: 45 ns after the SPI clock edge.
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]

# MISO: 40 ns output delay.
[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]

# 1PPS and epoch interrupt, registered on the sample clock: 12.9 ns output delay.
[[timing.port]]
name = "pps"
modes = ["func", "mbist"]
output_ns = [0.0, 12.9]

[[timing.port]]
name = "epoch_irq"
modes = ["func", "mbist"]
output_ns = [0.0, 12.9]

[routing]
top_layer = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5 over the macros, TopMetal1 and TopMetal2

[decks]
density = true                # the chip is filled: the kit's density rules in every window

# One filter cycle, two scalar updates per lane, completes within 70,000 core
# cycles (half an epoch). The bench's workload run prints 'FIGURE filter_cycles N'.
[[goal]]
figure = "bench_filter_cycles"
max = 70000

# Outline at RTL freeze: a square core of 1,530.7 um at 56% utilization of the
# synthesized cells and macros, inside the 56-pad ring, gives a die of 2,291 um
# a side. The outline does not grow after RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 5249000

# Square core, within one row height
[[goal]]
figure = "core_side_difference_um"
value = "core_width_um - core_height_um"
min = -3.78
max = 3.78
