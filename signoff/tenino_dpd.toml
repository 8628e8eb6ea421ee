include = "signoff/tenino_dpd.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/tenino_dpd/synth/tenino_dpd.v"
def = "build/tenino_dpd/5_final.def"
gds = "build/tenino_dpd/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# supply feed points
# the chip's TopMetal2 straps are taken to cross the block every 100 um, alternating VDD and VSS, and to feed each TopMetal1 strap of their own net where they cross it
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 100.0], ["TopMetal1", 137.08, 100.0], ["TopMetal1", 212.68, 100.0], ["TopMetal1", 288.28, 100.0],
  ["TopMetal1", 363.88, 100.0], ["TopMetal1", 439.48, 100.0], ["TopMetal1", 515.08, 100.0], ["TopMetal1", 590.68, 100.0],
  ["TopMetal1", 666.28, 100.0], ["TopMetal1", 741.88, 100.0], ["TopMetal1", 817.48, 100.0], ["TopMetal1", 893.08, 100.0],
  ["TopMetal1", 968.68, 100.0], ["TopMetal1", 1044.28, 100.0], ["TopMetal1", 1119.88, 100.0], ["TopMetal1", 1195.48, 100.0],
  ["TopMetal1", 1271.08, 100.0], ["TopMetal1", 1346.68, 100.0], ["TopMetal1", 1422.28, 100.0], ["TopMetal1", 1497.88, 100.0],
  ["TopMetal1", 1511.00, 100.0], ["TopMetal1", 1573.48, 100.0], ["TopMetal1", 1649.08, 100.0], ["TopMetal1", 1724.68, 100.0],
  ["TopMetal1", 1800.28, 100.0], ["TopMetal1", 1875.88, 100.0], ["TopMetal1", 1951.48, 100.0], ["TopMetal1", 2027.08, 100.0],
  ["TopMetal1", 2102.68, 100.0], ["TopMetal1", 2178.28, 100.0], ["TopMetal1", 2253.88, 100.0], ["TopMetal1", 2329.48, 100.0],
  ["TopMetal1", 2405.08, 100.0], ["TopMetal1", 2480.68, 100.0], ["TopMetal1", 2556.28, 100.0], ["TopMetal1", 2631.88, 100.0],
  ["TopMetal1", 2707.48, 100.0], ["TopMetal1", 2783.08, 100.0], ["TopMetal1", 2858.68, 100.0], ["TopMetal1", 2934.28, 100.0],
  ["TopMetal1", 3009.88, 100.0], ["TopMetal1", 61.48, 300.0], ["TopMetal1", 137.08, 300.0], ["TopMetal1", 212.68, 300.0],
  ["TopMetal1", 288.28, 300.0], ["TopMetal1", 363.88, 300.0], ["TopMetal1", 439.48, 300.0], ["TopMetal1", 515.08, 300.0],
  ["TopMetal1", 590.68, 300.0], ["TopMetal1", 666.28, 300.0], ["TopMetal1", 741.88, 300.0], ["TopMetal1", 817.48, 300.0],
  ["TopMetal1", 893.08, 300.0], ["TopMetal1", 968.68, 300.0], ["TopMetal1", 1044.28, 300.0], ["TopMetal1", 1119.88, 300.0],
  ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1271.08, 300.0], ["TopMetal1", 1346.68, 300.0], ["TopMetal1", 1422.28, 300.0],
  ["TopMetal1", 1497.88, 300.0], ["TopMetal1", 1573.48, 300.0], ["TopMetal1", 1649.08, 300.0], ["TopMetal1", 1724.68, 300.0],
  ["TopMetal1", 1800.28, 300.0], ["TopMetal1", 1875.88, 300.0], ["TopMetal1", 1951.48, 300.0], ["TopMetal1", 2027.08, 300.0],
  ["TopMetal1", 2102.68, 300.0], ["TopMetal1", 2178.28, 300.0], ["TopMetal1", 2253.88, 300.0], ["TopMetal1", 2329.48, 300.0],
  ["TopMetal1", 2405.08, 300.0], ["TopMetal1", 2480.68, 300.0], ["TopMetal1", 2556.28, 300.0], ["TopMetal1", 2631.88, 300.0],
  ["TopMetal1", 2707.48, 300.0], ["TopMetal1", 2783.08, 300.0], ["TopMetal1", 2858.68, 300.0], ["TopMetal1", 2934.28, 300.0],
  ["TopMetal1", 3009.88, 300.0], ["TopMetal1", 61.48, 500.0], ["TopMetal1", 137.08, 500.0], ["TopMetal1", 212.68, 500.0],
  ["TopMetal1", 288.28, 500.0], ["TopMetal1", 363.88, 500.0], ["TopMetal1", 439.48, 500.0], ["TopMetal1", 515.08, 500.0],
  ["TopMetal1", 590.68, 500.0], ["TopMetal1", 666.28, 500.0], ["TopMetal1", 741.88, 500.0], ["TopMetal1", 817.48, 500.0],
  ["TopMetal1", 893.08, 500.0], ["TopMetal1", 968.68, 500.0], ["TopMetal1", 1044.28, 500.0], ["TopMetal1", 1119.88, 500.0],
  ["TopMetal1", 1195.48, 500.0], ["TopMetal1", 1271.08, 500.0], ["TopMetal1", 1346.68, 500.0], ["TopMetal1", 1422.28, 500.0],
  ["TopMetal1", 1497.88, 500.0], ["TopMetal1", 1573.48, 500.0], ["TopMetal1", 1649.08, 500.0], ["TopMetal1", 1724.68, 500.0],
  ["TopMetal1", 1800.28, 500.0], ["TopMetal1", 1875.88, 500.0], ["TopMetal1", 1951.48, 500.0], ["TopMetal1", 2027.08, 500.0],
  ["TopMetal1", 2102.68, 500.0], ["TopMetal1", 2178.28, 500.0], ["TopMetal1", 2253.88, 500.0], ["TopMetal1", 2329.48, 500.0],
  ["TopMetal1", 2405.08, 500.0], ["TopMetal1", 2480.68, 500.0], ["TopMetal1", 2556.28, 500.0], ["TopMetal1", 2631.88, 500.0],
  ["TopMetal1", 2707.48, 500.0], ["TopMetal1", 2783.08, 500.0], ["TopMetal1", 2858.68, 500.0], ["TopMetal1", 2934.28, 500.0],
  ["TopMetal1", 3009.88, 500.0], ["TopMetal1", 61.48, 700.0], ["TopMetal1", 137.08, 700.0], ["TopMetal1", 212.68, 700.0],
  ["TopMetal1", 288.28, 700.0], ["TopMetal1", 363.88, 700.0], ["TopMetal1", 439.48, 700.0], ["TopMetal1", 462.20, 700.0],
  ["TopMetal1", 515.08, 700.0], ["TopMetal1", 590.68, 700.0], ["TopMetal1", 666.28, 700.0], ["TopMetal1", 741.88, 700.0],
  ["TopMetal1", 817.48, 700.0], ["TopMetal1", 893.08, 700.0], ["TopMetal1", 968.68, 700.0], ["TopMetal1", 1044.28, 700.0],
  ["TopMetal1", 1119.88, 700.0], ["TopMetal1", 1195.48, 700.0], ["TopMetal1", 1271.08, 700.0], ["TopMetal1", 1346.68, 700.0],
  ["TopMetal1", 1422.28, 700.0], ["TopMetal1", 1497.88, 700.0], ["TopMetal1", 1573.48, 700.0], ["TopMetal1", 1649.08, 700.0],
  ["TopMetal1", 1724.68, 700.0], ["TopMetal1", 1800.28, 700.0], ["TopMetal1", 1875.88, 700.0], ["TopMetal1", 1951.48, 700.0],
  ["TopMetal1", 2027.08, 700.0], ["TopMetal1", 2102.68, 700.0], ["TopMetal1", 2178.28, 700.0], ["TopMetal1", 2253.88, 700.0],
  ["TopMetal1", 2329.48, 700.0], ["TopMetal1", 2405.08, 700.0], ["TopMetal1", 2480.68, 700.0], ["TopMetal1", 2556.28, 700.0],
  ["TopMetal1", 2631.88, 700.0], ["TopMetal1", 2707.48, 700.0], ["TopMetal1", 2783.08, 700.0], ["TopMetal1", 2858.68, 700.0],
  ["TopMetal1", 2934.28, 700.0], ["TopMetal1", 3009.88, 700.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 200.0], ["TopMetal1", 99.28, 200.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 250.48, 200.0],
  ["TopMetal1", 326.08, 200.0], ["TopMetal1", 401.68, 200.0], ["TopMetal1", 477.28, 200.0], ["TopMetal1", 552.88, 200.0],
  ["TopMetal1", 628.48, 200.0], ["TopMetal1", 704.08, 200.0], ["TopMetal1", 779.68, 200.0], ["TopMetal1", 855.28, 200.0],
  ["TopMetal1", 930.88, 200.0], ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1157.68, 200.0],
  ["TopMetal1", 1233.28, 200.0], ["TopMetal1", 1308.88, 200.0], ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1460.08, 200.0],
  ["TopMetal1", 1535.68, 200.0], ["TopMetal1", 1611.28, 200.0], ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1762.48, 200.0],
  ["TopMetal1", 1838.08, 200.0], ["TopMetal1", 1913.68, 200.0], ["TopMetal1", 1989.28, 200.0], ["TopMetal1", 2064.88, 200.0],
  ["TopMetal1", 2140.48, 200.0], ["TopMetal1", 2216.08, 200.0], ["TopMetal1", 2291.68, 200.0], ["TopMetal1", 2367.28, 200.0],
  ["TopMetal1", 2442.88, 200.0], ["TopMetal1", 2518.48, 200.0], ["TopMetal1", 2594.08, 200.0], ["TopMetal1", 2669.68, 200.0],
  ["TopMetal1", 2745.28, 200.0], ["TopMetal1", 2820.88, 200.0], ["TopMetal1", 2896.48, 200.0], ["TopMetal1", 2972.08, 200.0],
  ["TopMetal1", 23.68, 400.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 250.48, 400.0],
  ["TopMetal1", 326.08, 400.0], ["TopMetal1", 401.68, 400.0], ["TopMetal1", 477.28, 400.0], ["TopMetal1", 552.88, 400.0],
  ["TopMetal1", 628.48, 400.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 855.28, 400.0],
  ["TopMetal1", 930.88, 400.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1157.68, 400.0],
  ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1308.88, 400.0], ["TopMetal1", 1384.48, 400.0], ["TopMetal1", 1460.08, 400.0],
  ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1686.88, 400.0], ["TopMetal1", 1762.48, 400.0],
  ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1913.68, 400.0], ["TopMetal1", 1989.28, 400.0], ["TopMetal1", 2064.88, 400.0],
  ["TopMetal1", 2140.48, 400.0], ["TopMetal1", 2216.08, 400.0], ["TopMetal1", 2291.68, 400.0], ["TopMetal1", 2367.28, 400.0],
  ["TopMetal1", 2442.88, 400.0], ["TopMetal1", 2518.48, 400.0], ["TopMetal1", 2594.08, 400.0], ["TopMetal1", 2669.68, 400.0],
  ["TopMetal1", 2745.28, 400.0], ["TopMetal1", 2820.88, 400.0], ["TopMetal1", 2896.48, 400.0], ["TopMetal1", 2972.08, 400.0],
  ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0],
  ["TopMetal1", 326.08, 600.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0],
  ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0],
  ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0],
  ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0],
  ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1762.48, 600.0],
  ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1913.68, 600.0], ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 2064.88, 600.0],
  ["TopMetal1", 2140.48, 600.0], ["TopMetal1", 2216.08, 600.0], ["TopMetal1", 2291.68, 600.0], ["TopMetal1", 2367.28, 600.0],
  ["TopMetal1", 2442.88, 600.0], ["TopMetal1", 2518.48, 600.0], ["TopMetal1", 2594.08, 600.0], ["TopMetal1", 2669.68, 600.0],
  ["TopMetal1", 2745.28, 600.0], ["TopMetal1", 2820.88, 600.0], ["TopMetal1", 2896.48, 600.0], ["TopMetal1", 2972.08, 600.0],
]
