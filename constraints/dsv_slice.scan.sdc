source /opt/signoff/sdc.tcl

set scan_period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]

# scan enable
set_input_delay {*}$outside -max [expr {0.1 * $scan_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# chains
set_input_delay {*}$outside -max [expr {0.4 * $scan_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
