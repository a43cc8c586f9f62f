include = "signoff/daly_dmc.limits.toml"
design = "design.json"

[vars]
build = "build/daly_dmc"

# signoff writes the final netlist from the routed database itself
[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# Power of the sustained workload. Each rail is fed where the chip grid
# lands on its M9 straps: on every fourth strap pair (21.6 um apart), from the
# second pair from the west, so that the twelve pairs lie centred on the core,
# at a quarter and three quarters of the strap's length.
[power]
workload = "test=workload"
mode = "func"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[power.sources]
VDD = [
    ["M9", 15.36, 18.9], ["M9", 15.36, 52.4],
    ["M9", 36.96, 18.9], ["M9", 36.96, 52.4],
    ["M9", 58.56, 18.9], ["M9", 58.56, 52.4],
    ["M9", 80.16, 18.9], ["M9", 80.16, 52.4],
    ["M9", 101.76, 18.9], ["M9", 101.76, 52.4],
    ["M9", 123.36, 18.9], ["M9", 123.36, 52.4],
    ["M9", 144.96, 18.9], ["M9", 144.96, 52.4],
    ["M9", 166.56, 18.9], ["M9", 166.56, 52.4],
    ["M9", 188.16, 18.9], ["M9", 188.16, 52.4],
    ["M9", 209.76, 18.9], ["M9", 209.76, 52.4],
    ["M9", 231.36, 18.9], ["M9", 231.36, 52.4],
    ["M9", 252.96, 18.9], ["M9", 252.96, 52.4],
]
VSS = [
    ["M9", 12.96, 18.9], ["M9", 12.96, 52.4],
    ["M9", 34.56, 18.9], ["M9", 34.56, 52.4],
    ["M9", 56.16, 18.9], ["M9", 56.16, 52.4],
    ["M9", 77.76, 18.9], ["M9", 77.76, 52.4],
    ["M9", 99.36, 18.9], ["M9", 99.36, 52.4],
    ["M9", 120.96, 18.9], ["M9", 120.96, 52.4],
    ["M9", 142.56, 18.9], ["M9", 142.56, 52.4],
    ["M9", 164.16, 18.9], ["M9", 164.16, 52.4],
    ["M9", 185.76, 18.9], ["M9", 185.76, 52.4],
    ["M9", 207.36, 18.9], ["M9", 207.36, 52.4],
    ["M9", 228.96, 18.9], ["M9", 228.96, 52.4],
    ["M9", 250.56, 18.9], ["M9", 250.56, 52.4],
]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are word-addressed and an access starts in the APB setup phase, so the byte-lane address bits and penable are never read"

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
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset reaches only the first stage of its own reset_sync, which asserts and releases the domain's reset through two flops on the domain's clock"

# coverage: code that no legal input reaches
[[coverage.exclude]]
module = "cfg_regs"
text = ["default: begin"]
reason = "The handshake state is reset to IDLE and every transition names a defined state, so codes 6 and 7 are never entered."

[[coverage.exclude]]
module = "ccsp_arbiter"
text = ["end else if (cfg_write) begin"]
reason = "The configuration clock pulses only for a register write or during reset, so the arm that holds the registers runs only in scan shift."

[[coverage.exclude]]
module = "cmd_gen"
text = ["end else if (schedule_write) begin"]
reason = "The configuration clock pulses only for a pattern or timing write or during reset, so the arm that holds the registers runs only in scan shift."

[[coverage.exclude]]
module = "cmd_gen"
text = ["if (!(issue_column & column_done))"]
reason = "ACT-1 issues only in row-phase cycles and column commands only in the others, so a run's last activate never meets the end of a run."

