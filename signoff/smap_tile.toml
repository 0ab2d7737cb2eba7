# Burdock-SMAP lane tile, hardened once and placed eight times
include = "signoff/smap_tile.limits.toml"
design = "designs/smap_tile.json"

[files]
synth = "build/smap_tile/synth.v"
odb = "build/smap_tile/final.odb"
gds = "build/smap_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smap_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smap_tile.sdc"]

# Port budgets of the tile, derived in the specification's section on tile budgets
[[timing.port]]
name = ["in_valid", "in_thirteen", "in_groups*", "in_row*"]
modes = ["func"]
input_ns = [0.0, 0.120]

[[timing.port]]
name = "reset"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["out_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# The bench is the top's, with the tile tested where it stands, so the top's SRAM models are named here
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, so the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass; the port keeps the tile's test interface the same as the top's, and only the case analysis of each mode reads it"
