Tench-RLD runs
==============

Every run below is of the full-size block (NTAPS = 6 unless stated). Slack is at the SS corner
with 5% derates and 30 ps setup uncertainty, scan flops and clock gates in, and ideal clocks
before the tree. A dash means the run did not reach that figure.

===  =====================  ==============  ========  ===========  ======  ========  ======  ==========  =======
Run  Stage reached          Netlist         WNS (ps)  TNS (ps)     Hold    Overflow  DRC     Area (um2)  Cells
===  =====================  ==============  ========  ===========  ======  ========  ======  ==========  =======
1    synthesis, NTAPS 8     first RTL       --        --           --      --        --      7,900       60,733
2    synthesis, NTAPS 7     first RTL       --        --           --      --        --      7,549       58,059
3    synthesis, NTAPS 6     first RTL       --        --           --      --        --      7,190       55,105
4    global placement       first RTL       -1,264.5  -2,714,065   --      --        --      13,275      68,945
5    synthesis only (STA)   first RTL       -386.3    -60,505      --      --        --      --          55,105
6    global placement       pipelined RTL   +47.0     0            --      --        --      13,422      68,370
7    placement              pipelined RTL   +49.4     0            --      --        --      13,444      68,661
8    placement              pipelined RTL   +75.5     0            --      --        --      13,449      68,676
9    placement              die at 1.25     +12.8     0            --      --        --      13,452      68,686
10   clock tree             die at 1.25     +1.0      0            -123.3  --        --      --          --
11   global route           die at 1.25     +0.2      0            +12.9   0         --      --          70,876
12   detailed route, pass   die at 1.25     --        --           --      --        8,239   --          70,876
13   detailed route         die at 1.25     +35.8     0            -2.6    0         0       --          70,876
14   detailed route         scan_en tree    +40.0     0            +0.2    0         0       --          --
15   closing ECO            run 14          --        --           -0.3    --        0       --          --
16   second ECO             run 15          +35.4     0            +4.3    --        0       9,383       71,113
17   clean rebuild (make)   frozen RTL      --        --           --      0         0       --          --
18   sign-off, second draw  run 16          +35.4     0            +4.3    --        0       9,383       --
19   clean make signoff     commit 8b78cad  +35.4     0            +4.3    0         0       9,383       71,113
20   release run            commit 1851640  +35.4     0            +4.3    0         0       9,383       71,113
21   leakage ECO trials     run 20          -9.1      --           +8.2    --        --      --          --
22   leakage ECO, stage     run 20          +25.1     0            +8.2    --        --      9,383       --
23   make signoff, ECO      commit 00d81a2  +25.1     0            +8.6    --        0       9,383       71,113
24   leakage ECO, stage     run 20          +25.1     0            +8.6    --        --      9,383       --
25   rebuild, ECO record    commit 0cdaafe  +25.1     0            +8.6    0         0       9,383       71,113
26   make signoff, release  run 25's build  +25.1     0            +8.6    0         0       9,383       71,113
===  =====================  ==============  ========  ===========  ======  ========  ======  ==========  =======

Area is the design area with the macros (4,575 um2); cells include 3,081 taps and the seven
macros from run 4 on. The placed runs sit at 54% utilisation. Run 16's figures are sign-off's
(cell area without the macros; placed cells with taps and macros, without fill), and its slack is
the worst over both modes and every corner. From run 21 on, the runs are of release 1.1's
leakage ECO on run 20's database; run 21's figures are its first trial's, and runs 22 and 23 give
sign-off's slack on the ECO database. Runs 25 and 26 are of a rebuild of the block and the ECO from
an empty folder.

Run 4: scan_en timed at 1 GHz
-----------------------------

The first global placement missed by 1.26 ns on 5,200 endpoints. Every worst path started at the
scan_en port and ran through a daisy chain of 23 buffers to SE pins::

    scan_en (in)                       1386.2
    load_slew480/Y (BUFx16f_ASAP7_75t_R) 1445.3
    ...
    kern_wdata[53]$_DFF_P_/SE          2396.4   slack -478.0

The flow read the functional SDC with scan_en free, so the 6,000-pin enable net was timed at
1 GHz and swamped both repair and timing-driven placement. scan_en is static in functional mode,
so the flow now holds it low (flow/lib/stage.tcl), and the shift paths get their own hold repair
after the clock tree with the shift SDC.

Run 5: single-stage multiplies
------------------------------

With scan_en held, timing of the synthesised netlist without wires still missed by 386 ps. The
worst paths were single-stage multiplies whose final adders came out as ripple chains of MAJ
cells: the Coates shot count times log (24 x 10 per stage, -431 ps), the reciprocal's last stage
(10 x 26 and rounding, -386 ps) and the ratio's 16 x 16 product (-352 ps). Two fixes went into
the next run. The reciprocal went to five stages and the ratio to three, each multiply split into
partial products and their sum, and the Coates product into four 24 x 5 partial products and a
four-input sum. Synthesis now maps carries with a Kogge-Stone look-ahead and runs ABC's area
script at a 750 ps target. The RL pass grew from 22 to 25 cycles against its bound of 28, and every
testbench run still passes.

============================  =========  ==========
Figure                        Run 5      Run 6
============================  =========  ==========
WNS before placement (ps)     -386.3     not read
WNS after global placement    --         +47.0
Synthesised cells             55,105     66,587
============================  =========  ==========

With a 1,000 ps ABC target the pipelined netlist had only 5 ps of slack before placement, so the
target is 750 ps. The faster mapping costs 21% more cells than the first synthesis.

Runs 7 and 8: first placement
-----------------------------

Detailed placement with timing repair met setup at SS with 75.5 ps to spare in run 8. The worst
paths are the hist_in_valid port into the overrun flag (8 levels after the 350 ps input delay),
the 32-bit error counters of the AXI status block (23 levels) and the ratio's shift and round
stage (25 levels). Hold, the clock tree and routing are not part of these runs.

