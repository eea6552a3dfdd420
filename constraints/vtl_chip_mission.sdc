# Lherzolite-VTL mission modes

# Clocks
create_clock -name clk_core -period 7.1428 [get_ports clk_core]
create_clock -name clk_smp -period 28.5714 [get_ports fe_clk]
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -setup 0.9 [get_clocks clk_smp]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp clk_spi}]

# Hold every clock pin to 0.5 ns, inside the 0.595 ns over which the SRAM clock pins are characterized
set_max_transition 0.5 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold the test pins low, so that every domain runs on its own clock and no register shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# mbist_en is static in both mission modes, but it is held by no constant, so that its
# synchronizer's path into the BIST controller's edge detect and start request stays timed.

# Board
# The clock pads are driven by clock buffers with 0.3 ns edges (20 to 80%), which the pads'
# Liberty reads as 0.4 ns between its 10 and 90% points.
set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]
set_input_transition 0.3 [get_ports {clk_core fe_clk spi_sclk}]

# Port delays
# Every port is a pad, so each delay counts from its clock's edge at the clock pad, as the
# board sees it. The clock tree's insertion delay then comes out of the hold margin of the
# inputs and the setup margin of the outputs, which a budget from the mean register
# arrival would hide.

# Front end on the forwarded sample clock
set_input_delay -clock clk_smp -max 11.4 [get_ports fe_l*]
set_input_delay -clock clk_smp -min 2.0 [get_ports fe_l*]

# Epoch outputs, registered on the sample clock
set_output_delay -clock clk_smp -max 12.9 [get_ports {pps epoch_irq}]
set_output_delay -clock clk_smp -min 0.0 [get_ports {pps epoch_irq}]

# SPI, mode 0
# The host changes MOSI and CS_N after the falling SCLK edge, so their 45 ns count from that
# edge and leave 5 ns before the sampling rise. spi_cs_n also clears the frame logic. Its
# release is timed as recovery and removal against clk_spi with the same budget, which a
# bound of one core period could not hold.
set_input_delay -clock clk_spi -clock_fall -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# Crossings
# The three clocks are mutually asynchronous. Every crossing passes a synchronizer or a
# handshake with held data, so its delay is bounded to one core period and hold is not checked.
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 7.1428 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Asynchronous inputs
# rst_n is released through a synchronizer in each domain and asserts the core domain's
# resets through a synchronizer of its own, and mbist_en enters through its own synchronizer,
# so both are bounded and not checked for hold.
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports {rst_n mbist_en}]
set_false_path -hold -from [get_ports {rst_n mbist_en}]

# Test pads
# The BIST status holds its level once the run ends and the tester reads it at rest, and the
# scan pads carry no data outside shift, so their paths are bounded to one core period.
set_max_delay 7.1428 -ignore_clock_latency -to [get_ports {mbist_done mbist_fail scan_out*}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail scan_out*}]
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
