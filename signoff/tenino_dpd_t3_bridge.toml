include = ["signoff/tenino_dpd_t3.limits.toml", "signoff/tenino_dpd_t3_bridge.sources-$feed.toml"]
name = "tenino_dpd_t3-bridge"
design = "bridge/design_t3.json"
patience = 2

[vars]
feed = "chip"
layout = "build/bridge_t3/layout"

[files]
synth = "$layout/synth/tenino_dpd_t3.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# the derivative's release 2.1 takes its first release's place in the chip
[frozen]
start = "build/t3/layout/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip's wires must meet the same pins on the same outline as the derivative's first release"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/mbist/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# seven macros of three kinds: three capture buffers, three tables and the matrix
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode selects the raw reset pins in place of the synchronizers, so that the tester holds the resets steady for the whole shift"

# bridge between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_req"]
reason = "bridge request from the apb side, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_ack"]
reason = "bridge acknowledge from the core, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready"]
reason = "core-ready level, which changes only when the core reset is asserted or released"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_addr", "u_apb.bridge_write", "u_apb.bridge_wdata"]
reason = "request words, loaded before the request rises and held until the acknowledge returns, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata", "u_regs.bridge_err"]
reason = "response words, loaded before the acknowledge rises and held until the request falls, taken by the apb side on the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the mux-scan flops replace the plain ones after the floorplan and the chains are stitched by location after the first global placement"

# inputs that no register needs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_penable"]
reason = "registers are word-aligned and at most 24 bits wide, and every access crosses the bridge for at least two cycles, so the slave answers only in the access phase without reading penable"

[[extra_bench]]
top = "tenino_dpd_mbist_tb"
defines = { DPD_TOP = "tenino_dpd_t3" }
files = ["build/bridge_t3/tb/dpd_tb_pkg.sv", "build/bridge_t3/tb/tenino_dpd_mbist_tb.sv"]
plusargs = ["+memory=0", "+memory=1", "+memory=2", "+memory=3", "+memory=4", "+memory=5", "+memory=6", "+memory=5 +pair=6"]

[[goal]]
figure = "bench_mbist_cycles"
max = 10500
