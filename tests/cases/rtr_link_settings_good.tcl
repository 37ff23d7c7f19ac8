# Partition settings within the targets

set target_utilization 0.52
set max_routing_layer M6
