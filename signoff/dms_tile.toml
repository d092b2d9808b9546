# dms_tile: the hardened logic tile, tested where it stands in the top's bench
include = "signoff/dms_tile.limits.toml"
design = "designs/dms_tile.json"

[files]
synth = "build/dms_tile/synth/dms_tile.synth.v"
odb = "build/dms_tile/final/dms_tile.odb"
gds = "build/dms_tile/final/dms_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched in the flow after global placement; the RTL ties scan_out to registers"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
