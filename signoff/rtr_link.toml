# rtr_link: the link partition
include = "signoff/rtr_link.limits.toml"
design = "designs/rtr_link.json"

[files]
synth = "build/rtr_link/1_synth.v"
odb = "build/rtr_link/8_final.odb"
gds = "build/rtr_link/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_link_shift.sdc"]

# Memories: the kit's views, with models of the right ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# The PLL appears only in the top's bench, where this partition is tested
[[macro]]
name = "gardena_pll"
model = ["models/gardena_pll_ctrl.sv", "models/gardena_pll.v"]

# Partition bench at its own pins
# It drives spine inputs in orders that the spine never produces, for the partition's own rules.
[[extra_bench]]
top = "rtr_link_tb"
files = ["tb/rtr_tb_pkg.sv", "tb/rtr_ref_model.sv", "tb/rtr_link_peer.sv", "tb/rtr_link_tb.sv"]
inc = ["tb"]
plusargs = ["+test=credits", "+test=named_hold"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement; scan_out is tied low in the RTL"

# Ports that the partition leaves constant or unread
[[allow]]
what = "constant_output"
names = ["sp_phit[0]", "sp_phit[1]", "sp_phit[2]"]
reason = "bits 2 to 0 of a phit carry the credit field, which the partition clears in the phit it presents to the crossbar; the transmitting partition fills in its own"

[[allow]]
what = "unread_input"
names = ["sp_xin_phit[0]", "sp_xin_phit[1]", "sp_xin_phit[2]"]
reason = "the credit field of a phit from the crossbar is replaced by the transmit unit's own credit, so it is never read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en, and no other logic of the partition depends on test mode; the port keeps the partition's pins the same as the other test controls"

# The top ties sp_port_id to each placement's port number
[[crossing]]
scheme = "static"
from = ["sp_port_id"]
reason = "a constant at each instance of the partition, set by the top"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held still within each mode by the tester and changed only between modes"

# Port budgets, from the architecture's budget table
[[timing.port]]
name = "link_*_phit"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
