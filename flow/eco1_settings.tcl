# ECO 1 settings

# The changed nets route below Metal5, so that Metal5 and Via4 stay as release 1.2 has them
set eco1_signal_layers Metal1-Metal4

# Wires of other nets within this distance (um) of a changed net's cells are held as
# fixed shapes while the changed nets are routed
set eco1_hold_margin 60

# A router violation against held wires frees the held nets within this distance (um)
# of it, for at most this many routing rounds
set eco1_release_distance 1.0
set eco1_route_rounds 3

# Only nets wired on these layers alone may be freed and routed again
set eco1_free_layers {Metal1 Metal2 Metal3 Metal4}
