# gardena_rtr synthesis settings

set top_module gardena_rtr
set black_box_modules {rtr_link}
# Map for 700 ps rather than the 1.0 ns period, because placement adds about 300 ps of wire and
# repair buffers to the spine's allocator loop and decoder paths, which the mapper does not see.
set map_delay_ps 700
# Keep equal registers apart, so that each RTL register has its own flop
set keep_registers 1
