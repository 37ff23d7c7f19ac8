# rtr_link settings for global routing alone, so that changing them restarts no earlier stage

# Repair slew to 20% below the limit. At 10% the enable pins of the alignment buffer's clock-gate
# copies left detailed routing at up to 334.7 ps against the 320 ps limit, 16% above this stage's
# estimate (12 pins in sign-off's electrical check, run r42a).
set grt_slew_margin 20
