source flow/tie_padding.tcl

# met1 carries the cell pins and the rails, so it is derated most
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
