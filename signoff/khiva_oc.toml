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
