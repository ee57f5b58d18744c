include = "signoff/ssd_tile.limits.toml"
design = "designs/ssd_tile.json"

[files]
synth = "build/ssd_tile/synth.v"
odb = "build/ssd_tile/final.odb"
gds = "build/ssd_tile/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
