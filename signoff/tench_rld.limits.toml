# Tench-RLD hardened macro: the specification's limits

kind = "block"
kit = "asap7"

# The first estimate was about 50,000 placed cells, corrected after trial
# synthesis to about 66,000; the ceiling leaves room for synthesis settings.
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 belong to the chip grid.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power and drop at the sign-off corner, each SRAM counted at 1.5 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Clocks
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock pin, driven by the chip's tree
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# AXI4-Lite, from the controller mid-die, on aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Histogram and result chains, from and to the abutting instance
[[timing.port]]
name = ["hist_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Reset and AXI clock phase, both retimed by the chip beside each instance,
# and the scan ports in functional mode
[[timing.port]]
name = ["rst_n", "aclk_phase", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift, against the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Throughput, latency and pass bound, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_point_cycles"
max = 5000

[[goal]]
figure = "bench_max_latency_cycles"
max = 6000

[[goal]]
figure = "bench_max_pass_cycles"
max = 28

# Outline fixed at RTL freeze: a die of 144.774 x 180.900 um (1.25 tall over
# wide, 54% starting utilisation)
[[goal]]
figure = "die_area_um2"
max = 26190
