# Burdock-SMAP top level, with eight lane tiles and 17 SRAM macros
include = "signoff/smap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/smap/synth.v"
odb = "build/smap/final.odb"
gds = "build/smap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smap.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "smap_tile"
lef = "build/smap_tile/abstract/smap_tile.lef"
gds = "build/smap_tile/final.gds"
lib = { slow = "build/smap_tile/abstract/smap_tile.slow.lib", typical = "build/smap_tile/abstract/smap_tile.typical.lib", fast = "build/smap_tile/abstract/smap_tile.fast.lib" }
model = ["rtl/smap_pkg.sv", "rtl/smap_clock_gate.sv", "rtl/smap_lane.sv", "rtl/smap_tile.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, so the RTL ties scan_out low"

[[coverage.exclude]]
module = "smap_reset_sync"
text = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers for scan only; the functional bench holds it low"
