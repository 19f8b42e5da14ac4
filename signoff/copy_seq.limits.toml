# ==============================================================================
# copy_seq.limits.toml
# Sign-off limits of the copy sequencer
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 82,000-instance estimate, since synthesis settings
# alone move the count by about half.
cells = 164000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power at full rate, added to each instance for the drop analysis.
[power.macro_mw]
fakeregfile_128x64 = 1.2
fakeram7_64x256    = 1.8

# ==============================================================================
# Timing
# ==============================================================================

[timing]
max_slew_ns  = 0.090
max_delay_ns = 0.80

# ------------------------------------------------------------------------------
# Clocks by mode: 1.15 GHz and 800 MHz in func, 100 MHz in shift
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.86956
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Port budgets by interface and mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name      = "mmu_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = ["cmd_*", "ntf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ==============================================================================
# Goals from the testbench
# ==============================================================================

# Lines per cycle over the steady-state window, copies of 4 KB and larger.
[[goal]]
figure = "bench_large_read_lpc"
min    = 1.0

[[goal]]
figure = "bench_large_write_lpc"
min    = 1.0

# 256-byte copies at 128-cycle read latency: N_SLOTS / 32 lines per cycle.
[[goal]]
figure = "small_copy_rate_vs_target"
value  = "bench_small_lpc * 32.0 / bench_slots"
min    = 1.0

# Cycles from the last data write response to the release write request.
[[goal]]
figure = "bench_release_latency"
max    = 7

# ==============================================================================
# Outline, fixed at RTL freeze
# ==============================================================================

# Die 296.946 x 197.910 um (3:2, long edge south), placed cells and macros at
# 62% of the core on the frozen RTL.
[[goal]]
figure = "die_area_um2"
min    = 58760
max    = 58780
