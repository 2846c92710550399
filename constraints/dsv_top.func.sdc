source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# the functional mode holds the scan enable low, as the chip does outside test; the shift mode times it
set_case_analysis 0 [get_ports scan_en]

# the functional mode holds scan mode low, so the reset synchronizers and the bridge's asynchronous clear
# work as in the chip; the shift mode times the bypass
set_case_analysis 0 [get_ports scan_mode]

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

# resets, each on the clock of its own domain
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$apb_outside [get_ports apb_rst_n]

# apb to core: the bridge's request level enters a two-flop synchronizer, and the held write, address
# and data words are read by the core only after that synchronizer has seen the request, so they are
# bounded to one core period and have no hold relation between the clocks. The bound starts at the APB
# domain's registers alone, as in the shift mode, so that the layout, which leaves scan_mode free,
# repairs the APB reset's paths through the open bypass into the core domain for setup and hold
set apb_registers [all_registers -clock apb_clk]
set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to [get_clocks core_clk]
set_false_path -hold -from $apb_registers -to [get_clocks core_clk]

# core to apb: the acknowledge enters a two-flop synchronizer, and the held read word and error bit
# are read by the APB side only after that synchronizer has seen the acknowledge, so they are bounded
# the same way. No core_clk port reaches the APB domain, so the bound starts at the clock: named by
# the core registers, it would put every core register's enable on an excepted path, and synthesis
# gates no such enable
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# with scan_mode at 0 the bypass cells pass the synchronizers' own stages, so the reset pins reach logic
# only through the synchronizers' asynchronous clear. The assertion is bounded to one core period there
# and has no removal check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers -async_pins]
