# core clock
create_clock -name core_clk -period 869 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# functional mode
# test_mode low keeps the reset synchronizer in the path and the banks enabled
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data pin of every scan flop and leaves each clock gate to its enable
set_case_analysis 0 [get_ports scan_en]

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
# extraction, mode func)
# mean arrival in ps:
#   clock             ss    ss own        ff    ff own
#   core_clk       313.2     304.2     199.9     191.9
#   fabric_clk     268.8     258.5     165.5     156.6
# this file uses the ff arrivals of the sign-off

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
# core_rst_n is asynchronous and reaches only the first stage of reset_sync here, so one core period bounds it
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 869
# a nominal arrival at the clock edge gives the timer a start point, so the synchronizer's first stage is not reported unconstrained
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# the synchronizer takes care of hold at an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]

# scan
# scan_in reaches only the scan data pins, which scan_en deselects in functional mode, so one core period bounds it
set_max_delay -ignore_clock_latency -from [get_ports scan_in] 869
# a nominal arrival gives the timer a start point at the first flop of each chain
set_input_delay 0 -clock core_clk [get_ports scan_in]
# scan_in holds still in functional mode, so no hold check starts from it
set_false_path -hold -from [get_ports scan_in]
# scan_out is its chain's end gated by test_mode, so it is constant here; the delay only
# keeps every output constrained
set_output_delay 0 -clock core_clk [get_ports scan_out]

# core and fabric crossings
# config_sync and status_sync pass a toggle through sync_cell and hold their words until it is seen, so one core period bounds the skew
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 869
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 869
# the two clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
