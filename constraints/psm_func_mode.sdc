# Functional mode of both speed grades. The grade's file sets core_period (ns) and sources this
# one; nothing else differs between the grades.
set constraints_dir [file dirname [info script]]

# CLOCKS
# The setup uncertainty is 3% of each period, rounded up to the picosecond.
set clk_period $core_period
set ring_clk_period 40.0
set clk_setup_uncertainty [expr {ceil(30.0 * $clk_period) / 1000.0}]
set ring_clk_setup_uncertainty 1.2
source [file join $constraints_dir psm_clocks.sdc]

# MODE
# Scan is off in operation, so the reset synchronizers and the SRAM enables are in use.
set_case_analysis 0 [get_ports scan_mode]
# Shift is off in operation, so no path runs through a scan input.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir psm_electrical.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_clk_reference [at_mean_arrival ring_clk]

# SAMPLES
set sample_ports [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$clk_reference -max 3.9 $sample_ports
set_input_delay {*}$clk_reference -min 0 $sample_ports

# READOUT STREAM
set_input_delay {*}$clk_reference -max 6.35 [get_ports rd_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports rd_ready]
set readout_ports [get_ports {rd_valid rd_data[*] rd_last}]
set_output_delay {*}$clk_reference -max 6.35 $readout_ports
set_output_delay {*}$clk_reference -min 0 $readout_ports

# TRIGGER
set_output_delay {*}$clk_reference -max 4.4 [get_ports trig_pulse]
set_output_delay {*}$clk_reference -min 0 [get_ports trig_pulse]

# REGISTER RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_clk_reference -max 20.0 $ring_inputs
set_input_delay {*}$ring_clk_reference -min 0 $ring_inputs
set_output_delay {*}$ring_clk_reference -max 20.0 $ring_outputs
set_output_delay {*}$ring_clk_reference -min 0 $ring_outputs

# SCAN
set scan_clk_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$clk_reference -min 0 $scan_clk_inputs
set_output_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$clk_reference -min 0 $scan_clk_outputs
set_input_delay {*}$ring_clk_reference -max [expr {0.5 * $ring_clk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clk_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clk_reference -max [expr {0.5 * $ring_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clk_reference -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through two-flop
# synchronizers. Bound the port to the first stages by one core period so that the
# release lands well inside the synchronizer, and drop hold, which has no meaning there.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
source [file join $constraints_dir psm_crossings.sdc]
