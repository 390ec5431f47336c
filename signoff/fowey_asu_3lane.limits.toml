# Fowey-ASU three-lane derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"

# first synthesis at three lanes 67,434 cells; ceiling at twice that
cells = 135000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power assumed for the SRAMs in the static drop
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram_256x128 = 4.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
load_ff = 4

[[timing.port]]
name = ["pw_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads in every mode
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# wide line of four 16-component vertices: at most ceil(64 / lanes) cycles
[[goal]]
figure = "wide_line_rate_excess"
value = "bench_wide_line_cycles - 64 / bench_lanes"
max = 0.67

# descriptor acceptance to first result, without conflicts
[[goal]]
figure = "bench_first_result_latency"
max = 12

# energy per wide line at 1 ns, no more than the two-lane hand-off's (58.071 - 18) mW x 32.00 cycles = 1,282.3 pJ;
# the 18 mW of SRAM figures above is a constant power, so it is left out
[[goal]]
figure = "wide_line_energy_pj"
value = "(power_mw - 18) * bench_wide_line_cycles"
max = 1282.3

# outline frozen at the derivative's RTL freeze: the L's bounding box, 202.824 x 186.84 um
[[goal]]
figure = "die_area_um2"
max = 37896
