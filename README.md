# Tench-RLD

Tench-RLD is the multi-echo deconvolving denoiser of a long-range lidar processor, hardened on
ASAP7 as one macro at 1.0 GHz. Each instance takes one 1,024-bin histogram every 5,000 cycles on
a 64-bit chain, corrects it for pile-up (Coates), runs eight Richardson-Lucy iterations against a
pulse kernel, and sends the four strongest echoes east on a 32-bit result chain. A 500 MHz
AXI4-Lite slave loads the kernel table. The chip abuts eight copies west to east.

![Routed layout, run 14](runs/route.png)

## Status

The block is **not signed off**. The RTL is frozen and the outline fixed (plan, "Floorplan"). The
full-size block is routed to GDS with no router violation, and a whole `signoff run` of it (run 14,
both modes, every group) passed every check but three timing items, which signoff/pending lists:
hold at FF (8.8 ps at most), the slew of the clock select's control net, and the clock slew at TT
of one leaf. The closing ECO (run 15, flow/tench_rld/eco_close.tcl) fixed the clock slew and brought
hold to one endpoint at -0.3 ps, but moved the control net's slew onto the scan_mode port net; it
has had sign-off's timing group only.
The figures below come from commit 0b7b187's scripts on run 14's database (runs/README.rst,
runs/signoff.rst), with the placed netlist of run 9, which sign-off's rtl check proves equal to the
frozen RTL. Flat timing across a hierarchy does not apply, since the block is one level.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, OCV 5%, 30 ps uncertainty | 1.0 GHz | setup WNS +42.1 ps, every mode and corner | sign-off, run 14 |
| Hold, every mode and corner | met | FF -8.8 ps (8 endpoints); after the ECO -0.3 ps (1) | sign-off, runs 14 and 15; open |
| AXI4-Lite clock, divided from clk | 500 MHz | met in the same run | sign-off, run 14 |
| Point throughput | at most 5,000 cycles | 4,311 cycles | sign-off goals, bench |
| Point latency at the rated rate | at most 6,000 cycles | 5,104 cycles | sign-off goals, bench |
| Estimate pass | at most 28 cycles | 25 cycles | sign-off goals, bench |
| Outline | 1.25 tall over wide | 1.2495 (144.774 x 180.900 um, 26,190 um2) | check_floorplan, run 14 |
| Starting utilisation | 54% | 54.02% | check_floorplan, run 14 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing, run 14 |
| Routing and DRC | clean | 0 router violations; sign-off routing, DRC and LVS pass | sign-off, run 14 |
| East pins at their west partners' offsets | exact | 99 of 99 pairs | check_floorplan, run 14 |
| Chain hops between abutting copies | met | setup +239 ps (SS), hold +70 ps (FF) | check_abutment, run 14 views |
| Scan | full scan, eight chains | 7,100 SDFH flops, chains of 887 and 888; shift simulation of 7,116 bits passes | check_floorplan, shift_sim, run 14 |
| Clock insertion delay (clk, aclk) | 350 ps, 420 ps | 299.4 ps, 327.6 ps at SS | check_clock_tree, run 14 |
| Clock skew (clk, aclk) | 80 ps | 57.7 ps, 13.5 ps at SS | check_clock_tree, run 14 |
| Clock pin slew at TT | 60 ps | 70.8 ps on 13 pins of one leaf; within the limit after the ECO | sign-off clocks, runs 14 and 15 |
| SLVT share | at most 32% | 0.14% | check_vt_mix, run 14 |
| Idle over full-load cell power | at most 15% | 13.5% (1.968 of 14.580 mW) | check_power_ratio, run 14 (sign-off's clean copy) |
| Static IR drop per rail | 3% | passes on both rails (static, fed over the 13 M7 pin shapes of each) | sign-off ir, run 14 |
| Liberty models SS, TT, FF | within 10 ps | 476 arcs a corner, all within 1 ps on setup, hold and output delay | check_liberty, run 14 |
| Four-state outputs after reset | none unknown | none in 400 cycles | four_state_sim |
| Planned size | about 50,000 cells | 65,590 placed cells besides taps; plan corrected to 66,000 | run 9 |

The testbench passes all eleven runs on the RTL, and the row bench (scripts/row_sim.sh) passes with
three chained instances. Coverage is 99.7% of lines and 99.4% of branches. Mutants: 28 of 30 and 20
of 20 control mutants are caught. Survivor 28 changes nothing observable (a PDR proof of the picker
against it holds); survivor 30 only keeps the RL clock running in idle, which no port shows, and
the row bench catches it but sign-off's bench does not. The leakage step (eco_leakage.tcl) is
written but has run only on a global-routed stand-in, so it is not in the chain to final.

`make signoff` (a rebuild from a clean checkout to GDS, the command and the project's checks) has
not been run to the end: run 14 was built stage by stage with the committed scripts from run 9's
placement, and the closing ECO's database has not had a whole sign-off run.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; tench_rld is the top |
| models/ | simulation models of the two SRAM macros |
| model/ | bit-exact Python reference model, its tests, the table and vector generators |
| tests/cases/ | vectors written by model/gen_cases.py |
| tb/ | top-level testbench and kit-cell models for the project's own simulations |
| constraints/ | SDC of the func and shift modes |
| flow/ | Tcl flow library (flow/lib) and the block's stage scripts (flow/tench_rld) |
| scripts/ | the project's own checks and the layout renderer |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | run table, run records, report excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD 26Q2,
OpenSTA, Yosys 0.69 with read_slang, Verilator 5.046, Icarus 13, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/tench_rld.toml`
counts as signed off. Python 3.11 with pytest runs the model's tests.

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs the
model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the row bench of three
instances, the flow through global placement, `signoff run --early` on the placed database and
the floorplan check.

`make` builds every stage from the committed files into `build/tench_rld` (a stage reruns only
when the content of its inputs changes); `make signoff` runs the whole sign-off and the
project's own checks on the result.
