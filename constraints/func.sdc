# Fowey-ASU functional mode

source /opt/signoff/sdc.tcl

# core clock
# Take the period in ps from CLK_PERIOD_PS, because each speed grade of the block sets its own.
set core_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off
# Tie scan_en and test_mode low, because this file times the functional mode only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# Derate the SRAM macros by 10%, because their Liberty is a single typical view used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [get_ports {pw_ready res_valid res_data[*] res_mask[*] res_first[*] res_last cr_ready apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_load 4 [get_ports desc_ready]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# descriptors
set_input_delay {*}$core -max 350 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 350 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# parent writes
set_input_delay {*}$core -max 450 [get_ports {pw_valid pw_slot[*] pw_beat[*] pw_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pw_valid pw_slot[*] pw_beat[*] pw_data[*]}]
set_output_delay {*}$core -max 450 [get_ports pw_ready]
set_output_delay {*}$core -min 0 [get_ports pw_ready]

# results
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data[*] res_mask[*] res_first[*] res_last}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*] res_mask[*] res_first[*] res_last}]

# credits
set_input_delay {*}$core -max 550 [get_ports {cr_valid cr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cr_valid cr_data[*]}]
set_output_delay {*}$core -max 550 [get_ports cr_ready]
set_output_delay {*}$core -min 0 [get_ports cr_ready]

# APB at half the pclk period
set_input_delay {*}$apb -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chain ports, given half the period outside because they carry no functional data
set_input_delay {*}$core -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# core reset, timed from the clock edge so that the synchronizer's first stage has an arrival
set_input_delay {*}$core 0 [get_ports rst_n]
# Bound rst_n to one core period instead of timing it to a clock, because it is asynchronous and both its assertion and its release are sampled by the two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on rst_n, because the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports rst_n]

# APB reset, timed from the clock edge so that the synchronizer's first stage has an arrival
set_input_delay {*}$apb 0 [get_ports presetn]
# Bound presetn to one pclk period, because it is asynchronous and both its assertion and its release are sampled by the two-flop synchronizer.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# Drop hold on presetn, because the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# Bound every crossing to one core period, because each request and acknowledge passes a two-flop synchronizer while its data is held stable, and the data must settle before the synchronized request is seen two cycles later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossings from the APB side alike, for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold on the crossings, because the clocks are asynchronous and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold on the crossings from the APB side, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
