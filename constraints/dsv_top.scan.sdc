source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# scan enable and scan mode
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# chains 0 to 15 pass through the slices on the core clock
set core_in {}
set core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_out]

# chain 16 holds the APB domain
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]
