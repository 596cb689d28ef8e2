# ----------------------------------------------------------------------------
# yaffle_roc.limits.toml  Specification limits of the Yaffle-ROC die
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 83000                        # trial synthesis; its bound of 124,500 holds the 111,176 of release 1.1

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3                      # one level, so the whole budget

[routing]
top_layer        = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"       # grid on TopMetal1 and TopMetal2

[decks]
density = true                       # the die is filled

[timing]
max_delay_ns = 10                    # crossings and asynchronous inputs: one core period

# ----------------------------------------------------------------------------
# Clocks, by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["link0_clk", "link1_clk", "link2_clk", "link3_clk"]
modes          = ["func", "mbist"]
period_ns      = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "spi_clk"
modes          = ["func", "mbist"]
period_ns      = 100
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "fe_clk"
modes          = ["func", "mbist"]
period_ns      = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "olink_clk"
modes          = ["func", "mbist"]
period_ns      = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------------
# Ports, by interface
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["link*_data*", "link*_frame"]
modes      = ["func", "mbist"]
input_ns   = [1.0, 4.5]              # valid 4.5 ns after each forwarded edge, 1.0 ns hold
both_edges = true
against    = "pin"

[[timing.port]]
name       = ["olink_data*", "olink_frame"]
modes      = ["func", "mbist"]
output_ns  = [0.0, 4.5]              # to the forwarded olink_clk
load_ff    = 10000
against    = "pin"

[[timing.port]]
name       = "fe_*"
modes      = ["func", "mbist"]
output_ns  = [0.0, 8.0]              # 12 ns clock-to-out of a 20 ns fe_clk period
against    = "pin"

[[timing.port]]
name       = ["spi_mosi", "spi_cs_n"]
modes      = ["func", "mbist"]
input_ns   = [0.0, 50.0]             # half the SPI period
against    = "pin"

[[timing.port]]
name       = "spi_miso"
modes      = ["func", "mbist"]
output_ns  = [0.0, 50.0]             # half the SPI period
against    = "pin"

[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 10000                   # module flex

# ----------------------------------------------------------------------------
# Throughput and BIST
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_drain_cycles"        # FIGURE drain_cycles: four full hit buffers
max    = 2599

[[goal]]
figure = "bench_mbist_cycles"        # FIGURE mbist_cycles: March over all ten macros
max    = 39999

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# The 52% outline of the RTL frozen for release 1.1 (ACC_COUNT 12): a
# 2,679.36 x 2,680.02 um core in a 3,403 um square die
[[goal]]
figure = "die_area_um2"
max    = 11581000                    # 3,403 um square, under 0.1 um of rounding
