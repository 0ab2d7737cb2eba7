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
hold = { scan_en = 0, test_mode = 0, "smap_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, so the RTL ties scan_out low, and each tile's scan inputs low; the top's chains run through the tiles' chains, whose scan inputs a tile reads only with its scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the stitch stage adds where a scan chain passes from one clock branch to the next. Each takes the last register of the branch that it leaves, on that register's clock, and feeds only the next scan input"

[[coverage.exclude]]
module = "smap_reset_sync"
text = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers for scan only; the functional bench holds it low"

[[coverage.exclude]]
module = "smap_regs"
text = ["default: begin"]
reason = "the access state has five codes in three bits, and no input reaches the other three"

# Clock-domain crossings between clk and cfg_clk, and the asynchronous resets
# The entries name the final netlist's registers, which the check matches against.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each reaching one flop of its synchronizer (catch1, set asynchronously), whose synchronous stages give the port reset and one edge later the logic reset, so assertion and release come from one chain; rst_n is also captured at once on the configuration side, by a two-flop synchronizer cleared asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["req_to_core_reg"]
reason = "register request level into the core, two flops in u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ack_from_core_reg", "core_alive_reg"]
reason = "core acknowledge and core-alive levels into the configuration side, two flops each; core_alive's pair is cleared by rst_n"

[[crossing]]
scheme = "qualified"
from = ["held_addr[*]_reg", "held_we_reg", "held_wdata[*]_reg"]
reason = "request fields held stable from before req_to_core rises until the core has copied them, taken by a clock gate enabled from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["rdata_from_core[*]_reg"]
reason = "read data held stable while the core's acknowledge is high, taken by a clock gate enabled from the acknowledge synchronizer"
