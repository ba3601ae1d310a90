include = "signoff/khiva_part.limits.toml"
design = "designs/khiva_part.json"
patience = 2

[files]
synth = "build/khiva_part/1_synth.v"
odb = "build/khiva_part/6_final.odb"
gds = "build/khiva_part/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched by location after global placement, so the functional comparison holds scan_en low"

[[mode]]
name = "func"
sdc = ["constraints/khiva_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khiva_part.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the top's uniform memory, simulated only where the top's bench runs the partition
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# port budgets of the partition, derived in the plan (section Partition budgets)
[[timing.port]]
name = ["rd_*", "disp_*", "wr_*", "hold_*", "rst_n", "xchg_ret_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["uni_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["opd_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["xchg_out_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports carry no functional data and get the issue ports' budget; in shift mode they get 3 ns of the 10 ns period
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
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
