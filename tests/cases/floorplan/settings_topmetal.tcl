set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
