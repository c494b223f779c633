# tester clock
# both clock pins carry the tester clock in phase during shift, so the two clocks are timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# shift mode
# test_mode high bypasses the reset synchronizer and disables the banks
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan data pin of every scan flop and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets count from the mean clock arrival at the registers of the routed block,
# as the sign-off measures it in functional mode on its own extraction (own: the flow's
# extraction, mode shift)
# mean arrival in ps:
#   clock             ss    ss own        ff    ff own
#   core_clk       313.2     304.2     199.9     191.9
#   fabric_clk     268.8     258.5     165.5     156.6
# this file uses the ff arrivals of the sign-off

# scan chains
set_input_delay -clock core_clk -max [expr {3000 + 199.9}] [get_ports scan_in]
set_input_delay -clock core_clk -min [expr {0 + 199.9}] [get_ports scan_in]
set_output_delay -clock core_clk -max [expr {3000 - 199.9}] [get_ports scan_out]
set_output_delay -clock core_clk -min [expr {0 - 199.9}] [get_ports scan_out]

# east edge, fft engine
set fft_inputs [get_ports {fft_valid fft_channel fft_phase fft_carrier fft_re fft_im}]
set_input_delay -clock core_clk -max [expr {330 + 199.9}] $fft_inputs
set_input_delay -clock core_clk -min [expr {0 + 199.9}] $fft_inputs
set_output_delay -clock core_clk -max [expr {330 - 199.9}] [get_ports fft_ready]
set_output_delay -clock core_clk -min [expr {0 - 199.9}] [get_ports fft_ready]
set offset_outputs [get_ports {offset_valid offset_channel offset_value}]
set_output_delay -clock core_clk -max [expr {376 - 199.9}] $offset_outputs
set_output_delay -clock core_clk -min [expr {0 - 199.9}] $offset_outputs

# west edge, equalizer
set eq_inputs [get_ports {eq_req_valid eq_req_channel eq_req_carrier}]
set_input_delay -clock core_clk -max [expr {376 + 199.9}] $eq_inputs
set_input_delay -clock core_clk -min [expr {0 + 199.9}] $eq_inputs
set eq_outputs [get_ports {eq_req_ready eq_est_valid eq_est_re eq_est_im}]
set_output_delay -clock core_clk -max [expr {376 - 199.9}] $eq_outputs
set_output_delay -clock core_clk -min [expr {0 - 199.9}] $eq_outputs

# south edge, ahb-lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set_input_delay -clock fabric_clk -max [expr {1375 + 165.5}] $ahb_inputs
set_input_delay -clock fabric_clk -min [expr {0 + 165.5}] $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_output_delay -clock fabric_clk -max [expr {1375 - 165.5}] $ahb_outputs
set_output_delay -clock fabric_clk -min [expr {0 - 165.5}] $ahb_outputs

# core reset
# with the synchronizer bypassed, core_rst_n reaches the core registers directly and the tester holds it over many clocks, so one tester period bounds it
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
# the tester never moves core_rst_n during shift, so it has no hold relation to the clock
set_false_path -hold -from [get_ports core_rst_n]
