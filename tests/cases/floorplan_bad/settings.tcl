set signal_layers M2-M9
set_routing_layers -signal $signal_layers -clock M4-M7
