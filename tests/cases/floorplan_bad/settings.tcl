# Layout settings of the bad floorplan: signals allowed on met5
set target_utilization 0.46
set macro_edge_keepout 10.0
set max_signal_layer met5
