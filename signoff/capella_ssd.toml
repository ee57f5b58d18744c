include = "signoff/capella_ssd.limits.toml"
design = "designs/capella_ssd.json"

[files]
synth = "build/capella_ssd/synth.v"
odb = "build/capella_ssd/final.odb"
gds = "build/capella_ssd/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into twenty chains after placement, sixteen of them inside the tiles. The RTL ties the scan outputs low and uses scan_en only at the clock gates."
