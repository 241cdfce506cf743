# Layout settings routed one layer too high

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met6
