source /opt/signoff/sdc.tcl

# clocks at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# shift holds the scan enable high, so every flop loads its scan input and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

# shift holds scan mode high, so the reset synchronizers pass the reset pins straight through and the
# bridge's acknowledge keeps no asynchronous clear
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the metadata SRAMs have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# sampler request
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports {req_valid req_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# sampler return
set_output_delay {*}$core_outside -max 500 [get_ports {ret_valid ret_data* ret_tag*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ret_valid ret_data* ret_tag*}]
set_input_delay {*}$core_outside -max 500 [get_ports ret_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ret_ready]

# refill request to the L1
set_output_delay {*}$core_outside -max 450 [get_ports {rfq_valid rfq_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rfq_valid rfq_data*}]
set_input_delay {*}$core_outside -max 450 [get_ports rfq_credit]
set_input_delay {*}$core_outside -min 0 [get_ports rfq_credit]

# refill return from the L1
set_input_delay {*}$core_outside -max 400 [get_ports {rfr_valid rfr_data* rfr_id*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rfr_valid rfr_data* rfr_id*}]

# APB
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# resets, each on the clock of its own domain. scan_mode holds the synchronizers' asynchronous clear high,
# so the pins reach no asynchronous pin here. Through the open bypass they reach data inputs and the
# slices' reset, which are timed for setup and hold like those of any other input, the APB reset's paths
# into the core domain included. Both arrive as the scan enable does, at 10% of the period
set_input_delay {*}$core_outside -max 1000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 1000 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]

# apb to core: the bridge's request level enters a two-flop synchronizer, and the held write, address
# and data words are read by the core only after that synchronizer has seen the request, so they are
# bounded to one core period and have no hold relation between the clocks. The bound starts at the APB
# domain's registers alone, so that paths from the ports keep their setup and hold checks
set apb_registers [all_registers -clock apb_clk]
set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to [get_clocks core_clk]
set_false_path -hold -from $apb_registers -to [get_clocks core_clk]

# core to apb: the acknowledge enters a two-flop synchronizer, and the held read word and error bit
# are read by the APB side only after that synchronizer has seen the acknowledge, so they are bounded
# the same way
set core_registers [all_registers -clock core_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks apb_clk]
set_false_path -hold -from $core_registers -to [get_clocks apb_clk]
