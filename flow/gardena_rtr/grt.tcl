# gardena_rtr settings for global routing alone, so that changing them restarts no earlier stage

# Setup repair works on the worst endpoint only. Working through every violating endpoint ran for
# 83 minutes from -148.7 ps without finishing (run r24). On the worst endpoint alone, a probe from
# the same clock tree went from -65.9 to -28.7 ps in its first 200 iterations. The endpoints left
# go to the ECO stage on the routed database.
set grt_repair_tns 0
