# Release 1.1: the leakage-recovery ECO on the released block (flow/tench_rld/eco_leakage.tcl), signed off
# against the block's limits with a frozen table that proves that only cell masters changed
include = "signoff/tench_rld_leakage.limits.toml"
design = "design.json"

[files]
synth = "build/tench_rld/1_synth.v"
odb = "build/tench_rld_leakage/6_final.odb"
gds = "build/tench_rld_leakage/6_final.gds"

# Only masters change: every port, pin shape, the outline, each cell's place, the clock tree and the logic
# are the released block's, and so is every shape on every metal and via layer
[frozen]
start = "build/tench_rld/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the leakage ECO swaps LVT cells for their RVT twins of the same size and pins, and nothing else"

# Modes
# scan_en is held low in func.sdc through SCAN_EN, here as in every flow session; the flow repairs the
# shift paths' hold with shift.sdc.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Mutants
# The aclk divider takes aclk_phase by a blocking assignment, so that aclk rises in the same simulation
# step as clk and aclk flops take the clk flops' values from before a shared edge. Yosys writes it back
# as a plain flop, which moves every clk-to-aclk transfer one clk cycle early, so the module stays RTL.
[[mutants.keep]]
module = "tench_clock_reset"
reason = "the divider's blocking assignment sets the order of clk and aclk at a shared edge, which Yosys's netlist loses"

# SRAMs, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after floorplan and stitches eight chains after global placement"

# The AXI clock divider is clocked at the clk root, ahead of the register tree, so that aclk's own
# tree can start from it and stay within its insertion limit. Its D input is the aclk_phase port, which
# the chip retimes beside each instance.
[[timing.offset]]
name = ["u_clock_reset.aclk_divided$_DFF_P_"]
reason = "the aclk divider flop is clocked at the clk root to start the aclk tree; the chip retimes aclk_phase beside each instance (integration notes, Clocks)"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY (interface, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "byte strobes and address bits 1:0 are ignored, since every register is a whole word (interface, AXI4-Lite registers)"

# Power over the full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# Targets of release 1.1 that sign-off measures. The leakage target has its own check (leakage_unswapped).
# Setup at SS at least +20 ps in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

# Hold at FF no worse than release 1.0's (run 20: +5.629 ps func, +4.331 ps shift)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005629

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004331

# Nothing added, removed, moved or rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Every cell that flow/tench_rld/eco_leakage.tcl swaps, and no other, is resized (run 31: 53,768)
[[goal]]
figure = "cells_resized"
min = 53768
max = 53768

# The project's checks on the ECO database, each with one deliberate fault. The RTL's own faults (the
# four-state run, the row bench) are the block's, since the ECO changes no RTL.
[[fault]]
name = "leakage_unswapped"
build = "cp build/tench_rld/6_final.odb build/tench_rld_leakage/6_final.odb"
command = "make --no-print-directory leakage-check-leakage"
says = "check_leakage: FAIL leakage"
needs = ["build/tench_rld/6_final.odb", "build/tench_rld/views/tench_rld_SS.spef", "build/tench_rld_leakage/6_final.odb", "build/tench_rld_leakage/views/tench_rld_SS.spef"]

[[fault]]
name = "moved_chain_pin"
build = "FLOORPLAN_ODB=build/tench_rld_leakage/6_final.odb openroad -exit -no_init tests/faults/move_chain_pin.tcl"
command = "make --no-print-directory leakage-check-floorplan"
says = "FAIL pin_pair: hist_out_data[5]"
needs = ["build/tench_rld_leakage/6_final.odb", "build/tench_rld/reports/synth_stat.txt"]

[[fault]]
name = "slow_clock_leaf"
build = "CLOCK_TREE_ODB=build/tench_rld_leakage/6_final.odb openroad -exit -no_init tests/faults/slow_clock_leaf.tcl"
command = "make --no-print-directory leakage-check-clock-tree"
says = "FAIL skew: aclk"
needs = ["build/tench_rld_leakage/6_final.odb", "build/tench_rld_leakage/views/tench_rld_*.spef"]

[[fault]]
name = "slvt_swap"
build = "VT_MIX_ODB=build/tench_rld_leakage/6_final.odb openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "make --no-print-directory leakage-check-vt-mix"
says = "FAIL slvt:"
needs = ["build/tench_rld_leakage/6_final.odb"]

[[fault]]
name = "open_rl_gate"
build = "python3 tests/faults/open_rl_gate.py build/tench_rld_leakage/6_final.v"
command = "make --no-print-directory leakage-check-power-ratio"
says = "check_power_ratio: FAIL, idle"
needs = ["build/tench_rld_leakage/6_final.v", "build/tench_rld_leakage/6_final.odb", "build/tench_rld_leakage/views/tench_rld_SS.spef"]

[[fault]]
name = "late_view_output"
build = "python3 tests/faults/shift_view_arc.py res_out_valid rising_edge 30 build/tench_rld_leakage/views/tench_rld_SS.lib"
command = "make --no-print-directory leakage-check-liberty"
says = "FAIL res_out_valid output_max"
needs = ["build/tench_rld_leakage/6_final.odb", "build/tench_rld_leakage/views/tench_rld_*.spef", "build/tench_rld_leakage/views/tench_rld_*.lib"]

[[fault]]
name = "late_early_view_output"
build = "python3 tests/faults/shift_view_arc.py res_out_valid rising_edge 15 build/tench_rld_leakage/views/tench_rld_FF_early.lib"
command = "make --no-print-directory leakage-check-liberty"
says = "FAIL res_out_valid output_min"
needs = ["build/tench_rld_leakage/6_final.odb", "build/tench_rld_leakage/views/tench_rld_*.spef", "build/tench_rld_leakage/views/tench_rld_*.lib"]

[[fault]]
name = "late_chain_setup"
build = "python3 tests/faults/shift_view_arc.py hist_in_valid setup_rising 900 build/tench_rld_leakage/views/tench_rld_SS.lib"
command = "make --no-print-directory leakage-check-abutment"
says = "FAIL setup slack"
needs = ["build/tench_rld_leakage/views/tench_rld_SS.lib", "build/tench_rld_leakage/views/tench_rld_FF.lib", "build/tench_rld_leakage/views/tench_rld_FF_early.lib"]
