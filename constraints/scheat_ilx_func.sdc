# Scheat-ILX functional mode

# Core clock
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 160 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Set on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the register files by 10% because their only timing view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold scan_en low so that every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Lanes from the PCS
set core_side [at_mean_arrival core_clk]
set lanes [get_ports {lane_word[*] lane_valid[*]}]
set_input_delay {*}$core_side -max 330 $lanes
set_input_delay {*}$core_side -min 0 $lanes

# Slots to the NPU ingress
set slots [get_ports {slot_data[*] slot_ctrl[*] slot_valid[*] slot_port[*]}]
set_output_delay {*}$core_side -max 420 $slots
set_output_delay {*}$core_side -min 0 $slots

# Scan ports, idle in this mode
set_input_delay {*}$core_side -max 330 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# Register ring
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

# Crossings between the core and ring clocks
# The clocks are asynchronous. Every path from the ring to the core ends on a two-flop synchronizer or on held commit data that the core samples only after its synchronized request, so it is bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 941.176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Every path from the core to the ring ends on a two-flop synchronizer or on held snapshot data that the ring copies only after its synchronized acknowledge, so it gets the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 941.176
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
