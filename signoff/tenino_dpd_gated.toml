include = ["signoff/tenino_dpd.limits.toml", "signoff/tenino_dpd.sources-$feed.toml"]
name = "tenino_dpd-gated"
design = "gated/design.json"
patience = 2

[vars]
feed = "chip"
layout = "build/gated/layout"

[files]
synth = "$layout/synth/tenino_dpd.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# release 2.0 is built again from rtl, and takes release 1.3's place in the chip
[frozen]
start = "build/capture_clear/layout/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 drops into release 1.3's slot, so the chip's wires must meet the same pins on the same outline"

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
files = ["build/gated/tb/dpd_tb_pkg.sv", "build/gated/tb/tenino_dpd_mbist_tb.sv"]
plusargs = ["+memory=0", "+memory=1", "+memory=2", "+memory=3", "+memory=4", "+memory=5"]

[[goal]]
figure = "bench_mbist_cycles"
max = 10500

# recovery goals from the measurement of the baseline (record 020): 699,812 um2 and 29.847 mW at the workload
# the estimate is 33,366 um2 and 7.480 mW; area keeps half of it, since the hold-logic count includes data logic merged into
# the same cells and the flow's repair moves the cell area by up to 1%; power keeps 60%, since the new gated branches'
# buffers and wires are counted as one buffer a gate
[[goal]]
figure = "cell_area_um2"
max = 683100

[[goal]]
figure = "power_mw"
max = 25.36
