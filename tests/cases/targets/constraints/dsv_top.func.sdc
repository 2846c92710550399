set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -from [get_ports apb_rst_n] \
  -to [get_pins -of_objects [all_registers] -filter "name == D"]