Run 9: outline and corrected-buffer orientation
-----------------------------------------------

The floorplan check failed run 8 on the outline: the die read 1.2424 tall over wide, because the
flow made the core 1.25 and added the margin round it. The flow now solves for a die of 1.25
(144.774 x 180.900 um, core 140.454 x 176.580 um, still 54.0%). The corrected buffers were turned
to face the RL engine that reads them. Every floorplan target passes (runs/excerpts), and setup
at SS has 12.8 ps to spare, on the hist_in_valid input into the receiver's framing flops.

Runs 10 and 11: clock tree and global routing
---------------------------------------------

The tree is built in four steps on run 9's placement (flow/tench_rld/clock.tcl): the trunk from
the clk pin, the gated branches, hold repair at both corners, and hold repair of the shift paths
with the shift SDC. At SS it gives (runs/excerpts/cts_summary.txt)::

    slow  clk  pins  6965  insertion min  280.7  max  338.7  mean  310.9 ps  skew   57.9 ps
    slow  aclk pins   148  insertion min  345.7  max  360.1  mean  353.4 ps  skew   14.4 ps
    fast  setup WNS    252.6 ps  TNS        0.0 ps  hold WNS      9.5 ps  TNS        0.0 ps
    shift fast hold WNS      9.9 ps  TNS        0.0 ps

Both insertion delays are under their limits of 350 and 420 ps and the skews under 80 ps. The
tree step left hold at SS at -123 ps, which the repair after global routing cleared: global
routing has no overflow (15% of the resources used, 394,754 um of wire) and, with estimated
parasitics, setup WNS +0.2 ps and hold WNS +12.9 ps at SS. The first attempt at global routing
stopped in its timing repair on GRT-0228 (an edge usage of 65,533 against 3,300) with the aclk
paths to s_axi_rdata at -1.8 ns; the second attempt, on a rebuilt tree, passed. Detailed routing
(8 threads) was still running when the session closed: its first pass ended with 11,509
violations after about 30 minutes, and the next pass was at 8,239 violations 30% of the way
through. There is no routed database, GDS or sign-off run yet. The violation count is what the
next session must read first, with the congestion map of the global route, before routing again.

Not checked in these runs: hold at FF, the clock tree, routing, IR drop (the flow's own PSM run
returned no power), and the repeatability of the detailed placement step.

Runs 12 to 14: detailed routing and the first whole sign-off
------------------------------------------------------------

Run 12's detailed route converged but stopped in fill on DPL-0050, because the placer needs
fillers of every implant flavour; route.tcl now lists them and saves the database before fill.
Run 13 routed run 11's database to zero violations in 75 minutes (11,509 after the first pass,
1,005 after the second, 0 after the fifth), with SS setup +35.8 ps in the flow's own timing.

Sign-off timing of run 13 then showed what the flow had missed. scan_en reached 7,186 SE pins
straight from its port, with a slew of 198 ns, because every flow step holds it constant and so
neither buffer_ports nor repair_design touched it. Run 14 redid the hold and shift steps of the
tree: the shift step, where scan_en is live, now inserts a port buffer and repair_design builds its
tree (111 buffers). A hold margin of 25 ps was tried there first and took 8,530 hold buffers
against 3,888 at 10 ps, so the margin stayed at 10 ps and the last misses were left to an ECO.
Run 14 routed to zero violations (global route 7 minutes, no overflow; detailed route 75 minutes)::

    Router violations: 0
    slow  setup WNS     40.0 ps  TNS        0.0 ps  hold WNS      0.2 ps  TNS        0.0 ps

The whole sign-off run of run 14 (runs/signoff.rst) passed everything but three timing items:
hold at FF (8.8 ps at most, on scan_in, hist_in_data and one SRAM address), the slew of the clock
select's control net (455 ps against 320, a constant net that no repair looks at), and clock slew
at TT on one leaf whose buffer sat 60 um from its 13 sinks (70.8 ps against 60).

Run 15: closing ECO
-------------------

flow/tench_rld/eco_close.tcl repaired hold at FF with a 5 ps margin (24 buffers), moved the select
inverter beside the clock select and eight clock buffers that sat more than 30 um from their sinks
to the sinks' centre, and rerouted the 60 touched nets to zero violations in about 40 minutes. The
first attempt extracted parasitics in the session, which dropped the router's patches, and the
reroute found 900,000 violations; the ECO now reads the route stage's SPEF. Sign-off's timing group
on the ECO's database (no whole run yet) gives::

    hold/func/FF: -0.000283 ns, u_rl.estimate_line[168]$_DFF_P_/QN to u_coates.u_lane0.u_ratio.low_q[16]$_DFF_P_/SI
    slew/func/SS: u_clock_reset.u_aclk_mux.u_select_inv/A 0.4043 ns (at most 0.32)

