include = ["signoff/tenino_dpd.limits.toml", "signoff/tenino_dpd.sources-$feed.toml"]
name = "tenino_dpd-bridge"
design = "bridge/design.json"
patience = 2

[vars]
feed = "chip"
layout = "build/bridge/layout"

[files]
synth = "$layout/synth/tenino_dpd.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# release 2.1 is built again from rtl, and takes release 2.0's place in the chip
[frozen]
start = "build/gated/layout/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 drops into release 2.0's slot, which is release 1.3's, so the chip's wires must meet the same pins on the same outline"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/mbist/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[coverage.exclude]]
module = "dpd_fit_engine"
text = ["default: entry = {B_BUBBLE, 2'd0};"]
reason = "the basis step counts from 0 to BASIS_LEN - 1 and each of those values has its own item, so the default of the TAPS = 2 schedule is never selected"

[[extra_bench]]
top = "tenino_dpd_mbist_tb"
files = ["build/bridge/tb/dpd_tb_pkg.sv", "build/bridge/tb/tenino_dpd_mbist_tb.sv"]
plusargs = ["+memory=0", "+memory=1", "+memory=2", "+memory=3", "+memory=4", "+memory=5"]

[[goal]]
figure = "bench_mbist_cycles"
max = 10500

# release 2.0's recovery goals (record 020), which the bridge change keeps
[[goal]]
figure = "cell_area_um2"
max = 683100

[[goal]]
figure = "power_mw"
max = 25.36
