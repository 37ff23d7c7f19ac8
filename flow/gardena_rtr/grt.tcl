# gardena_rtr settings for global routing alone, so that changing them restarts no earlier stage

# Setup repair works on the worst endpoint only, for at most 300 iterations, and skips the last-gasp
# pass. Working through every violating endpoint ran for 83 minutes from -148.7 ps without
# finishing (run r24); the worst endpoint alone was still at it after 38 minutes, and with the limit
# after 57. The last-gasp pass sizes cells on every violating endpoint, whatever the share. A probe
# from the same clock tree went from -65.9 to -28.7 ps on the worst endpoint in its first 200
# iterations, and no further in the next 100, at about 9 s an iteration. The endpoints left go to
# the ECO stage on the routed database.
set grt_repair_tns 0
set grt_repair_iterations 300
set grt_last_gasp 0
