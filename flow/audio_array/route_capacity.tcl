# the spine has only M2, M4 and M6 along it, and the stock reserve of a quarter of every
# layer left it short of tracks that the detailed router could use
set_global_routing_layer_adjustment M2-M7 0.1
