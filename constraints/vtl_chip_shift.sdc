# Lherzolite-VTL scan shift mode

# Clock
# The tester's shift clock enters on the core clock pad and reaches every domain
# through the test clock muxes.
create_clock -name clk_scan -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Hold every clock pin to 0.5 ns, inside the 0.595 ns over which the SRAM clock pins are characterized
set_max_transition 0.5 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold test mode and scan enable high, so that every chain shifts on clk_scan. Scan enable
# alone stops the functional paths, so the links of the chains, the synchronizers' stages
# among them, are all timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Board
# The clock pads are driven by clock buffers with 0.3 ns edges (20 to 80%), which the pads'
# Liberty reads as 0.4 ns between its 10 and 90% points.
set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]
set_input_transition 0.3 [get_ports {clk_core fe_clk spi_sclk}]

# Scan pads against the tester, a fifth of the shift period outside the chip, from the
# shift clock's edge at its pad
set_input_delay -clock clk_scan -max 10.0 [get_ports scan_in*]
set_input_delay -clock clk_scan -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk_scan -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk_scan -min 0.0 [get_ports scan_out*]

# Functional pads
# While the chains shift, the functional inputs reach only data pins that the scan
# multiplexers shut out, and the tester ignores the functional outputs, so these paths
# are bounded to one core period and not checked for hold.
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports {fe_l* spi_mosi spi_cs_n}]
set_false_path -hold -from [get_ports {fe_l* spi_mosi spi_cs_n}]
set_max_delay 7.1428 -ignore_clock_latency -to [get_ports {spi_miso pps epoch_irq mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {spi_miso pps epoch_irq mbist_done mbist_fail}]

# Asynchronous inputs
# In test mode rst_n reaches every register's reset past the bypassed synchronizers, and the
# tester holds it still while shifting. mbist_en still enters through its synchronizer.
set_max_delay 7.1428 -ignore_clock_latency -from [get_ports {rst_n mbist_en}]
set_false_path -hold -from [get_ports {rst_n mbist_en}]
