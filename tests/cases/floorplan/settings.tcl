set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
