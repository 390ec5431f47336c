# Fowey-ASU 1.1 GHz speed grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power assumed for the SRAMs in the static drop: the 1.0 GHz figures scaled by the clock
[power.macro_mw]
fakeram_256x64 = 2.75
fakeram_256x128 = 4.4

# clocks: the core at 1.1 GHz; APB and scan shift as in the 1.0 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# functional port budgets: the specification's delays outside the block, which the neighbours keep at 1.1 GHz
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

# the outline of the 1.0 GHz grade, frozen at RTL freeze: the L's bounding box, 191.484 x 176.04 um
[[goal]]
figure = "die_area_um2"
max = 33709

# power on the workload: the 1.0 GHz hand-off's switching power (42.30 mW) at 1.1 GHz with 5% more energy per
# result, its leakage (0.96 mW) and the SRAM figures above (19.8 mW)
[[goal]]
figure = "power_mw"
max = 69.6
