set_false_path -from [get_ports core_rst_n] -through [get_pins u_slice*/core_rst_n]
