# CLOCKS
# The block's functional periods (constraints/psm_func.sdc).
create_clock -name clk -period 9.765625 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk

# Both runs propagate the clocks. The flat run times the block's insertion delay through
# its tree, and the model carries it in its arcs from the clock pins.
set_propagated_clock [all_clocks]

# MODE
# The models are written in functional mode, with scan held off.
set_case_analysis 0 [get_pins in_scan_mode/Q]
set_case_analysis 0 [get_pins in_scan_en/Q]

# RESETS
# The block's constraints drop hold from its reset ports, so its models have no hold arc there.
set_false_path -hold -from [get_cells {in_rst_n in_ring_rst_n}]

# ON-CHIP VARIATION
# The block's derates (constraints/psm_electrical.sdc). The models carry them in their setup
# and hold arcs already, and these lines derate the delay arcs, as at the chip.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