The clocks group passes on it (the moved leaves bring the TT clock slew under 60 ps, with port skew
and the tree's skew within their limits), and setup keeps +35.6 ps. The move of the inverter only
shifted the long wire onto the scan_mode port net, which the outside driver now
drives over 175 um. That net needs a repeater halfway, and the hold repair needs a margin that
allows for the port budgets' reference register, which moves when the SDC is read after the
parasitics. Both are the next ECO round.

Not run on the ECO's database: the layout and deck groups, the faults and the project's checks.


Run 16: second ECO round and the whole sign-off
-----------------------------------------------

flow/tench_rld/eco_second.tcl runs on run 15's database in two sessions. The first extracts the
closing ECO's wires and writes 5_eco.spef. The second reads those parasitics before the
constraints, so that the port budgets' mean register arrivals are the routed tree's as in
sign-off, and it read the same hold miss at FF that sign-off had read (-0.3 ps). It put a BUFx4
beside the scan_mode pin and a second one halfway to the clock select, repaired hold at FF with
an 8 ps margin (84 buffers), and rerouted the 169 touched nets to zero violations
(runs/excerpts/eco_second.txt)::

    before: fast hold WNS -0.3 ps, TNS -0.3 ps
    after repair, before reroute: fast hold WNS 8.0 ps, TNS 0.0 ps
    cells new, moved or resized: 86; nets rerouted: 169
    router violations after the ECO: 0

The whole sign-off run on its final database (``signoff run signoff/tench_rld.toml -j 4
--record``, both modes, every group) passed every check. It printed SIGNOFF FAIL only because the
three pending rows of runs 14 and 15 had nothing left under them (slack, clocks, electrical:
"nothing fails under the pending row"); the rows were removed, and a second whole run on the same
database printed SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels,
record). The figures of both runs, now in runs/signoff.csv::

    setup  +35.4 ps  func SS, err_overrun to u_axi.dropped[31]  (runs/excerpts/signoff_setup_path.txt)
    hold    +4.3 ps  shift FF, cfg_threshold[10] to u_axi.points_in[2]/SI  (signoff_hold_path.txt)
    hold    +5.6 ps  func FF, hist_in_data[54] to u_fill1.macro_wdata[54]
    clock slew at TT 54.9 ps (limit 60); port skew clk 14.5 ps at SS (limit 50)
    worst data slew 269 ps at SS (limit 320); the scan_mode net no longer appears
    IR drop 0.54% (VDD), 0.34% (VSS); power 29.94 mW at SS on the workload
    DRC: 0 in the judged rules on 57 of 285 windows; LVS: 0 opens, 0 shorts

Setup is 6.7 ps below run 14's +42.1 ps, and was +35.6 ps already after run 15. The worst path
is launched below clkbuf_1_1_0_clk_regs, one of the clock buffers that run 15 moved (by 50 um),
and its launch clock arrives 54 ps after its capture clock (runs/excerpts/signoff_setup_path.txt);
run 14's worst path was not kept, so the two are not compared path for path. The project's checks on this database are in runs/signoff.rst.

Run 17: clean rebuild
---------------------

``make handoff shift_sim`` in a fresh clone of commit 356ea8c, into an empty build folder, at
8 threads. Synthesis, floorplan, global placement, placement, the four clock-tree steps, global
routing and detailed routing each wrote a database byte for byte equal to the one that runs 9 to
14 had built stage by stage (compared with cmp), and detailed routing went through the same
violation counts (10,491, 1,011, 380, 6, 0). The closing ECO (eco_close.tcl, now with the steps it
shares in eco_lib.tcl), the extraction of its database and the second round (eco_second.tcl in its
committed form) then gave the same 5_eco.odb, 5_eco2.odb and reports, and final the same database,
DEF and netlist. The GDS has the same records but for the dates in its library and structure
headers; the SPEF and SDC files differ only in the date in their headers; the three Liberty views,
the LEF and the view netlist are equal. The shift simulation passed (7,116 bits). Each stage's time
in this run, with the sign-off run of run 16 sharing the machine for part of it: detailed route
81 minutes, the closing ECO 66, the second round 62 (with its extraction), each view about 5.

The sign-off command and the project's checks were not run in the clone: they ran on the main
build, whose files the clone reproduced as above.

Run 18: second draw and the early views
---------------------------------------

``signoff run signoff/tench_rld.toml --seed 1`` on run 16's final database, so that the mutants and
the DRC windows are drawn afresh. The deck ran on 57 other windows of the die's 285 and found no
violation in the judged rules. Every group passed but faults, whose two Liberty and abutment
entries found their check failing on the clean copy as well. The run had started from the
configuration of commit f3df99a, and check_liberty and check_abutment changed under it (commit
9fc2006) to read the early views, which that configuration's copies did not carry::

    error late_view_output: the command fails without the fault: check_liberty: FAIL
    error late_chain_setup: the command fails without the fault: check_abutment: FAIL

A faults-only run (``--only faults``) on the same database with the configuration of commit 8b78cad
then passed 9 of 9, the new entry late_early_view_output among them: it moves res_out_valid's
early FF arc by 15 ps and check_liberty prints ``FAIL res_out_valid output_min``.

The draw left four survivors, and mutants still passed (27 of 30, 19 of 20)::

    survivor 7 (all): rtl/tench_rl_update.sv:29: bit 10 of the update's sum stuck at 1
    survivor 9 (all): rtl/tench_reciprocal.sv:25: bit 4 of the leading-one position stuck at 0
    survivor 15 (all): rtl/tench_clock_gate.sv:9: u_gate_rl.enable stuck at 1
    survivor 109 (control): rtl/tench_axi.sv:229: read_wait dropped while a table read waits

Bit 10 of the sum only feeds the round-half-to-even tie at bit 12, and no vector had an exact tie
near a reported echo. Bit 4 of the leading one matters only for a survivor count of 65,536 or
more, and the only such point had 2^24 - 1 shots, where every corrected bin is zero or saturated.
The table read that waits for the port was never met by a kernel commit. Commit 490d260 adds a
coates point of 200,000 shots with mid-range corrected bins, a coates point whose last update of
both reported echoes is an exact tie, and seven table reads taken 0 to 6 aclk cycles after a
kernel commit, with the AXI checker holding the readies low while an access is outstanding. The
bench then catches 29 of 30 and 20 of 20 in this draw, and 28 of 30 and 20 of 20 in the default
one, at the same coverage. Survivor 15, like survivor 30 of the default draw, only keeps the RL
clock running in idle: the extra edges move nothing that reaches a port, and sign-off's bench may
not look inside the block, so only the row bench (scripts/row_sim.sh), which counts the gated
clock's edges in idle, catches that kind.

