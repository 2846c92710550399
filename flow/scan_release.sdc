# the layout times the scan ports as free inputs, so that repair gives scan_en a buffer tree and the
# shift paths get hold repair; the functional mode of the constraints holds them low
unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
