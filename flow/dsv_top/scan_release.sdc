# scan_en and scan_mode move only between shift and capture, which run at a tenth of the functional
# rate; the layout gives them the whole functional period, since the far slices' scan_en pins, whose
# view asks for them about 0.9 ns into the cycle, otherwise held back every repair of the top (run r116)
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en scan_mode}]
