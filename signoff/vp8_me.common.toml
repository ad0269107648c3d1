# ==============================================================================
# vp8_me.common.toml  Sign-off entries that the engine and its revisions share
#                     at both grades
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds the TopMetal1 straps from TopMetal2. Its straps are taken to
# cross the block at a sixth, a half and five sixths of its height, so each
# TopMetal1 strap is fed at three points rather than along its length.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 286.28], ["TopMetal1", 61.48, 856.17], ["TopMetal1", 61.48, 1426.06],
  ["TopMetal1", 137.08, 286.28], ["TopMetal1", 137.08, 856.17], ["TopMetal1", 137.08, 1426.06],
  ["TopMetal1", 212.68, 286.28], ["TopMetal1", 212.68, 856.17], ["TopMetal1", 212.68, 1426.06],
  ["TopMetal1", 288.28, 286.28], ["TopMetal1", 288.28, 856.17], ["TopMetal1", 288.28, 1426.06],
  ["TopMetal1", 363.88, 286.28], ["TopMetal1", 363.88, 856.17], ["TopMetal1", 363.88, 1426.06],
  ["TopMetal1", 439.48, 286.28], ["TopMetal1", 439.48, 856.17], ["TopMetal1", 439.48, 1426.06],
  ["TopMetal1", 515.08, 286.28], ["TopMetal1", 515.08, 856.17], ["TopMetal1", 515.08, 1426.06],
  ["TopMetal1", 590.68, 286.28], ["TopMetal1", 590.68, 856.17], ["TopMetal1", 590.68, 1426.06],
  ["TopMetal1", 666.28, 286.28], ["TopMetal1", 666.28, 856.17], ["TopMetal1", 666.28, 1426.06],
  ["TopMetal1", 741.88, 286.28], ["TopMetal1", 741.88, 856.17], ["TopMetal1", 741.88, 1426.06],
  ["TopMetal1", 817.48, 286.28], ["TopMetal1", 817.48, 856.17], ["TopMetal1", 817.48, 1426.06],
  ["TopMetal1", 893.08, 286.28], ["TopMetal1", 893.08, 856.17], ["TopMetal1", 893.08, 1426.06],
  ["TopMetal1", 968.68, 286.28], ["TopMetal1", 968.68, 856.17], ["TopMetal1", 968.68, 1426.06],
  ["TopMetal1", 1044.28, 286.28], ["TopMetal1", 1044.28, 856.17], ["TopMetal1", 1044.28, 1426.06],
  ["TopMetal1", 1119.88, 286.28], ["TopMetal1", 1119.88, 856.17], ["TopMetal1", 1119.88, 1426.06],
  ["TopMetal1", 1195.48, 286.28], ["TopMetal1", 1195.48, 856.17], ["TopMetal1", 1195.48, 1426.06],
  ["TopMetal1", 1271.08, 286.28], ["TopMetal1", 1271.08, 856.17], ["TopMetal1", 1271.08, 1426.06],
  ["TopMetal1", 1346.68, 286.28], ["TopMetal1", 1346.68, 856.17], ["TopMetal1", 1346.68, 1426.06],
  ["TopMetal1", 1422.28, 286.28], ["TopMetal1", 1422.28, 856.17], ["TopMetal1", 1422.28, 1426.06],
  ["TopMetal1", 1497.88, 286.28], ["TopMetal1", 1497.88, 856.17], ["TopMetal1", 1497.88, 1426.06],
  ["TopMetal1", 1573.48, 286.28], ["TopMetal1", 1573.48, 856.17], ["TopMetal1", 1573.48, 1426.06],
  ["TopMetal1", 1649.08, 286.28], ["TopMetal1", 1649.08, 856.17], ["TopMetal1", 1649.08, 1426.06],
  ["TopMetal1", 1724.68, 286.28], ["TopMetal1", 1724.68, 856.17], ["TopMetal1", 1724.68, 1426.06],
  ["TopMetal1", 1800.28, 286.28], ["TopMetal1", 1800.28, 856.17], ["TopMetal1", 1800.28, 1426.06],
  ["TopMetal1", 1875.88, 286.28], ["TopMetal1", 1875.88, 856.17], ["TopMetal1", 1875.88, 1426.06],
  ["TopMetal1", 1951.48, 286.28], ["TopMetal1", 1951.48, 856.17], ["TopMetal1", 1951.48, 1426.06],
  ["TopMetal1", 2027.08, 286.28], ["TopMetal1", 2027.08, 856.17], ["TopMetal1", 2027.08, 1426.06],
  ["TopMetal1", 2102.68, 286.28], ["TopMetal1", 2102.68, 856.17], ["TopMetal1", 2102.68, 1426.06],
  ["TopMetal1", 2178.28, 286.28], ["TopMetal1", 2178.28, 856.17], ["TopMetal1", 2178.28, 1426.06],
  ["TopMetal1", 2253.88, 286.28], ["TopMetal1", 2253.88, 856.17], ["TopMetal1", 2253.88, 1426.06],
  ["TopMetal1", 2329.48, 286.28], ["TopMetal1", 2329.48, 856.17], ["TopMetal1", 2329.48, 1426.06],
  ["TopMetal1", 2405.08, 286.28], ["TopMetal1", 2405.08, 856.17], ["TopMetal1", 2405.08, 1426.06],
  ["TopMetal1", 2480.68, 286.28], ["TopMetal1", 2480.68, 856.17], ["TopMetal1", 2480.68, 1426.06],
  ["TopMetal1", 2556.28, 286.28], ["TopMetal1", 2556.28, 856.17], ["TopMetal1", 2556.28, 1426.06],
  ["TopMetal1", 2631.88, 286.28], ["TopMetal1", 2631.88, 856.17], ["TopMetal1", 2631.88, 1426.06],
  ["TopMetal1", 2707.48, 286.28], ["TopMetal1", 2707.48, 856.17], ["TopMetal1", 2707.48, 1426.06],
]
sources.VSS = [
  ["TopMetal1", 23.68, 286.28], ["TopMetal1", 23.68, 856.17], ["TopMetal1", 23.68, 1426.06],
  ["TopMetal1", 99.28, 286.28], ["TopMetal1", 99.28, 856.17], ["TopMetal1", 99.28, 1426.06],
  ["TopMetal1", 174.88, 286.28], ["TopMetal1", 174.88, 856.17], ["TopMetal1", 174.88, 1426.06],
  ["TopMetal1", 250.48, 286.28], ["TopMetal1", 250.48, 856.17], ["TopMetal1", 250.48, 1426.06],
  ["TopMetal1", 326.08, 286.28], ["TopMetal1", 326.08, 856.17], ["TopMetal1", 326.08, 1426.06],
  ["TopMetal1", 401.68, 286.28], ["TopMetal1", 401.68, 856.17], ["TopMetal1", 401.68, 1426.06],
  ["TopMetal1", 477.28, 286.28], ["TopMetal1", 477.28, 856.17], ["TopMetal1", 477.28, 1426.06],
  ["TopMetal1", 552.88, 286.28], ["TopMetal1", 552.88, 856.17], ["TopMetal1", 552.88, 1426.06],
  ["TopMetal1", 628.48, 286.28], ["TopMetal1", 628.48, 856.17], ["TopMetal1", 628.48, 1426.06],
  ["TopMetal1", 704.08, 286.28], ["TopMetal1", 704.08, 856.17], ["TopMetal1", 704.08, 1426.06],
  ["TopMetal1", 779.68, 286.28], ["TopMetal1", 779.68, 856.17], ["TopMetal1", 779.68, 1426.06],
  ["TopMetal1", 855.28, 286.28], ["TopMetal1", 855.28, 856.17], ["TopMetal1", 855.28, 1426.06],
  ["TopMetal1", 930.88, 286.28], ["TopMetal1", 930.88, 856.17], ["TopMetal1", 930.88, 1426.06],
  ["TopMetal1", 1006.48, 286.28], ["TopMetal1", 1006.48, 856.17], ["TopMetal1", 1006.48, 1426.06],
  ["TopMetal1", 1082.08, 286.28], ["TopMetal1", 1082.08, 856.17], ["TopMetal1", 1082.08, 1426.06],
  ["TopMetal1", 1157.68, 286.28], ["TopMetal1", 1157.68, 856.17], ["TopMetal1", 1157.68, 1426.06],
  ["TopMetal1", 1233.28, 286.28], ["TopMetal1", 1233.28, 856.17], ["TopMetal1", 1233.28, 1426.06],
  ["TopMetal1", 1308.88, 286.28], ["TopMetal1", 1308.88, 856.17], ["TopMetal1", 1308.88, 1426.06],
  ["TopMetal1", 1384.48, 286.28], ["TopMetal1", 1384.48, 856.17], ["TopMetal1", 1384.48, 1426.06],
  ["TopMetal1", 1460.08, 286.28], ["TopMetal1", 1460.08, 856.17], ["TopMetal1", 1460.08, 1426.06],
  ["TopMetal1", 1535.68, 286.28], ["TopMetal1", 1535.68, 856.17], ["TopMetal1", 1535.68, 1426.06],
  ["TopMetal1", 1611.28, 286.28], ["TopMetal1", 1611.28, 856.17], ["TopMetal1", 1611.28, 1426.06],
  ["TopMetal1", 1686.88, 286.28], ["TopMetal1", 1686.88, 856.17], ["TopMetal1", 1686.88, 1426.06],
  ["TopMetal1", 1762.48, 286.28], ["TopMetal1", 1762.48, 856.17], ["TopMetal1", 1762.48, 1426.06],
  ["TopMetal1", 1838.08, 286.28], ["TopMetal1", 1838.08, 856.17], ["TopMetal1", 1838.08, 1426.06],
  ["TopMetal1", 1913.68, 286.28], ["TopMetal1", 1913.68, 856.17], ["TopMetal1", 1913.68, 1426.06],
  ["TopMetal1", 1989.28, 286.28], ["TopMetal1", 1989.28, 856.17], ["TopMetal1", 1989.28, 1426.06],
  ["TopMetal1", 2064.88, 286.28], ["TopMetal1", 2064.88, 856.17], ["TopMetal1", 2064.88, 1426.06],
  ["TopMetal1", 2140.48, 286.28], ["TopMetal1", 2140.48, 856.17], ["TopMetal1", 2140.48, 1426.06],
  ["TopMetal1", 2216.08, 286.28], ["TopMetal1", 2216.08, 856.17], ["TopMetal1", 2216.08, 1426.06],
  ["TopMetal1", 2291.68, 286.28], ["TopMetal1", 2291.68, 856.17], ["TopMetal1", 2291.68, 1426.06],
  ["TopMetal1", 2367.28, 286.28], ["TopMetal1", 2367.28, 856.17], ["TopMetal1", 2367.28, 1426.06],
  ["TopMetal1", 2442.88, 286.28], ["TopMetal1", 2442.88, 856.17], ["TopMetal1", 2442.88, 1426.06],
  ["TopMetal1", 2518.48, 286.28], ["TopMetal1", 2518.48, 856.17], ["TopMetal1", 2518.48, 1426.06],
  ["TopMetal1", 2594.08, 286.28], ["TopMetal1", 2594.08, 856.17], ["TopMetal1", 2594.08, 1426.06],
  ["TopMetal1", 2669.68, 286.28], ["TopMetal1", 2669.68, 856.17], ["TopMetal1", 2669.68, 1426.06],
]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.u_frame.busy", "u_sequencer.u_frame.cur_dropped", "u_sequencer.u_frame.ref_dropped",
          "u_sequencer.u_frame.window_late", "u_sequencer.u_receiver.config_seen",
          "u_sequencer.u_registers.config_toggle", "u_sequencer.u_registers.start_toggle"]
reason = "command and configuration toggles, their acknowledge and the status flags each enter a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.u_apb_reset.u_sync.second", "u_sequencer.u_core_reset.u_sync.second"]
reason = "each domain's synchronized reset level enters a two-flop synchronizer without reset in the other domain, as its in-reset flag"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through their own synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_registers.config_lambda"]
to     = ["u_sequencer.u_receiver.lambda"]
reason = "held pclk configuration, taken by clk only after the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_registers.start_frame_size"]
to     = ["u_sequencer.u_receiver.height_mb", "u_sequencer.u_receiver.width_mb"]
reason = "held pclk frame size, taken by clk only after the synchronized start toggle"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "scan_mode is held low in functional use; it selects the reset bypass and the clock gates' test enable"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 15, so the upper half of the APB write data is ignored"