Replaying the vectors through the model with round half up in place of round half to even, one
rounding point and one lane at a time, showed three points that no vector distinguished: the
Coates ratio, the Coates N x L product and the RL ratio. Commit d3aae1d adds two coates points
with exact ties there in both lanes, and each of the six tie paths forced to half up in a copy of
the RTL then fails the bench. Those ties have an even quotient, so a tie held at zero (round half
down) still passed at five of the six paths. Commit f058e29 adds two points with odd-quotient
ties, which also cover the forward convolution, the correlation and the update, and the
generator asserts both directions at all six stages in both lanes. Each of the 24 variants (six
stages, two lanes, up and down) forced in a copy of the RTL now fails the bench; eleven of them
passed the earlier vectors. The rounding inside the reciprocal and the log interpolation is not
in the model's switch, so ties there are not checked.

Run 19: one clean make signoff, with the release bars
-----------------------------------------------------

A fresh clone of commit 8b78cad, with its build folder a link to an empty folder, ran one command,
``make signoff SIGNOFF_ARGS=--release``, starting at 02:26:47. It rebuilt tench_rld to GDS,
both ECO rounds included, wrote the views and ran the shift simulation, then ran ``signoff run
signoff/tench_rld.toml -j 8 --release`` (both modes, every group, the release bars) beside the
project's checks. It ended at 07:35:33 with exit status 0::

    signoff-checks: 0 failed
    SIGNOFF PASS tench_rld: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

lock is not applicable because the clone, outside the workspace, has no ../shared/lock; the main
checkout's runs compare it and pass. faults passed 9 of 9 and record 21 of 21 (the figures equal
runs/signoff.csv, so no --record run was needed). Excerpt: runs/excerpts/run19_make_signoff.txt.

