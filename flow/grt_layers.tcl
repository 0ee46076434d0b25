# Global routing capacity

# Cut the M6 reserve to 10%
# M1 to M4 are obstructed over each SRAM and its pins fill every M4 track of
# the pin edge, so the wires leave the pin strips on M6. With the platform's
# 25% reserve on M6 those strips overflowed by 12 to 21 tracks.
set_global_routing_layer_adjustment M6 0.10
