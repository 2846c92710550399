source $::env(PLATFORM_DIR)/fastroute.tcl

# M7 reaches no cell pin and is the only layer over the slices, where the wires to the south slices
# run straight, so it keeps a smaller reserve than the platform's
set_global_routing_layer_adjustment M7 0.10
