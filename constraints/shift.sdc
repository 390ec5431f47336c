# Fowey-ASU scan shift mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift controls
# Tie test_mode high, because this file times the shift mode only. scan_en stays free and gets an input
# budget below, so that its buffer tree is timed to every SE pin and the capture paths are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]
# Hold both resets released, because test_mode routes them straight to every register and they must stay inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# Hold presetn released for the same reason.
set_case_analysis 1 [get_ports presetn]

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
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core scan chains 0 to 14
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# scan enable, which reaches the chains of both clocks and the clock gates' SE pins
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# APB scan chain 15
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# functional core ports at their functional budgets
set_input_delay {*}$core -max 350 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 350 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]
set_input_delay {*}$core -max 450 [get_ports {pw_valid pw_slot[*] pw_beat[*] pw_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pw_valid pw_slot[*] pw_beat[*] pw_data[*]}]
set_output_delay {*}$core -max 450 [get_ports pw_ready]
set_output_delay {*}$core -min 0 [get_ports pw_ready]
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data[*] res_mask[*] res_first[*] res_last}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*] res_mask[*] res_first[*] res_last}]
set_input_delay {*}$core -max 550 [get_ports {cr_valid cr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cr_valid cr_data[*]}]
set_output_delay {*}$core -max 550 [get_ports cr_ready]
set_output_delay {*}$core -min 0 [get_ports cr_ready]

# functional APB ports
set_input_delay {*}$apb -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# clk and pclk crossings
# Bound the crossings to one shift period, because the clocks stay asynchronous in shift and no chain crosses between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossings from the APB side alike, for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold on the crossings, because the clocks are asynchronous and no shift data passes between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold on the crossings from the APB side, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
