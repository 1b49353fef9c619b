# Tench-RLD

Tench-RLD is the multi-echo deconvolving denoiser of a long-range lidar processor, hardened on
ASAP7 as one macro at 1.0 GHz. Each instance takes one 1,024-bin histogram every 5,000 cycles on
a 64-bit chain, corrects it for pile-up (Coates), runs eight Richardson-Lucy iterations against a
pulse kernel, and sends the four strongest echoes east on a 32-bit result chain. A 500 MHz
AXI4-Lite slave loads the kernel table. The chip abuts eight copies west to east.

![Routed layout, run 16](runs/route.png)

## Status

Release 1.1 is **signed off** at commit cf0b162. It is release 1.0's block with lower leakage: a
scripted ECO (flow/tench_rld/eco_leakage.tcl) swaps 53,419 LVT logic cells of release 1.0's routed
database for their RVT twins, where setup at SS keeps a 25 ps guard, and changes nothing else.
Standard-cell leakage at SS falls from 0.7181 to 0.2626 mW, 63.4% less (target: at least 40%).
Its release run (run 27 of the run records) was one `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of that commit, into an empty build folder, in 4 h 2 min. It rebuilt the block and the
ECO, and both configurations printed SIGNOFF PASS under the release bars (block 30 passed; ECO 31
passed, with frozen 26 of 26 and record 21 of 21), with every project check passing on both
databases. A byte comparison with run 25's build found 48 of 49 files equal; the block's functional
view SDC has the same lines with two pairs of SRAM derate lines in the other order, which stays
listed as a miss of that check (Tench-RLD runs, "Run 27: the release run of release 1.1"). The
release notes (Tench-RLD release notes, Release 1.1) give the figures before and after and how to
rebuild the views. Commits after cf0b162 change records, documents and tests/proofs only, none of
which the build or the checks read.

Release 1.0 is **signed off** at commit 1851640. Its release run (run 20 of the run records) was
one `make signoff SIGNOFF_ARGS=--release` in a fresh clone of that commit, into an empty build
folder. It rebuilt the block to GDS with both ECO rounds, wrote every view, and printed SIGNOFF
PASS under the release bars (30 passed; not applicable: frozen, antenna, rebuilt, levels), with
every project check passing. The commits after it leave the block's RTL, testbench, vectors,
constraints, flow scripts and checks as they were, so `make` still builds release 1.0's databases
(run 25 rebuilt them in an empty folder; the block configuration printed SIGNOFF PASS on them and
its 19 recorded figures equal run 20's, while run 20's files, lost with the previous machine, could
not be compared byte for byte).

The RTL is frozen and the outline fixed (plan, "Floorplan"). The block is routed to GDS with no
router violation. Its final database is run 14's routed block after two scripted ECO rounds
(flow/tench_rld/eco_close.tcl, flow/tench_rld/eco_second.tcl): hold at FF, the clock leaves that
sat far from their sinks, and a port buffer and a repeater on scan_mode. Sign-off reads the block
flat; flat timing across a hierarchy does not apply, since the block is one level.

### Release 1.1 targets (run 27, its release run)

Run 27's figures on the ECO database: sign-off's under the release bars and the project's checks
from `make signoff-checks-leakage`, both in the release run. They equal run 25's, whose record the
release run compared. Each release 1.0 target below holds on the ECO database too, with the figures
given here where they moved.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Standard-cell leakage at SS, func mode | at least 40% below release 1.0 | 0.2626 mW against 0.7181 mW, 63.4% less | check_leakage, run 27 |
| Setup WNS at SS, every mode | at least +20 ps | +25.1 ps (func), +4,852.9 ps (shift) | sign-off goals, run 27 |
| Hold WNS at FF, every mode | no worse than release 1.0 (+5.6 func, +4.3 shift) | +8.6 ps (func), +8.6 ps (shift) | sign-off goals, run 27 |
| Only masters change | 0 added, removed, moved, rerouted | 0, 0, 0, 0; 53,419 cells resized; every metal and via layer unchanged | sign-off frozen, run 27 |
| Clock insertion, skew (clk, aclk) at SS | 350 / 420 ps, 80 ps | 297.9, 325.9 ps; 53.8, 12.7 ps | check_clock_tree, run 27 |
| Clock pin slew at TT | 60 ps | 54.6 ps | sign-off clocks, run 27 |
| Data slew at every corner | 320 ps | 308.9 ps at SS | sign-off electrical, run 27 |
| Idle over full-load cell power | at most 15% | 9.7% (1.308 of 13.480 mW) | check_power_ratio, run 27 |
| Static IR drop per rail | 3% | 0.52% (VDD), 0.34% (VSS) | sign-off ir, run 27 |
| SLVT share | at most 32% | 0.14% | check_vt_mix, run 27 |
| Liberty models SS, TT, FF, rebuilt from the ECO database | within 10 ps | within 1.0 ps on 620 arcs a corner | check_liberty, run 27 |
| Chain hops between abutting copies | met | setup +154.4 ps (SS), hold +90.5 ps (FF, early view) | check_abutment, run 27 |
| Outline, pin pairs, scan | as release 1.0 | 10 of 10 floorplan checks, 99 of 99 pairs; shift simulation of the ECO netlist passes 7,116 bits | check_floorplan, shift_sim, run 27 |
| Four-state outputs after reset | none unknown | none in 400 cycles | four_state_sim, run 27 |
| Whole-block power, SRAMs at 1.5 mW each | -- | 28.84 mW (release 1.0: 29.94 mW) | sign-off power, run 27 |

### Release 1.0 targets (run 20, its release run)

Run 20's databases and views are byte for byte those of run 16 (the GDS, SPEF and SDC apart from
the dates in their headers), so the sign-off figures equal run 16's (runs/signoff.rst). Open
items are listed under the table.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, OCV 5%, 30 ps uncertainty | 1.0 GHz | setup WNS +35.4 ps, every mode and corner | sign-off, run 20 |
| Hold, every mode and corner | met | +4.3 ps (shift, FF); +5.6 ps (func, FF) | sign-off, run 20 |
| AXI4-Lite clock, divided from clk | 500 MHz | met in the same run | sign-off, run 20 |
| Point throughput | at most 5,000 cycles | 4,311 cycles | sign-off goals, bench, run 20 |
| Point latency at the rated rate | at most 6,000 cycles | 5,104 cycles | sign-off goals, bench, run 20 |
| Estimate pass | at most 28 cycles | 25 cycles | sign-off goals, bench, run 20 |
| Outline | 1.25 tall over wide | 1.2495 (144.774 x 180.900 um, 26,190 um2) | check_floorplan, run 20 |
| Starting utilisation | 54% | 54.02% | check_floorplan, run 20 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing, run 20 |
| Routing and DRC | clean | 0 router violations; sign-off routing, DRC and LVS pass | sign-off, run 20 |
| East pins at their west partners' offsets | exact | 99 of 99 pairs | check_floorplan, run 20 |
| Chain hops between abutting copies | met | setup +229.2 ps (SS), hold +74.7 ps (FF, early view) | check_abutment, run 20 |
| Scan | full scan, eight chains | 7,100 SDFH flops, chains of 887 and 888; shift simulation of 7,116 bits passes | check_floorplan, shift_sim, run 20 |
| Clock insertion delay (clk, aclk) | 350 ps, 420 ps | 297.9 ps, 326.0 ps at SS | check_clock_tree, run 20 |
| Clock skew (clk, aclk) | 80 ps | 53.8 ps, 12.8 ps at SS | check_clock_tree, run 20 |
| Clock pin slew at TT | 60 ps | 54.9 ps | sign-off clocks, run 20 |
| Data slew at every corner | 320 ps | 269 ps at SS | sign-off electrical, run 20 |
| SLVT share | at most 32% | 0.14% | check_vt_mix, run 20 |
| Idle over full-load cell power | at most 15% | 13.5% (1.968 of 14.580 mW) | check_power_ratio, run 20 |
| Static IR drop per rail | 3% | 0.54% (VDD), 0.34% (VSS), fed over the 13 M7 pin shapes of each | sign-off ir, run 20 |
| Liberty models SS, TT, FF | within 10 ps | 620 arcs a corner, each within 1 ps: setup and hold, latest output (late views) and earliest output (early views), worst +0.8 ps (earliest output, SS) | check_liberty, run 20 |
| Four-state outputs after reset | none unknown | none in 400 cycles | four_state_sim, run 20 |
| Planned size | about 50,000 cells | 65,590 placed cells besides taps; plan corrected to 66,000 | run 9 |

The testbench passes all eleven runs on the RTL, and the row bench (scripts/row_sim.sh) passes with
three chained instances. Coverage is 99.7% of lines and 99.4% of branches (run 20). Mutants: 28 of
30 and 20 of 20 control mutants are caught in the default draw, and 29 of 30 and 20 of 20 in the
second draw (--seed 1, run 18, with the vectors added after it); run 20 gave the default draw's
figures again. Survivor 28 changes nothing observable: a pdr proof of the picker against it holds
(tests/proofs/run.sh). Survivor 30 of the default draw and survivor 15 of the second only keep the
RL clock running in idle. No port shows that, and sign-off's bench may not look inside the block, so
the design's own bench cannot catch them; the row bench, which counts the gated clock's edges in
idle, does. A proof by k-induction (tests/proofs/run.sh, 1,071 s for the three survivors and two
controls) shows that neither changes any output of the block, so every survivor of both draws is
either caught or proved equivalent (Tench-RLD runs, "Survivor proofs"). The bench's vectors now hit
exact ties, with even and odd quotients, at every rounding point of the model in both lanes. Ties
inside the reciprocal and the log interpolation are not targeted.

Known weaknesses of the checks: sign-off's DRC samples 57 of the die's 285 windows a draw (two
draws so far, both clean in the judged rules), and ASAP7 has no LVS deck, so LVS traces metal to
the cells' pins without extracting devices. The SRAMs are empty cells in the GDS with typical
timing views only. Idle power of the whole block, SRAMs included, is not measured. The functional
view SDC is not stable byte for byte, because OpenSTA's write_sdc puts the SRAM masters' derate
lines in an order that changes between runs (run 27).

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; tench_rld is the top |
| models/ | simulation models of the two SRAM macros |
| model/ | bit-exact Python reference model, its tests, the table and vector generators |
| tests/cases/ | vectors written by model/gen_cases.py |
| tb/ | top-level testbench, kit-cell models for the project's own simulations, and the pending list (tb/pending, empty) |
| constraints/ | SDC of the func and shift modes |
| flow/ | Tcl flow library (flow/lib) and the block's stage scripts (flow/tench_rld) |
| scripts/ | the project's own checks and the layout renderer |
| signoff/ | sign-off configurations of the block and the leakage ECO, with the specification's limits |
| doc/ | specification, interface, integration notes, design review and release notes (reStructuredText) |
| runs/ | run table, run records, report excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD 26Q2,
OpenSTA, Yosys 0.69 with read_slang, Verilator 5.046, Icarus 13, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/tench_rld.toml` (release 1.0) and
`signoff run signoff/tench_rld_leakage.toml` (release 1.1) counts as signed off. Python 3.11 with pytest runs the model's tests.

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs the
model's tests, `signoff run --only lock,design,bench,coverage,mutants`, the lock and design groups
of the leakage ECO's configuration, the row bench of three instances, the flow through global
placement, `signoff run --early` on the placed database and the floorplan check.

