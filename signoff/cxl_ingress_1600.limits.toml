# ==============================================================================
# cxl_ingress_1600.limits.toml  Specification limits of the 1.6 GHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 160000          # ceiling: twice the planned 80,000 instances

[limits]
ir_drop_pct = 3.0       # per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Power for the drop analysis
# ------------------------------------------------------------------------------

# Register-file power scaled with the clock from 1.5 and 0.8 mW at 1.41 GHz
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.70
macro_mw.fakeregfile_64x64  = 0.91

# ------------------------------------------------------------------------------
# Clocks, setup uncertainty 3% of the period, hold 8 ps
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_lnk"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.250
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = "clk_io"
modes          = ["func"]
period_ns      = 2.500
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Ingress word and link layer, abutting, 40% of clk_lnk
[[timing.port]]
name      = ["rx_*", "lnk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

# Fabric channels and their ready, 50% of clk_core
[[timing.port]]
name      = "fab*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# io channel to the management complex, 55% of clk_io
[[timing.port]]
name      = "io_*"
modes     = ["func"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.375]

# Every port in scan shift, 50% of clk_scan
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Loads by neighbor, in every mode
[[timing.port]]
name    = ["rx_*", "lnk_*"]
load_ff = 2.0

[[timing.port]]
name    = "fab*"
load_ff = 4.0

[[timing.port]]
name    = "io_*"
load_ff = 10.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals measured by the testbench's workload run
# ------------------------------------------------------------------------------

# Cache and mem throughput, lowest over the bifurcations built, % of one word per link clock
[[goal]]
figure = "bench_cm_rate_pct"
min    = 100

# Uncontended latency from an ingress word to its buffer write, link clocks
[[goal]]
figure = "bench_write_latency_lnk"
max    = 7

# Uncontended latency from the last word of a clean flit to its first fabric beat, core clocks
[[goal]]
figure = "bench_fabric_latency_core"
max    = 6

# ------------------------------------------------------------------------------
# Outline of the 1.41 GHz block, kept so that either grade fits its place
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 32600

# Rectangle, 2:1, long edges west and east
[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.995
max    = 2.005
