include = "signoff/khiva_oc.limits.toml"
design = "design.json"
# flat with its four partitions the top is about 215,000 cells, more than the stock time-outs allow for
patience = 3

[vars]
part = "build/khiva_part"

[files]
synth = "build/khiva_oc/1_synth.v"
odb = "build/khiva_oc/6_final.odb"
gds = "build/khiva_oc/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched by location after global placement, so the functional comparison holds scan_en low"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB registers are word aligned and the interface ignores address bits 1:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.ack"]
reason = "request and acknowledge of the four-phase handshake between pclk and clk, each through a two-flop oc_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "presetn drives only the clears of the pclk side's reset synchronizer u_prst_sync, which asserts at once and releases on its second edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n drives only the clears of two reset synchronizers, u_rst_sync on the clk side and u_apb_regs.u_core_sync on the pclk side, which assert at once and release on their second edge"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.ready_flag"]
reason = "the core's ready flag clears the pclk side's ready synchronizer at once, so that even the shortest core reset is seen, and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command", "u_apb_regs.command_write", "u_apb_regs.command_clear", "u_apb_regs.command_address", "u_apb_regs.command_high", "u_apb_regs.command_low"]
reason = "loaded by the pclk side at the edge where req rises, cleared by no reset and held while req is high, and captured on the clk side at start, which follows the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response"]
reason = "held by the clk side while ack is high, and captured on the pclk side once the synchronized ack is seen"

[[mode]]
name = "func"
sdc = ["constraints/khiva_oc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khiva_oc.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "khiva_part"
lef = "$part/abstract/khiva_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/abstract/khiva_part.ss.lib", typical = "$part/abstract/khiva_part.tt.lib", fast = "$part/abstract/khiva_part.ff.lib" }

# shift mode keeps the functional port delays, so the same budgets hold there
[[timing.port]]
name = ["iss_*", "ldret_in_*", "ldret_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["opd_*"]
modes = ["shift"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wb_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports carry no functional data and get the issue ports' budget; in shift mode they get a quarter of the 10 ns period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks and the asynchronous resets, which set_max_delay bounds
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
