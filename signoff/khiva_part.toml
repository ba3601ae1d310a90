include = "signoff/khiva_part.limits.toml"
design = "designs/khiva_part.json"

[files]
synth = "build/khiva_part/1_synth.v"
odb = "build/khiva_part/6_final.odb"
gds = "build/khiva_part/6_final.gds"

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
