# ==============================================================================
# vp8_me_150.limits.toml  Limits of the engine at its 150 MHz grade
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # twice the 32,000 of the original estimate: a ceiling, not the size target

[limits]
ir_drop_pct = 3                    # per rail, static

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.666             # 150 MHz, the fast grade
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0              # APB, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0              # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "ref_*"                 # reference rows, west, from the adjacent fetch unit
modes    = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name     = "cur_*"                 # current macroblock, west, from the adjacent fetch unit
modes    = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name      = "res_*"                # results, east, to mode decision across a channel
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "apb_*"                # APB3, south, distant fabric
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"               # test ports, held or idle in functional mode
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "*"                    # every port while shifting, from the chip's test logic
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 15.0

# ------------------------------------------------------------------------------
# Throughput and latency from the sustained workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_mb"     # FIGURE cycles_per_mb: mean over whole macroblock rows
max    = 1100

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: first current beat to first result beat
max    = 2400

# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"            # 2,720.5 x 1,709.7 um die from 52% starting utilization, 1.6:1
max    = 4660000