Every database (3_1_global_place to 6_final), the final netlist and DEF, the six Liberty views, the
LEF and the view netlist are byte for byte equal to run 16's as rebuilt and extended in the main
build, and the SPEF and both SDC files differ only in the dates in their headers (for the GDS, every record but the library's and
the structures' date records is equal). Detailed routing
went through the same violation counts as run 17 (10,491, 1,011, 380, 6, 0). So run 16's figures
stand, and the record was not written again.

=============  ===========  =============================================
Stage          Seconds      Note
=============  ===========  =============================================
synth          95
floorplan      37
global_place   691
place          152
cts (4 steps)  390          trunk 26, gated 142, hold 80, shift 142
global_route   418
route          4,210        8 threads, peak about 22 GB
eco            3,922        closing ECO with its reroute
eco_spef       52
eco_second     3,810        second round with its reroute
final          70
views          330          SS, TT, FF and shift side by side
shift_sim      344          beside the views
build total    15,201       4 h 13 min
sign-off       4,289        --release, -j 8; faults 2,883 of it
checks         2,016        beside the sign-off
whole command  19,526       5 h 25 min
=============  ===========  =============================================

The project's checks, each from its own log (build/tench_rld/logs/signoff_checks.log in the clone):

    check_floorplan: all 10 checks pass (99 pin pairs; chains of 888 and 887)
    check_clock_tree: pass (clk 244.1 to 297.9 ps, skew 53.8; aclk 313.2 to 326.0 ps, skew 12.8)
    check_vt_mix: pass, SLVT 0.14% of 71113 logic cells, limit 32%
    check_power_ratio: pass, idle 1.968 mW is 13.5% of full load 14.580 mW, limit 15%
    four_state_sim: pass (XCHECK PASS 400 cycles after a 16-cycle reset)
    row_sim: PASS
    check_liberty: pass, every view within 10.0 ps of the block (620 arcs a corner)
    check_abutment: pass (setup 229.2 ps at SS, hold 74.7 ps at FF with the early view)
    shift_sim: SHIFT PASS 7116 bits checked over 1776 cycles

Since commit 8b78cad the testbench's vectors and checks have grown (run 18) and check_liberty
shares a proc with report_output_paths. Sign-off's bench, coverage and mutants groups passed on
those in both draws, and check_liberty gave the same figures, but this run did not read them, so
a second clean run of the current commit is still needed for the release.

Run 20: the release run
-----------------------

Run 20 is the release run of release 1.0. A fresh clone of commit 1851640, the last commit whose
files the build and the checks read, with its build folder a link to an empty folder, ran one
command, ``make signoff SIGNOFF_ARGS=--release``, from 07:59:48 to 12:49:26 with exit status 0.
The clone sat beside the main checkout, so sign-off found the locked limits and compared them,
where run 19's clone could not::

    signoff-checks: 0 failed
    SIGNOFF PASS tench_rld: 30 passed; not applicable: frozen, antenna, rebuilt, levels

lock passed 2 of 2, faults 9 of 9 and record 21 of 21. The bench, coverage and mutants groups
read the vectors and checks added after commit 8b78cad. Mutants in the default draw were 28 of 30
and 20 of 20, with the known survivors 28 and 30. Excerpt: runs/excerpts/run20_make_signoff.txt.

Every database from 2_floorplan to 6_final, the final netlist, the six Liberty views, the LEF and
the view netlist are byte for byte equal to run 19's. The GDS, the three SPEF files and both SDC
files differ only in the dates in their headers (for the GDS, every record but the library's and
the structures' date records is equal). Every sign-off figure and every project check
figure equals run 19's (runs/signoff.csv holds them), so the record was not written again.

=============  ===========  =============================================
Stage          Seconds      Note
=============  ===========  =============================================
synth          132
floorplan      35
global_place   722
place          172
cts (4 steps)  426          trunk 28, gated 152, hold 93, shift 153
global_route   397
route          4,325        8 threads
eco            3,284        closing ECO with its reroute
eco_spef       35
eco_second     3,498        second round with its reroute
final          50
views          363          SS, TT, FF and shift side by side
shift_sim      357          beside the views
sign-off       3,896        --release, -j 8; faults 2,413 of it
checks         2,187        beside the sign-off
whole command  17,378       4 h 50 min
=============  ===========  =============================================

The project's checks gave run 19's figures::

    check_floorplan: all 10 checks pass (99 pin pairs; chains of 888 and 887)
    check_clock_tree: pass (clk 244.1 to 297.9 ps, skew 53.8; aclk 313.2 to 326.0 ps, skew 12.8)
    check_vt_mix: pass, SLVT 0.14% of 71113 logic cells, limit 32%
    check_power_ratio: pass, idle 1.968 mW is 13.5% of full load 14.580 mW, limit 15%
    four_state_sim: pass (XCHECK PASS 400 cycles after a 16-cycle reset)
    row_sim: PASS
    check_liberty: pass, 620 arcs a corner, worst +0.8 ps (earliest output, SS)
    check_abutment: pass (setup 229.2 ps at SS, hold 74.7 ps at FF with the early view)
    shift_sim: SHIFT PASS 7116 bits checked over 1776 cycles

Sign-off's DRC ran on 57 of the die's 285 windows in the default draw and found no violation in
the judged rules. No group was left out or waived.

Run 21: leakage ECO trials
--------------------------

Release 1.1 recovers leakage by swapping LVT logic cells to their RVT twins on run 20's routed
database (flow/tench_rld/eco_leakage.tcl). Before it was written as a stage, a trial script of
the same method ran four times on the release database at SS in func mode, with the views' SS
parasitics, four threads and a 25 ps guard. Each trial took six to eight minutes, since no wire
changes. Their logs were read after each one, and each decided a rule of the stage:

- The slack histogram of the 65,416 candidate cells (every LVT logic cell outside the clock tree,
  tie cells and physical cells) peaks at 100 to 250 ps, and 629 lie on paths with less than 75 ps
  (runs/excerpts/leakage_eco.txt). The kit's SS tables make RVT about 26% slower than LVT (INVx1 and
  BUFx2, every slew and load). A path with 250 ps or more can therefore mostly go RVT at once.
- Trial a swapped in rounds by slack (400 ps down to 40 ps) and reverted cells on paths below the
  guard. It read the path's slack through a unit conversion that the property did not need, so it
  reverted nothing, and it ended at 56,207 cells with setup WNS -9.1 ps. Its leakage was 67% lower
  (report_power's groups), and hold at FF, timed alone in each mode, rose from +6.2 and +4.3 ps to
  +8.2 ps. No slew, capacitance or fanout limit broke.
- A one-round probe at 250 ps left setup WNS at +12.3 ps on u_rl.u_pass.pop_index[0] to
  pass_length[7], every cell of which had been swapped: delays add up along a path, so the rounds
  must step down and revert.
- Trial b reverted any swapped cell on a path below the guard, the round's own first and then by
  the largest delay, until 0.21 of the reverted delays (1 - 1/1.26) covered 1.2 times the miss. It
  held the guard down to the 70 ps round and then stuck at +3.3 ps: the worst path (event_accepted
  to u_axi.points_in[31]) had only its launch flop swapped, and the walk over the path's cell arcs
  did not count a flop's clock-to-output or setup time.
- Trial c also counts the launch flop (40 ps of clock-to-output) and the capture flop (10 ps of
  setup). It held the guard through the 45 ps round. The rounds of 60 and 50 ps swapped 1,608 and
  2,179 cells and reverted 1,316 and 2,421, and the 40 ps round ended at +20.0 ps with no swapped
  cell left on three paths. So the stage's rounds end at 70 ps.

Run 22: the ECO stage, first run
--------------------------------

make leakage_eco ran the stage (eight threads, 467 s) and then the final, view and shift
simulation stages into build/tench_rld_leakage. It swapped 53,396 cells and ended at setup WNS
+25.07 ps. ``signoff run --only frozen,timing`` on its database passed: frozen 26 of 26 with
cells_added, cells_removed, cells_moved and nets_rerouted 0 and cells_resized 53,396, slack 36 of
36, setup +25.07 ps and hold +8.22 ps at FF. Reading the stage's report showed a fault: the
database escapes the brackets in instance names and the timer does not, so no cell with a bracket
in its name could be reverted (5,898 of the cells that run 23 swapped have one). The stage now keys cells by the timer's names and swaps
masters in the database, which updates the timer.

Run 23: make signoff with the leakage ECO
-----------------------------------------

With the name fix, the stage swaps 53,434 cells, ends at setup WNS +25.15 ps in its own timing,
and gives the same database byte for byte from a second run at eight threads. Its report is
runs/excerpts/leakage_eco.txt. One ``make signoff`` then ran in the main build, whose block stages
were run 20's databases with their stamps, so that every block stage was kept. Beside the block's
sign-off and checks, it built the ECO, its final database and GDS, its views and its shift
simulation (989 s), and then signed off the ECO configuration and ran the project's checks on the
ECO database::

    SIGNOFF PASS tench_rld: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff-checks: 0 failed
    SIGNOFF FAIL tench_rld_leakage (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    signoff-checks-leakage: 0 failed

The record failed as it must: runs/signoff.csv had no row of tench_rld_leakage yet. frozen passed
26 of 26 (cells_added, cells_removed, cells_moved and nets_rerouted 0, cells_resized 53,434, every
metal and via layer unchanged), faults 8 of 8, and the goals 12 of 12. The stage times were:
leakage_eco 523 s, leakage_final 61 s, the four view sessions side by side 393 s, the shift
simulation 347 s beside them; the ECO's sign-off took 3,698 s (faults 2,302 of it) and its checks
2,110 s, side by side. The whole command took 4,687 s after the block's views, so a release run of
both configurations from an empty folder takes about 13,100 s for the block to GDS, 360 s for its
views and 4,700 s for the rest: about 5 h.

Before and after, each figure measured the same way on both databases (sign-off's unless a check
is named; leakage and power at SS in func mode, with the full-load window's activity unless said):

==========================================  =======================  =======================
Figure                                      Release 1.0 (run 20)     Leakage ECO (run 23)
==========================================  =======================  =======================
Logic cells LVT / RVT / SLVT                66,489 / 4,527 / 97      13,055 / 57,961 / 97
Standard-cell leakage (check_leakage)       0.7181 mW                0.2624 mW (-63.5%)
Standard-cell leakage, workload activity    0.8595 mW                0.3114 mW (-63.8%)
of which clock tree                         0.0507 mW                0.0507 mW
of which sequential                         0.1665 mW                0.0443 mW
of which combinational                      0.6424 mW                0.2164 mW
SRAM leakage                                0.9023 mW                0.9023 mW
Full-load cell power (check_power_ratio)    14.580 mW                13.480 mW
Idle cell power (check_power_ratio)         1.968 mW                 1.308 mW
Idle over full load                         13.5%                    9.7%
Block power, SRAMs at 1.5 mW each           29.94 mW                 28.84 mW
Leakage in sign-off's power                 1.762 mW                 1.214 mW
Setup WNS func SS / TT / FF (ps)            +35.4 / +195.1 / +279.9  +25.1 / +195.9 / +280.7
Setup WNS shift SS (ps)                     +4,829.4                 +4,852.9
Hold WNS func SS / TT / FF (ps)             +17.5 / +11.3 / +5.6     +24.1 / +16.1 / +8.6
Hold WNS shift SS / TT / FF (ps)            +17.5 / +11.3 / +4.3     +22.8 / +16.1 / +8.6
TNS, setup and hold, every mode and corner  0                        0
Worst data slew at SS (limit 320 ps)        269 ps                   308.9 ps
Clock insertion clk, aclk at SS             297.9, 326.0 ps          297.9, 329.1 ps
Clock skew clk, aclk at SS                  53.8, 12.8 ps            53.8, 12.7 ps
Clock pin slew at TT (limit 60 ps)          54.9 ps                  54.6 ps
Static IR drop                              0.54%                    0.52%
Liberty views, worst view - block           +0.8 ps                  +1.0 ps (earliest, SS)
Latest output at SS (s_axi_rdata[22])       426.9 ps                 478.4 ps
Hop setup at SS, hold at FF (early view)    +229.2, +74.7 ps         +154.4, +90.5 ps
Frozen: added, removed, moved, rerouted     --                       0, 0, 0, 0
Frozen: resized                             --                       53,434
==========================================  =======================  =======================

The logic cells exclude taps, fill and decap. The worst data slew is the ECO stage's report at SS
(u_fill0.macro_wdata[38]$_DFF_P_/D). Full reports: runs/excerpts/leakage_before.txt and
leakage_after.txt (scripts/report_leakage.tcl, with the slack histograms of every logic cell), and
runs/excerpts/run23_make_signoff.txt.

The Vt layers need no change of fill: the kit's DRC deck has no width or spacing rule on the LVT or
SLVT layers, only that they do not overlap (VT.AUX.2), and an RVT cell draws neither. Sign-off's
DRC passed on the ECO's GDS in the default draw.

Reading the table showed one more fault. aclk's insertion at SS rose from 326.0 to 329.1 ps,
although the stage kept every driver of a clock net. The inverter between the aclk divider and the
clock select (_121225_) had gone RVT: the functional SDC defines aclk at the select's output, so
the timer counts the divider and that inverter as aclk's source latency, outside the clock network,
and the database does not mark their nets as clock nets. The stage now also keeps every cell whose
output the timer puts on a clock network and the whole fan-in of the clock select's inputs. Of
run 23's swaps that takes back 15: that inverter and 14 of the tree builder's dummy loads
(clkload*), whose inputs sit on clock nets and whose outputs drive nothing. A first
try kept every cell with any pin on a clock network, which kept all 7,100 flops by their clock pins
(48,813 swapped, 46% less leakage); it was stopped after its swap report and not used.

Run 24: the ECO stage with the whole clock network kept
-------------------------------------------------------

The stage with run 23's correction (every cell with a clock output, the clock select and the
fan-in of its inputs kept) swapped 53,419 cells, 15 fewer than run 23, and kept 1,082 clock-tree
cells. It ended at setup WNS +25.15 ps in its own timing, with its rounds as in
runs/excerpts/leakage_eco.txt; a second run at eight threads gave the same database byte for
byte. Its own one-corner sessions gave hold at FF of +8.57 ps in func mode (release 1.0: +6.22 ps
in the same sessions) and +8.57 ps in shift mode (+4.33 ps), and shift setup at SS of
+4,845.3 ps. The worst data slew at SS stays 308.89 ps (u_fill0.macro_wdata[38]$_DFF_P_/D,
limit 320 ps).

``make signoff-checks-leakage`` on its database passed all eight of the project's checks: the
floorplan (10 of 10, the 99 pin pairs), the clock tree (clk 244.1 / 276.4 / 297.9 ps earliest,
mean and latest, skew 53.8 ps; aclk 313.2 / 320.1 / 325.9 ps, skew 12.7 ps, so aclk's insertion is
release 1.0's again), the SLVT share (0.14%), the power ratio (idle 1.308 of 13.480 mW, 9.7%), the
four-state run, the Liberty views (worst +1.0 ps, the earliest output at SS; the latest output at
SS, s_axi_rdata[22], is 475.1 ps against 426.9 ps in release 1.0), the abutment hop (setup
+154.4 ps at SS, hold +90.5 ps at FF) and the leakage target: 0.7181 to 0.2626 mW, 63.4% less
(report_power's default activity). With the full-load window's activity it is 0.8595 to
0.3116 mW (runs/excerpts/leakage_before.txt and leakage_after.txt). The shift simulation of the
ECO netlist passed 7,116 bits.

A sign-off run of the ECO configuration with --record on this database passed every group through
the goals and was cut off in the faults group when the machine was shut down. It wrote no row, and
the build folder went with the machine.

Run 25: rebuild from an empty folder and the ECO's record
---------------------------------------------------------

The build folder of runs 20 to 24 went with the machine, so run 25 built everything again from the
committed files (commit 0cdaafe's flow) into an empty folder at eight threads: ``make final``,
then ``make -j 4 views shift_sim`` and ``make -j 4 leakage``. It took 2 h 25 min (8,671 s), about
half of run 19's 4 h 13 min on the same kind of machine with the same tool versions, mostly in
detailed routing. Stage times (s)::

    synth 77, floorplan 25, global_place 524, place 131, cts_trunk 21, cts_gated 101, cts_hold 55,
    cts 101, global_route 238, route 2,451, eco 1,929, eco_spef 28, eco_second 1,825, final 39,
    views SS / TT / FF / shift 231 / 229 / 225 / 18 side by side, shift_sim 343;
    leakage_eco 347, leakage_final 34, views 239 / 243 / 245 / 20, shift_sim 353

The ECO stage's report on the rebuilt block equals run 24's line for line (run 24 ran on run 20's
own database): the same 13 rounds, 53,419 swaps and setup WNS +25.15 ps. The eight project checks on
the ECO database (``make signoff-checks-leakage``) passed with every figure of run 24, and the
shift simulation of the ECO netlist passed 7,116 bits. Run 20's files could not be compared byte for
byte, since they were lost with the machine. A whole sign-off run of the block configuration on
run 25's block (``signoff run signoff/tench_rld.toml -j 4`` into a folder of its own) printed
SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, levels) with faults 9 of 9 and
record 21 of 21, and each of its 19 recorded figures equals run 20's at the record's precision
(setup +35.395 ps, hold +4.331 ps, power 29.9436 mW, wire length 292,340 um, 37,067 timed
endpoints, cell area 9,383.32 um2). That is a comparison of figures, not of bytes. The sums of run 25's databases, layouts
and views are in runs/excerpts/run25_checksums.txt (scripts/build_checksums.py, which leaves out
the dates in the GDS, SPEF and SDC files; before use it was seen to fail on a changed SPEF line and a
missing database in a test tree), so that the release run can be compared with them byte for byte.

``signoff run signoff/tench_rld_leakage.toml -j 8 --record`` then signed off the ECO configuration
and wrote its 19 figures to runs/signoff.csv::

    SIGNOFF PASS tench_rld_leakage: 30 passed; not applicable: antenna, rebuilt, levels, record

frozen passed 26 of 26 (cells_added, cells_removed, cells_moved and nets_rerouted 0,
cells_resized 53,419, every metal and via layer unchanged), the goals 14 of 14, faults 8 of 8
(2,191 s), and record was not applicable because the run wrote it. A release run can't write the
record (sign-off refuses ``--release`` with ``--record``), and it compares its figures with the
record, so release 1.1's release run could not start before this run. Excerpt:
runs/excerpts/run25_signoff_leakage.txt.

Before and after, each figure measured the same way on both databases (sign-off's unless a check
is named; leakage and power at SS in func mode, with the full-load window's activity unless said):

==========================================  =======================  =======================
Figure                                      Release 1.0 (run 20)     Leakage ECO (run 25)
==========================================  =======================  =======================
Logic cells LVT / RVT / SLVT                66,489 / 4,527 / 97      13,070 / 57,946 / 97
Standard-cell leakage (check_leakage)       0.7181 mW                0.2626 mW (-63.4%)
Standard-cell leakage, workload activity    0.8595 mW                0.3116 mW (-63.7%)
of which clock tree                         0.0560 mW                0.0560 mW
of which sequential                         0.1665 mW                0.0443 mW
of which combinational                      0.6371 mW                0.2113 mW
SRAM leakage                                0.9023 mW                0.9023 mW
Full-load cell power (check_power_ratio)    14.580 mW                13.480 mW
Idle cell power (check_power_ratio)         1.968 mW                 1.308 mW
Idle over full load                         13.5%                    9.7%
Block power, SRAMs at 1.5 mW each           29.94 mW                 28.84 mW
Leakage in sign-off's power                 1.762 mW                 1.214 mW
Setup WNS func SS / TT / FF (ps)            +35.4 / +195.1 / +279.9  +25.1 / +195.9 / +280.7
Setup WNS shift SS (ps)                     +4,829.4                 +4,852.9
Hold WNS func SS / TT / FF (ps)             +17.5 / +11.3 / +5.6     +24.1 / +16.1 / +8.6
Hold WNS shift SS / TT / FF (ps)            +17.5 / +11.3 / +4.3     +22.8 / +16.1 / +8.6
TNS, setup and hold, every mode and corner  0                        0
Worst data slew at SS (limit 320 ps)        269 ps                   308.9 ps
Clock insertion clk, aclk at SS             297.9, 326.0 ps          297.9, 325.9 ps
Clock skew clk, aclk at SS                  53.8, 12.8 ps            53.8, 12.7 ps
Clock pin slew at TT (limit 60 ps)          54.9 ps                  54.6 ps
Static IR drop                              0.54%                    0.52%
Liberty views, worst view - block           +0.8 ps                  +1.0 ps (earliest, SS)
Latest output at SS (s_axi_rdata[22])       426.9 ps                 475.1 ps
Hop setup at SS, hold at FF (early view)    +229.2, +74.7 ps         +154.4, +90.5 ps
Frozen: added, removed, moved, rerouted     --                       0, 0, 0, 0
Frozen: resized                             --                       53,419
==========================================  =======================  =======================

The group rows are scripts/report_leakage.tcl's (runs/excerpts/leakage_before.txt and
leakage_after.txt); the clock tree group holds the cells that the ECO keeps. The worst data slew
is the ECO stage's report (u_fill0.macro_wdata[38]$_DFF_P_/D). The clock insertion and skew are
check_clock_tree's. The functional SDC of the ECO's views names kern_wdata[34] in place of
kern_wdata[32] as the AXI ports' reference register, the aclk register nearest aclk's mean
arrival at SS (320.1 ps in check_clock_tree on both databases), so the nearest register changed
while the mean did not move by 0.1 ps. The ECO's shift SDC equals the block's but for the date, and
its abstract equals the block's byte for byte.

Run 26: make signoff with the release bars in run 25's build
------------------------------------------------------------

With the ECO's record committed (a150057), one ``make signoff SIGNOFF_ARGS=--release`` ran in the
working build of run 25. Every build stage was kept, so the command only signed off both
configurations and ran the project's checks on both databases. It exited 0 after 4,171 s::

    SIGNOFF PASS tench_rld: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff-checks: 0 failed
    SIGNOFF PASS tench_rld_leakage: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-checks-leakage: 0 failed

Both reports say release true. The ECO configuration's record passed 21 of 21 against the rows of
run 25, frozen 26 of 26 and faults 8 of 8 (2,716 s); the block's record passed 21 of 21 and faults
9 of 9. The block's checks took 2,306 s and the ECO's 1,813 s, beside the two sign-off runs. This is
not release 1.1's release run: the build was made by separate commands before the record was
committed, in the working checkout, not by one command in a fresh clone. It shows that nothing
else stands in that run's way. Excerpt: runs/excerpts/run26_make_signoff_release.txt.

Survivor proofs
---------------

The survivors that no test can reach were given proofs of their own (tests/proofs/run.sh, outside
the sign-off chain), on the RTL of commit 1851640. Each builds a gold copy and a mutant copy,
joins them in a miter and runs ABC, with 1,700 s for a proof's stages. A control mutant that the
bench catches was run through each miter to see it fail.

=======================================  ==============================================  =======
Mutant                                   Verdict                                         Seconds
=======================================  ==============================================  =======
survivor 28, picker rise1 held at 1      proved (bounded search of 12 frames, then pdr)  131
survivor 30, RL state[2] held at 1       undecided: lemmas proved, pdr at its limit       1,669
seed 1 survivor 15, RL gate enable at 1  undecided, as survivor 30                        1,669
control: picker rise1 held at 0          counterexample in frame 5 (echo_value)           2
control: RL enable held at 0             counterexample in frame 2 (pkt_reserve, idle)    179
=======================================  ==============================================  =======

For the RL survivors the region on the gated clock (u_rl, u_picker and the gate) is cut out, and
the SRAM read words are inputs shared by both copies. The lemma stages prove that each estimate
write comes 25 RL clock edges after its read and that nothing is in flight while the engine is
idle. The bounded search on the plain miter reached 23 frames with no difference, and pdr on the
strengthened miter (6,332 latches, 94,372 AND nodes) stopped at its limit in frame 2. During run 25
the proof of survivor 30 ran again with a limit of 13,000 s (``PROOF_LIMIT=13000 bash
tests/proofs/run.sh rl_state2_high``): every lemma stage proved again, and pdr reached frame 12
and stopped undecided at 12,708 s. A longer limit alone did not close them.

A one-step induction check on the old strengthened miter showed why. It found an unreachable state
with the gold copy in IDLE, its clock stopped and ``corr_release`` set, which the mutant clears
there, so a port differs in the next cycle. The strengthening only asked such flags to match once
the gold clock had run for their depth, so it was not inductive. Two changes to tests/proofs make it
so. An idle stage proves on the gold copy, under the earlier lemmas, that the buffer release, packet
write, point done, pass valid, picker done and picker insert flags are low in IDLE, and that an
insert comes at least 30 RL clock edges after the gate opened. Ten control flags of the region must
then match in every cycle. The miter stage keeps its bounded search on the plain miter and then runs
k-induction (ABC ``ind`` over two frames, with a two-frame bounded search from reset as its base
case). ``tests/proofs/run.sh`` with the default limit, on the RTL of commit cf0b162 (unchanged since
1851640), ran all five mutants in one command in 1,071 s, with its scratch folder under
/var/cache::

    PASS rl_state2_high: no output of the block changes
    PASS rl_gate_enable_high: no output of the block changes
    PASS picker_rise1_high: no output of the block changes
    FAIL rl_enable_low: counterexample, see /var/cache/tench-rld/proofs/lead27/rl_enable_low
    FAIL picker_rise1_low: counterexample, see /var/cache/tench-rld/proofs/lead27/picker_rise1_low

=======================================  ==============================================  =======
Mutant                                   Verdict                                         Seconds
=======================================  ==============================================  =======
survivor 30, RL state[2] held at 1       proved (induction step 95 s on 6,333 latches)    378
seed 1 survivor 15, RL gate enable at 1  proved, as survivor 30                          403
survivor 28, picker rise1 held at 1      proved, as before                               131
control: RL enable held at 0             counterexample in frame 2 (pkt_reserve, idle)    156
control: picker rise1 held at 0          counterexample in frame 5 (echo_value)           2
=======================================  ==============================================  =======

The bounded search on the plain miter reached 27 frames with no difference before the induction.
Two wrong claims were each run once on survivor 30 and not kept: a false idle lemma (the gate never
open in IDLE) failed the idle stage in frame 1, and a flag that really differs in idle
(``u_rl.corr_addr``, which the mutant clears) left the induction step undecided. So survivors 30
and 15 change no output of the block, and every survivor of both draws is now either caught or
proved equivalent. The row bench still is the only test that sees the extra clock edges, which cost
power in idle but no function.

