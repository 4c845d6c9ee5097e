# Scone-KDT scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift loads the chains and bypasses both reset synchronizers, so both test controls are held high.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers, loads and derates
source [file join [file dirname [info script]] scone_kdt_common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core ports
set core_inputs [get_ports {rst_n req_valid req_data[*] res_ready scan_en test_mode}]
set core_outputs [get_ports {req_ready res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports
set ring_inputs [get_ports {ring_rst_n ring_station[*] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# Which chain ends on which port is settled when the chains are stitched, so every scan port is
# timed against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 5000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$ring_outside -max 5000 -add_delay $scan_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 5000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$ring_outside -max 5000 -add_delay $scan_outputs
set_output_delay {*}$ring_outside -min 0 -add_delay $scan_outputs

# Crossings between clk and ring_clk
# The clocks come from separate tester pins and no chain mixes them. A path between them ends at a
# synchronizer or at a held word behind a synchronized toggle, so it is bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Reset synchronizers
# With test_mode high each reset port bypasses its synchronizer, so what the first stage samples
# from the port is never used in this mode and its hold check is dropped.
set reset_first_stages [get_cells {u_core_reset_sync.u_sync.stage1_q* u_ring_reset_sync.u_sync.stage1_q*}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins -of_objects $reset_first_stages -filter "direction == input"]
