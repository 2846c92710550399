# read after the functional constraints when the slices' netlists are timed in place of their views.
# The top's false path from core_rst_n to the slices' reset pin then ends on a hierarchical pin,
# which the timer passes through into the slices' registers and clock gates, so the same exception
# is written through that pin.
set_false_path -from [get_ports core_rst_n] -through [get_pins u_slice*/core_rst_n]
