# ECO 2 settings, as ECO 1 has them

# The changed nets route below Metal5, so that Metal5 and Via4 stay as release 1.3 has them
set eco2_signal_layers Metal1-Metal4

# Wires of other nets within this distance (um) of a changed net's cells are held as
# fixed shapes while the changed nets are routed
set eco2_hold_margin 100

# A router violation against held wires frees the held nets within this distance (um)
# of it, for at most this many routing rounds
set eco2_release_distance 1.0
set eco2_route_rounds 3

# Only nets wired on these layers alone may be freed and routed again
set eco2_free_layers {Metal1 Metal2 Metal3 Metal4}
