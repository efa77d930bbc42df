# The first detailed route of this floorplan left 33,869 violations after its
# first pass, four fifths of them on M2 (end-of-line keep-out, shorts), while
# global route had used 33% of M2 and M3 and under 12% of M4 to M7. Less M2
# and M3 capacity moves the longer nets up and leaves M2 to pin access.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