`make` builds every stage from the committed files into `build/tench_rld` (a stage reruns only
when the content of its inputs changes): synthesis, floorplan, placement, the clock tree in four
steps, global and detailed routing, the two ECO rounds (eco, eco_spef, eco_second), the final
database and GDS, the views (one corner a session) and the shift simulation. OpenROAD runs at 8
threads, and at that count a rebuild repeats the databases byte for byte (runs 17 and 19). `make
signoff` runs the whole sign-off and the project's own checks on the result, side by side, and
`make signoff SIGNOFF_ARGS=--release` applies the release bars. In run 19 the build took 4 h 13 min on 15 cores, most
of it in the three detailed routes (route 70 min, each ECO round about 65); run 25 took 2 h 25 min
for the block and the leakage ECO together.

Release 1.1 adds the leakage ECO (flow/tench_rld/eco_leakage.tcl) on the block's final database,
into `build/tench_rld_leakage`: `make leakage` builds its database, GDS, views and shift
simulation, and `make handoff` builds release 1.1's views (`make handoff-1.0` builds release 1.0's).
`make signoff` signs off both configurations, signoff/tench_rld.toml and
signoff/tench_rld_leakage.toml, and runs the project's checks on both databases. `make checksums`
writes SHA-256 sums of both builds' databases, layouts and views (dates left out), and
`CHECKSUMS_REF=runs/excerpts/run25_checksums.txt` compares them with run 25's.
