# Scheat-ILX scan shift mode

# Shift clocks
# The tester drives both clock ports from its one shift source, so the two clocks are in phase and timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 160 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# Set on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the register files by 10% because their only timing view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold scan_en high so that every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# Lanes and slots, held by the tester
set lanes [get_ports {lane_word[*] lane_valid[*]}]
set_input_delay {*}$core_side -max 330 $lanes
set_input_delay {*}$core_side -min 0 $lanes
set slots [get_ports {slot_data[*] slot_ctrl[*] slot_valid[*] slot_port[*]}]
set_output_delay {*}$core_side -max 420 $slots
set_output_delay {*}$core_side -min 0 $slots

# Register ring, held by the tester
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rx_valid ring_rx_frame[*]}]
set ring_outputs [get_ports {ring_tx_valid ring_tx_frame[*]}]
set_input_delay {*}$ring_side -max 4000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Resets
# Bound each raw reset to one core period and drop its hold check, because it is asynchronous. core_rst_n reaches the
# first flops of its own reset synchronizer (u_core_reset, core_clk) and of the ring's pin watch (u_sync_core_reset_pin, ring_clk).
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 941.176
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n reaches the first flops of its own reset synchronizer (u_ring_reset, ring_clk) and of the core's pin watch
# (u_sync_ring_reset_pin, core_clk). The core's watch needs the bound of one core period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 941.176
set_false_path -hold -from [get_ports ring_rst_n]
