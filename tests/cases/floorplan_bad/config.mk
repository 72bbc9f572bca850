# Flow settings of a bad floorplan: signals may reach met5.
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met5
