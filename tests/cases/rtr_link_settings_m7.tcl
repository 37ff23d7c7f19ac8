# Partition settings that route on M7

set target_utilization 0.52
set max_routing_layer M7
