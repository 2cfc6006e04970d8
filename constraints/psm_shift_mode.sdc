# Shift mode of both speed grades. The grade's file sets core_period (ns), which only the
# crossing bounds read, and sources this one.
set constraints_dir [file dirname [info script]]

# CLOCKS
# Both clocks come from the tester at 25 MHz during shift.
set clk_period 40.0
set ring_clk_period 40.0
set clk_setup_uncertainty 1.2
set ring_clk_setup_uncertainty 1.2
source [file join $constraints_dir psm_clocks.sdc]

# MODE
# Scan mode bypasses the reset synchronizers and holds the SRAM enables low.
set_case_analysis 1 [get_ports scan_mode]
# Every flop shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir psm_electrical.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_clk_reference [at_mean_arrival ring_clk]
set clk_budget [expr {0.5 * $clk_period}]
set ring_clk_budget [expr {0.5 * $ring_clk_period}]

# CORE PORTS
set clk_inputs [get_ports {rst_n smp_valid smp_i[*] smp_q[*] rd_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {rd_valid rd_data[*] rd_last trig_pulse scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max $clk_budget $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max $clk_budget $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# RING PORTS
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[8]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[8]}]
set_input_delay {*}$ring_clk_reference -max $ring_clk_budget $ring_inputs
set_input_delay {*}$ring_clk_reference -min 0 $ring_inputs
set_output_delay {*}$ring_clk_reference -max $ring_clk_budget $ring_outputs
set_output_delay {*}$ring_clk_reference -min 0 $ring_outputs

# CROSSINGS
source [file join $constraints_dir psm_crossings.sdc]
