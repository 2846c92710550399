set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -through [get_pins u_slice2/core_rst_n]
