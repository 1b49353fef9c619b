include = "signoff/tench_rld.limits.toml"
design = "design.json"

[files]
synth = "build/tench_rld/1_synth.v"
odb = "build/tench_rld/6_final.odb"
gds = "build/tench_rld/6_final.gds"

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

# Floorplan check, with one east chain pin moved off its partner's offset
[[fault]]
name = "moved_chain_pin"
build = "openroad -exit -no_init tests/faults/move_chain_pin.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL pin_pair: hist_out_data[5]"
needs = ["build/tench_rld/3_1_global_place.odb", "build/tench_rld/reports/synth_stat.txt"]

# Own checks of the targets that sign-off does not measure, each with one deliberate fault
[[fault]]
name = "slow_clock_leaf"
build = "openroad -exit -no_init tests/faults/slow_clock_leaf.tcl"
command = "openroad -exit -no_init scripts/check_clock_tree.tcl"
says = "FAIL skew: aclk"
needs = ["build/tench_rld/6_final.odb", "build/tench_rld/views/tench_rld_*.spef"]

[[fault]]
name = "slvt_swap"
build = "openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "openroad -exit -no_init scripts/check_vt_mix.tcl"
says = "FAIL slvt:"
needs = ["build/tench_rld/6_final.odb"]

[[fault]]
name = "open_rl_gate"
build = "python3 tests/faults/open_rl_gate.py"
command = "bash scripts/check_power_ratio.sh"
says = "check_power_ratio: FAIL, idle"
needs = ["build/tench_rld/6_final.v", "build/tench_rld/6_final.odb", "build/tench_rld/views/tench_rld_SS.spef"]

[[fault]]
name = "unreset_result_valid"
build = "bash tests/faults/xcheck_unreset_valid.sh"
command = "bash scripts/four_state_sim.sh"
says = "XCHECK FAIL res_out_valid"

[[fault]]
name = "late_view_output"
build = "python3 tests/faults/shift_view_arc.py res_out_valid rising_edge 30"
command = "openroad -exit -no_init scripts/check_liberty.tcl"
says = "FAIL res_out_valid output_max"
needs = ["build/tench_rld/6_final.odb", "build/tench_rld/views/tench_rld_*.spef", "build/tench_rld/views/tench_rld_*.lib"]

[[fault]]
name = "late_early_view_output"
build = "python3 tests/faults/shift_view_arc.py res_out_valid rising_edge 15 build/tench_rld/views/tench_rld_FF_early.lib"
command = "openroad -exit -no_init scripts/check_liberty.tcl"
says = "FAIL res_out_valid output_min"
needs = ["build/tench_rld/6_final.odb", "build/tench_rld/views/tench_rld_*.spef", "build/tench_rld/views/tench_rld_*.lib"]

[[fault]]
name = "late_chain_setup"
build = "python3 tests/faults/shift_view_arc.py hist_in_valid setup_rising 900"
command = "openroad -exit -no_init scripts/check_abutment.tcl"
says = "FAIL setup slack"
needs = ["build/tench_rld/views/tench_rld_SS.lib", "build/tench_rld/views/tench_rld_FF.lib", "build/tench_rld/views/tench_rld_FF_early.lib"]

[[fault]]
name = "coates_gate_reset"
build = "python3 tests/faults/coates_gate_reset.py"
command = "bash scripts/row_sim.sh"
says = "row_sim: FAIL"
