set design ec_port
set signal_layers M2-M7
set max_routing_layer M7
