include = "signoff/khiva_oc.limits.toml"
design = "design.json"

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
