# Antisana-SRSTrack sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# planned size, corrected after the first synthesis at four lanes, is about
# 64,000 cells; this is a ceiling of twice that
cells = 128000

[limits]
ir_drop_pct = 2.5

# ----------------------------------------------------------------------------
# Clocks: core at 1.41 GHz, fabric at 500 MHz, both at 200 MHz in scan shift
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "ahb_hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "ahb_hclk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.060]

# ----------------------------------------------------------------------------
# Port budgets in functional mode
# ----------------------------------------------------------------------------

# estimator abuts
[[timing.port]]
name      = ["ingress_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

# weight engine beyond a channel
[[timing.port]]
name      = ["egress_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# distant timing unit
[[timing.port]]
name      = ["slot_strobe"]
modes     = ["func"]
input_ns  = [0.0, 0.390]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# ----------------------------------------------------------------------------
# Layers and supply
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimates for the IR-drop analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 1.2

# ----------------------------------------------------------------------------
# Throughput at four lanes
# ----------------------------------------------------------------------------

# slot strobe sampled to the walk's last egress beat
[[goal]]
figure = "bench_walk_cycles"
max    = 2080

# 1,024 distinct estimates accepted back to back
[[goal]]
figure = "bench_ingress_cycles"
max    = 2080

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# 3:2 core at 62% starting utilization of the frozen netlist's cells and
# macros, with its margin: a die of 241.49 by 162.54 um
[[goal]]
figure = "die_area_um2"
max    = 39260
