# gardena_rtr: the assembled router
include = ["signoff/gardena_rtr.limits.toml", "signoff/gardena_rtr_power.toml"]
design = "designs/gardena_rtr.json"

# The top's timing and drawing tools run on 61,000 cells and eight partitions
patience = 4

# The stage judged: 11_swap after the ECO, its last repairs and threshold swaps, or an earlier one (-D stage=10_fix)
[vars]
stage = "11_swap"

[files]
synth = "build/gardena_rtr/1_synth.v"
odb = "build/gardena_rtr/$stage.odb"
gds = "build/gardena_rtr/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/gardena_rtr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gardena_rtr_shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# PLL black box, from its data sheet
[[macro]]
name = "gardena_pll"
lef = "views/gardena_pll.lef"
lib = { slow = "views/gardena_pll_ss.lib", typical = "views/gardena_pll_tt.lib", fast = "views/gardena_pll_ff.lib" }
model = ["models/gardena_pll_ctrl.sv", "models/gardena_pll.v"]

# Hardened link partition, placed eight times
[[macro]]
name = "rtr_link"
lef = "build/rtr_link/views/rtr_link.lef"
gds = "build/rtr_link/8_final.gds"
lib = { slow = "build/rtr_link/views/rtr_link_ss.lib", typical = "build/rtr_link/views/rtr_link_tt.lib", fast = "build/rtr_link/views/rtr_link_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement; scan_out is tied low in the RTL"

# Clock-domain crossings and asynchronous inputs, all in the reset unit
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin reset is asynchronous and enters each domain through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds rst_n still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
reason = "the PLL's lock output is asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_reset.core_run_ref_reg", "u_spine.u_reset.cfg_run_ref_reg", "u_spine.u_reset.done_ref_reg"]
reason = "core releases and the divider acknowledge are levels from the reference domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.pll_request_reg"]
reason = "the divider request is a toggle from the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_spine.pll_request_div[*]_reg"]
to = ["pll_div[*]_reg"]
reason = "the divider value stays still from its request toggle until the acknowledge returns, and the reference domain loads it only in the bypass state that follows the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_link_tn.sp_phit", "u_link_tp.sp_phit", "u_link_xn.sp_phit", "u_link_xp.sp_phit", "u_link_yn.sp_phit", "u_link_yp.sp_phit", "u_link_zn.sp_phit", "u_link_zp.sp_phit"]
to = ["u_spine.g_row[*].u_xbar_row.control_inverted[*]_reg", "u_spine.u_xbar_node.control_inverted[*]_reg"]
reason = "bits 2 to 0 of each partition's spine phit are its credit field, which the partition always sends as no credit (zero); synthesis ties them low inside the partition, so its timing view gives them no arc, and the crossbar's control registers of every link output and of the node output see them as unclocked; neither a partition's transmitter nor the node port reads bits 2 to 0 of what the crossbar sends"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held still within each mode by the tester and changed only between modes"

# Ports that the locked limits leave open
# Scan ports carry nothing in functional mode, and the north partitions' chains cross the die to them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
