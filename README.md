# Tench-RLD

Tench-RLD is the multi-echo deconvolving denoiser of a long-range lidar processor, hardened on
ASAP7 as one macro at 1.0 GHz. Each instance takes one 1,024-bin histogram every 5,000 cycles on
a 64-bit chain, corrects it for pile-up (Coates), runs eight Richardson-Lucy iterations against a
pulse kernel, and sends the four strongest echoes east on a 32-bit result chain. A 500 MHz
AXI4-Lite slave loads the kernel table. The chip abuts eight copies west to east.

![Routed layout, run 31 (release 1.2's block)](runs/route.png)

## Status

Release 1.2 is the block with the reset repairs of the interface specification (sections Reset,
Result chain and Requests during a reset), with release 1.1's outline, pins, flow, ECO rounds and
leakage ECO. The block takes a reset only at an aclk edge, at which the AXI slave samples rst_n
itself and stops, so no request is accepted at an edge at which the clk logic is in reset, whatever
the aclk phase at which rst_n falls, and every request that was open is answered. The result hop
takes no word at the reset edge and sends a reset word after every reset, on which the collector
drops every partial packet, and the RTL's aclk changes in the same simulation step as clk
(Tench-RLD release notes, Release 1.2). The RTL, testbench and interface are release 1.2's from
commit 0b69cbb on. The figures below come from run 31, which built the files of commit 340c019,
and its sign-off ran with the configuration of commit 68415ac.

Release 1.2 is **not signed off**. Run 31 built the block from synthesis to its final database, GDS
and views, and the leakage ECO on it, which is release 1.2's database. One `make signoff
SIGNOFF_ARGS=--record` ran both sign-off configurations and the project's checks on both databases.
The ECO configuration failed there on one goal only, its resized-cell count, which still held run
30's 54,483 where the ECO swapped 53,768 cells. The goal was set to the ECO's count and that
sign-off ran again alone with the same arguments. A second run of both configurations at commit
1953af9 without --record then passed record (23 of 23 figures within 2% of runs/signoff.csv) and
ended like the first (runs/excerpts/run31_make_signoff.txt). Both configurations end **SIGNOFF
OPEN**, the block with 28 checks passed and the ECO with 30, and every failure is a row of
tb/pending:

- gatesim, both configurations ('tool:'). Sign-off's gatesim writes the aclk divider as a
  nonblocking assignment without delay, so aclk rises after the clk flops have changed, and the three
  runs that reset the block in operation fail at the bench's reset checks on both netlists (`read
  accepted at R+22`, that is E+6, where the RTL gives E+7 or E+8). The project's
  scripts/gate_sim.sh stands in and passes 44 of 44 runs on the synthesized netlist, the block's
  final netlist and the ECO's.
- check_power_ratio on the block database before its leakage ECO: 15.5% (idle 2.008 of 12.920 mW
  at the rated load), over the 15% limit, and with it the fault open_rl_gate, whose check fails
  without the fault. On the ECO database, the release's, the check passes at 11.4%.

### Release 1.2 targets (run 31)

Sign-off's figures from run 31's sign-off and the project's checks from the same `make signoff`,
on the ECO database (the release) unless a row says the block's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, every mode | 1.0 GHz | setup +51.7 ps (block), +24.8 ps (ECO), func | sign-off slack, run 31 |
| ECO setup WNS at SS, every mode | at least +20 ps | +24.8 ps (func), +4,658.7 ps (shift) | sign-off goals, run 31 |
| Hold at FF, every mode | no worse than release 1.0 (+5.6 func, +4.3 shift) | +8.0 ps (func), +7.8 ps (shift); block +2.2, +1.1 ps | sign-off goals and slack, run 31 |
| Only masters change | 0 added, removed, moved, rerouted | 0, 0, 0, 0; 53,768 cells resized | sign-off frozen, run 31 |
| Standard-cell leakage at SS, func mode | at least 40% below the block | 0.2593 mW against 0.7185 mW, 63.9% less | check_leakage, run 31 |
| Idle over rated-load cell power | at most 15% | 11.4% (1.348 of 11.820 mW); block 15.5%, a miss | check_power_ratio, run 31 |
| Clock insertion, skew (clk, aclk) at SS | 350 / 420 ps, 80 ps | mean 277.4, 312.0 ps (max 299.6, 326.8); skew 40.6, 28.1 ps | check_clock_tree, run 31 |
| Clock pin slew at TT | 60 ps | 56.9 ps (block 57.3 ps) | sign-off clocks, run 31 |
| Static IR drop | 3% | 1.12% (block 1.13%) | sign-off ir, run 31 |
| SLVT share | at most 32% | 0.11% | check_vt_mix, run 31 |
| Liberty models SS, TT, FF | within 10 ps | 620 of 620 arcs a corner within 1.0 ps, on both databases | check_liberty, run 31 |
| Chain hops between abutting copies | met | setup +167.2 ps (SS), hold +84.9 ps (FF, early view) | check_abutment, run 31 |
| Outline, pin pairs, scan | as release 1.0 | 10 of 10 floorplan checks; shift simulation of the ECO netlist passes 7,115 bits | check_floorplan, shift_sim, run 31 |
| Four-state outputs after reset | none unknown | none in 400 cycles | four_state_sim, run 31 |
| Bench on the netlists | every run | 44 of 44 on each of three netlists (sign-off's gatesim is a tool row) | gate_sim.sh, run 31 |
| Whole-block power, SRAMs at 1.5 mW each | -- | 28.89 mW (block 30.00 mW) | sign-off power, run 31 |

Releases 1.1 (commit cf0b162) and 1.0 (commit 1851640) were signed off by their release runs (runs
27 and 20) with the idle ratio taken against the workload's faster window, which holds about 16%
more work than the rated load of one point every 5,000 cycles. check_power_ratio at the rated load
has not been run on them. Their databases are built only from their own commits, and the rebuild of
release 1.1 started for it (run 29) was stopped after its detailed route, when it and run 28 ran out
of memory side by side. From their measured full-load and idle power, the ratio at the rated load
estimates to about 15.3% for release 1.0, over the 15% limit, and 11.1% for release 1.1. Release
1.0 is therefore listed as missing the idle target, and neither release is called signed off until
the check has run on it. The tables below give their figures as their release runs measured them.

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
| Idle over full-load cell power | at most 15% | 9.7% (1.308 of 13.480 mW) against the faster window; at the rated load not measured, about 11.1% by estimate | check_power_ratio, run 27 |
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
| Idle over full-load cell power | at most 15% | 13.5% (1.968 of 14.580 mW) against the faster window; at the rated load not measured, about 15.3% by estimate, over the limit | check_power_ratio, run 20 |
| Static IR drop per rail | 3% | 0.54% (VDD), 0.34% (VSS), fed over the 13 M7 pin shapes of each | sign-off ir, run 20 |
| Liberty models SS, TT, FF | within 10 ps | 620 arcs a corner, each within 1 ps: setup and hold, latest output (late views) and earliest output (early views), worst +0.8 ps (earliest output, SS) | check_liberty, run 20 |
| Four-state outputs after reset | none unknown | none in 400 cycles | four_state_sim, run 20 |
| Planned size | about 50,000 cells | 65,590 placed cells besides taps; plan corrected to 66,000 | run 9 |

The testbench passes all eleven runs on the RTL, and the row bench (scripts/row_sim.sh) passes its
three runs of three chained instances, among them the splice run of a reset that cuts two packets.
Every check added for the reset repairs fails on the RTL before them, and the reset checks counted
from R fail on an RTL whose core reset register takes rst_n at every clk edge (`hist_out_valid 0,
expected 1 (forwarded beat)`). In run 31's sign-off coverage is 99.7% of lines and 99.5% of
branches, and mutants are 27 of 30 and 20 of 20 control mutants caught in the default draw, and
29 of 30 and 20 of 20 with --seed 1 (a run of its own on this RTL).
tench_clock_reset, which holds the core reset register, is kept out of the mutant runs, because
Yosys writes the divider's blocking assignment back as a plain flop. Survivors 22 (the reset word's
priority over local words), 27 (picker rise1) and 29 (RL state[2]) of the default draw, and 15 (RL
gate enable) of the second, change no output of the block: tests/proofs/run.sh
proves them by pdr and k-induction, and its three controls fail (22 and its control on commit
869c161, the others on cd8ebc9's RTL, whose picker, RL engine and result hop are unchanged). The bench's vectors hit exact ties at every rounding point of the
model in both lanes. Ties inside the reciprocal and the log interpolation are not targeted.

Known weaknesses of the checks: sign-off's DRC samples 57 of the die's 285 windows a draw, and
ASAP7 has no LVS deck, so LVS traces metal to the cells' pins without extracting devices. Sign-off's
gatesim cannot run the repaired netlists (tb/pending), and the project's gate_sim.sh that stands in
uses the kit's typical Liberty functions through Yosys with no delays. The bench cannot pin the
outcome of a kernel write or read cut by a reset to one edge, since the ports do not show when the
table port wrote or returned the word, so it accepts either outcome there. The row bench requires
that nothing leaves an instance from L+1 to E, which is stricter than the interface (a word may be
handed over at R+1) and holds only because the east neighbour takes nothing at those edges. A reset
word can drop a packet of an instance east of the reset one, whose point is then lost. The SRAMs
are empty cells in the GDS with typical timing views only. Idle power of the whole block, SRAMs
included, is not measured. The functional view SDC is not stable byte for byte, because OpenSTA's
write_sdc puts the SRAM masters' derate lines in an order that changes between runs (run 27).

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; tench_rld is the top |
| models/ | simulation models of the two SRAM macros |
| model/ | bit-exact Python reference model, its tests, the table and vector generators |
| tests/cases/ | vectors written by model/gen_cases.py |
| tb/ | top-level testbench, kit-cell models for the project's own simulations, and the pending list (tb/pending: the open rows of sign-off and of the project's checks) |
| constraints/ | SDC of the func and shift modes |
| flow/ | Tcl flow library (flow/lib) and the block's stage scripts (flow/tench_rld) |
| scripts/ | the project's own checks and the layout renderer |
| signoff/ | sign-off configurations of the block and the leakage ECO, with the specification's limits |
| doc/ | specification, interface, integration notes, design review and release notes (reStructuredText) |
| runs/ | run table, run records, report excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD 26Q2,
OpenSTA, Yosys 0.69 with read_slang, Verilator 5.046, Icarus 13, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/tench_rld.toml` (the block) and
`signoff run signoff/tench_rld_leakage.toml` (its leakage ECO, the release's database) counts as
signed off. Python 3.11 with pytest runs the model's tests.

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
`make signoff SIGNOFF_ARGS=--release` applies the release bars. In run 31 the block took 1 h 40 min from
synthesis to its views on 15 cores, most of it in the three detailed routes (route 29 min, the ECO
rounds 28 and 27), the leakage ECO with its views 8 min, and make signoff 37 min.

The leakage ECO (flow/tench_rld/eco_leakage.tcl) runs on the block's final database, into
`build/tench_rld_leakage`: `make leakage` builds its database, GDS, views and shift simulation,
and `make handoff` builds the release's views from it (`make handoff-1.0` builds the block's own).
`make signoff` signs off both configurations, signoff/tench_rld.toml and
signoff/tench_rld_leakage.toml, and runs the project's checks on both databases, three at a time;
among them `make gate-sim` runs the bench on the block's synthesized and final netlists and `make
leakage-gate-sim` on the ECO's. `make checksums` writes SHA-256 sums of both builds' databases,
layouts and views (dates left out), and `CHECKSUMS_REF=FILE` compares them with sums written
before. The committed files build release 1.2. Releases 1.1 and 1.0 are built from their own
commits, cf0b162 and 1851640, where runs/excerpts/run25_checksums.txt holds release 1.1's sums.
