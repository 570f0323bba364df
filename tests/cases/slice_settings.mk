export MAX_ROUTING_LAYER = M6
export MACRO_PIN_SIDES = *u_west* east *u_east* N
