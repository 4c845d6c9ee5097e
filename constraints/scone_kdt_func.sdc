# Scone-KDT functional mode

# Core clock
create_clock -name clk -period 800 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and the reset bypass are timed in mode shift, so both test controls stay low here.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers, loads and derates
source [file join [file dirname [info script]] scone_kdt_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Request interface
set_input_delay {*}$core_outside -max 400 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Result interface
set_output_delay {*}$core_outside -max 355 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 355 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# Register ring
set ring_inputs [get_ports {ring_station[*] ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Station strap
# ring_station changes only while ring_rst_n is asserted, from 40 ns after it falls to 10 ns before
# its release. It keeps its ring budget but is bounded to one ring cycle instead of the next edge.
set_max_delay -ignore_clock_latency -from [get_ports {ring_station[*]}] 10000
# A static strap has no hold requirement.
set_false_path -hold -from [get_ports {ring_station[*]}]

# Core reset
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asserted asynchronously and, with test_mode low, reaches only the first stage of its
# synchronizer. The bound keeps that wire within one core cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 800
# The synchronizer takes the release at either edge, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Ring reset
# ring_rst_n starts at the ring edge with no time outside, because the test bypass also leads it to
# synchronizers on the core clock, where the crossing bound below applies.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# ring_rst_n is asserted asynchronously and, with test_mode low, reaches only the first stage of its
# synchronizer. The bound keeps that wire within one ring cycle.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
# The synchronizer takes the release at either edge, so there is no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every path between them ends at a two-stage synchronizer or at a
# held word that loads only after a synchronized toggle, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 800
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The core reads ring words only behind a synchronizer or after a synchronized toggle, so the same
# bound holds from the ring side.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 800
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan ports
# scan_in carries data only while scan_en is high, which is mode shift, so it is held here like
# scan_en. Each chain's last flop drives its scan_out directly. The output delays below give each
# scan_out the shift budget (chain 15, which holds the ring-domain flops, on the ring clock), and the
# false path after them then takes every path to scan_out out of timing in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
# With scan_en low no functional value leaves on scan_out, so no path to it is timed here.
set_false_path -to [get_ports {scan_out[*]}]
