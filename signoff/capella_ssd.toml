include = "signoff/capella_ssd.limits.toml"
design = "designs/capella_ssd.json"

[files]
synth = "build/capella_ssd/synth.v"
odb = "build/capella_ssd/final.odb"
gds = "build/capella_ssd/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
