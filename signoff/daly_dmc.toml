include = "signoff/daly_dmc.limits.toml"
design = "design.json"

[vars]
build = "build/daly_dmc"

# The routed database and the GDS join these once the later stages exist.
[files]
synth = "$build/1_synth.v"
odb = "$build/4_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drive and load of every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports in functional mode, on their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# in shift every port has 4 ns of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb*req_q*"]
reason = "APB request level, synchronized by sync_2ff in cfg_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*busy_q*", "u_regs*ack_q*", "u_regs*link_up_q*"]
reason = "busy, acknowledge and link levels, synchronized by sync_2ff in the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb*addr_q*", "u_apb*wdata_q*", "u_apb*write_q*"]
reason = "address, write data and direction are held while the request level is up and taken only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs*rdata_q*", "u_regs*error_q*"]
reason = "read data and error are held while the acknowledge level is up and taken only after its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_en holds both reset_sync outputs inactive in shift, so the raw resets reach only the asynchronous clears of their synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset reaches only its own reset_sync, asserted asynchronously and released through two flops"
