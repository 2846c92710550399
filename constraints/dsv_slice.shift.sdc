source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift holds the scan enable high, so every flop loads its scan input and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the banks have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# each output drives up to 100 um of the top's M7 trunk and a buffer
set_load 20 [all_outputs]

# the session that writes the slice's views sets slice_views and leaves the clock's driver out,
# because a timing model counts that driver into every arc.
if {![info exists ::slice_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# ports from the top
set outside [at_mean_arrival core_clk]
set from_top [get_ports {core_rst_n sreq_valid sreq_data* sret_credit scmd_valid scmd_data* sbeat_valid sbeat_data* sinvalidate}]
set_input_delay {*}$outside -max 600 $from_top
set_input_delay {*}$outside -min 0 $from_top

# ports to the top
set to_top [get_ports {sreq_credit sret_valid sret_data* smiss_valid smiss_data* sidle sevents*}]
set_output_delay {*}$outside -max 500 $to_top
set_output_delay {*}$outside -min 0 $to_top
