Tench-RLD release notes
=======================

Release 1.2
-----------

Release 1.2 is the block with the reset repairs, rebuilt from its RTL with release 1.1's flow, its
two ECO rounds and its leakage ECO. The closing rounds now also give slow clock leaves the next drive
up and put delay buffers before the last hold misses of both modes. Nothing else in the function
changes. The repairs, each with
its section in the interface specification:

- The block takes a reset only at an aclk edge, the first at or after the edge at which rst_n is
  first sampled low. There the AXI slave samples rst_n itself and stops, and the clk logic enters
  reset one clk edge later, so no request is accepted at an edge at which the clk logic is in reset,
  whatever the phase of aclk. Every request still open at that aclk edge is answered there (Reset,
  Requests during a reset). Before, the slave accepted requests for up to six clk cycles into the
  reset and left some of them unanswered, which hangs the chip's AXI controller.
- res_in_ready falls at the edge at which rst_n is first sampled low, so the result hop takes no
  word at the edge that clears it (Reset).
- After every reset the instance sends one reset word, 32'hC000_0000, east ahead of every other
  word. The collector drops every partial packet on it, so a packet that a reset cuts is never
  taken as whole (Result chain). The word format gains type 3 for it.
- The RTL's aclk divider is a blocking assignment, so the RTL's aclk flops take the clk flops'
  values from before a shared edge, as the silicon does. A request held through a reset is now
  accepted at E+7 or E+8 (Reset), where RTL runs gave E+6.

The outline, pins and floorplan are release 1.1's. Because the RTL changed, every database, the
GDS and every view differ from release 1.1's, so the chip must take all of release 1.2's views.

Status
~~~~~~

Release 1.2 is **not signed off**. Its build, run 31 of the run records, made the block from
synthesis to its final database, GDS and views, and the leakage ECO on that block, whose database is
the release. ``make signoff SIGNOFF_ARGS=--record`` on them (the ECO's sign-off run again alone after
its resized-cell goal was set to the ECO's own count) ended SIGNOFF OPEN for both configurations,
and a second run without --record passed record and ended the same, 28 checks passed on the block
and 30 on the ECO, with every failure listed in tb/pending:

- sign-off's gatesim on both, a tool row (Known limitations), with gate_sim.sh passing 44 of 44 runs
  on each of the three netlists in its place;
- the block database's idle ratio of 15.5% before its leakage ECO, and the fault open_rl_gate whose
  check therefore fails without it. The release's database gives 11.4%.

Figures
~~~~~~~

Run 31, from sign-off and the project's checks in the same ``make signoff``
(runs/excerpts/run31_make_signoff.txt):

=========================================  ==================  ===========================
Figure                                     Limit               Run 31, ECO (block)
=========================================  ==================  ===========================
Setup slack at SS, func                    +20 ps (ECO)        +24.8 ps (+51.7 ps)
Setup slack at SS, shift                   +20 ps (ECO)        +4,659 ps (+4,634 ps)
Hold slack at FF, func and shift           +5.6, +4.3 ps       +8.0, +7.8 ps (+2.2, +1.1 ps)
Clock pin slew at TT                       60 ps               56.9 ps (57.3 ps)
Clock insertion clk, aclk at SS            350 / 420 ps        277.4, 312.0 ps (mean)
Clock skew clk, aclk at SS                 80 ps               40.6, 28.1 ps
Leakage at SS against the block            at least 40% less   63.9% less (0.2593 mW)
Idle over rated-load cell power            at most 15%         11.4% (15.5%, a miss)
Liberty views against the block            within 10 ps        620 of 620 arcs a corner
Router violations                          0                   0
Bench on the netlists (gate_sim.sh)        every run passes    44 of 44 on each
=========================================  ==================  ===========================

On the RTL the bench's figures are unchanged: 4,311 cycles a point at full load, 5,104 cycles of
latency at the rated rate and a pass of 25 cycles. The workload's faster window runs from 8,335 to
38,505 ns and the rated window from 43,531 to 63,531 ns.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.1's limitations stand, and release 1.2 adds these. Sign-off's gatesim runs every flop,
the aclk divider too, as a nonblocking assignment without delay, so on the repaired netlists aclk
rises after the clk flops have changed and the bench runs that reset the block in operation fail at
their reset checks. It stays open as a tool row in tb/pending, and scripts/gate_sim.sh runs the
bench on both netlists in its place, with the divider modelled as in the RTL. A reset word can also
drop a packet of an instance east of the reset one when it overtakes that packet's last echoes, and
that point is lost. A response that the master has not taken when the aclk reset acts is withdrawn.

Release 1.1
-----------

Release 1.1 is release 1.0's block with lower leakage. An ECO on release 1.0's routed database
swaps LVT logic cells for their RVT twins wherever setup at SS keeps a 25 ps guard. Nothing else
changes: no cell is added, removed or moved, no wire is touched, and the clock tree keeps its
masters. The RTL, the testbench, the constraints and the block's own flow are release 1.0's, and
``make`` still builds release 1.0's databases, from unchanged inputs, before the ECO runs on them.

Status
~~~~~~

Release 1.1 was signed off at commit cf0b162 with the idle ratio taken against the workload's
faster window. check_power_ratio at the rated load, one point every 5,000 cycles, has not been run
on it, so it is not called signed off until that check has run. From its measured full-load and
idle power the ratio at the rated load estimates to 11.1% (limit 15%). Its release run, run 27 of the run records, was
one ``make signoff SIGNOFF_ARGS=--release`` of that commit in a fresh clone, into an empty build
folder, and took 4 h 2 min. It rebuilt release 1.0's block and the ECO from the committed files,
wrote the views of both, and printed SIGNOFF PASS for both configurations under the release bars:
the block with 30 passed, and the ECO with 31 passed, among them frozen (26 of 26, only masters
changed) and record (21 of 21 against run 25's figures). Every project check passed on both
databases. The figures below are run 25's, which the release run repeated. Compared byte for byte
with run 25's build, 48 of the 49 databases and views are equal; the block's functional view SDC
holds the same constraints with two pairs of SRAM derate lines in the other order, as OpenSTA's
write_sdc does not keep their order from run to run.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0's logic was almost all LVT, which leaks about six times as much as RVT at SS, and most
of its paths had slack to spare. flow/tench_rld/eco_leakage.tcl reads the block's 6_final.odb and
its SS parasitics and swaps LVT cells to RVT in rounds, from cells whose worst path has 400 ps of
slack down to 70 ps. After each round it gives back LVT cells on every path below the guard. Then
it checks slew, capacitance and fanout at SS, and times hold at FF and shift setup at SS, one
session each, on both databases. It swapped 53,419 of the 66,489 LVT logic cells. It keeps every
cell of the clock network (buffers, gates, the dummy loads of the tree, the clock select, the aclk
divider and the inverter between them), the SRAMs, taps, tie cells and fill. The L and R masters have the same size, pins and pin shapes, and the kit's DRC deck has
no width or spacing rule on the Vt layers, so no fill changes. The guard is 5 ps above the setup
target of +20 ps. It covers differences between the ECO's timing and sign-off's own extraction,
which agreed to 0.01 ps in run 25 (+25.15 ps in the ECO's own timing, +25.147 ps in sign-off's). Why the rounds stop at 70 ps is in the run records (run 21).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Leakage and power are at SS in func mode, with the workload's full-load activity unless said.

==========================================  ====================  =====================
Figure                                      Release 1.0 (run 20)  Release 1.1 (run 25)
==========================================  ====================  =====================
Logic cells LVT / RVT / SLVT                66,489 / 4,527 / 97   13,070 / 57,946 / 97
Standard-cell leakage (the 40% target)      0.7181 mW             0.2626 mW, 63.4% less
Standard-cell leakage, workload activity    0.8595 mW             0.3116 mW
Full-load cell power                        14.580 mW             13.480 mW
Idle over full-load cell power (15%)        13.5%                 9.7%
Block power, SRAMs at 1.5 mW each           29.94 mW              28.84 mW
Setup WNS at SS, func and shift (+20 ps)    +35.4, +4,829.4 ps    +25.1, +4,852.9 ps
Hold WNS at FF, func and shift              +5.6, +4.3 ps         +8.6, +8.6 ps
Worst data slew at SS (320 ps)              269 ps                308.9 ps
Clock insertion clk, aclk at SS             297.9, 326.0 ps       297.9, 325.9 ps
Clock skew clk, aclk at SS                  53.8, 12.8 ps         53.8, 12.7 ps
Static IR drop                              0.54%                 0.52%
Chain hop setup (SS), hold (FF)             +229.2, +74.7 ps      +154.4, +90.5 ps
Liberty views against the block (10 ps)     within 0.8 ps         within 1.0 ps
==========================================  ====================  =====================

The standard-cell leakage of the target is check_leakage's: scripts/report_leakage.tcl on each
database with report_power's default activity. Every other target of release 1.0 holds on the ECO
database, with the figures of the run records (run 25). Sign-off's frozen check proves that only
masters changed: cells_added, cells_removed, cells_moved and nets_rerouted are 0, cells_resized is
53,419, and every metal and via layer is unchanged.

The clock-to-output of the ports that now start at RVT registers is later: the latest output at
SS (s_axi_rdata[22]) moved from 426.9 to 475.1 ps, and the chain hop's setup slack at SS fell
from 229.2 to 154.4 ps. The chip should time the row with release 1.1's views.

Views and rebuilding them
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's views come from the ECO database, in build/tench_rld_leakage: 6_final.gds, and in
views/ the abstract tench_rld.lef, the late and early Liberty views of SS, TT and FF, the three
SPEF files, the netlist tench_rld.v and tench_rld_func.sdc and tench_rld_shift.sdc. None is kept in
the repository. The abstract equals release 1.0's byte for byte, and the netlist and SPEF differ
only in cell masters. The functional SDC names another aclk register (kern_wdata[34] in place of
kern_wdata[32]) as the AXI ports' reference pin: the constraints take the register nearest aclk's
mean arrival (at_mean_arrival), and with the flops' clock pins now mostly RVT another register is
nearest, while the mean stays 320.1 ps at SS. The shift SDC equals release 1.0's but for its date.

==========================  ===================================================================
Command                     Result
==========================  ===================================================================
``make handoff``            release 1.1's final database, GDS and every view (the block to GDS
                            first, then the ECO, then the views; one corner a session)
``make leakage_eco``        the ECO database, build/tench_rld_leakage/5_leakage.odb, and its
                            report reports/leakage_eco.txt
``make signoff``            both configurations, release 1.0's and 1.1's, with the project's
                            checks on both databases (``SIGNOFF_ARGS=--release`` for the bars)
``make handoff-1.0``        release 1.0's views, in build/tench_rld
==========================  ===================================================================

OpenROAD runs at 8 threads. A second run of the ECO stage at that count gave the same database
byte for byte.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.0's limitations stand: empty SRAM cells with typical timing views only, DRC sampled in
windows, no LVS deck, one extraction for the three SPEF files, and the RL clock gate tested in
idle only by the row bench (a proof now shows that holding it open changes no output). The ECO adds these. The worst data slew at SS is 308.9 ps against the
limit of 320 ps. The ECO swapped by its own timing, which read its parasitics from the block's
views; sign-off re-extracts and agreed within 0.01 ps. Leakage figures are the kit's Liberty tables
summed by OpenSTA, not a measurement. Idle power of the whole block, SRAMs included, is still not
measured. The functional view SDC is not stable byte for byte between builds, because the SRAM
masters' derate lines come out of write_sdc in either order. The constraints are the same.

Release 1.0
-----------
Release 1.0 hands tench_rld to chip integration: one hardened ASAP7 block at 1.0 GHz that the
chip abuts eight times in a row, with the views and notes needed to place and time the row. The
block takes a 1,024-bin histogram every 5,000 cycles on its histogram chain, corrects it for
pile-up, runs eight Richardson-Lucy iterations against a pulse kernel, and sends the four
strongest echoes east on its result chain. A 500 MHz AXI4-Lite slave loads the kernel table.

Contents
~~~~~~~~

The release is the repository at the commit that its release run built, and the views that
``make handoff-1.0`` builds from it (``make handoff`` in that commit). No view is kept in the repository.

=============================  ================================================================
Deliverable                    Where
=============================  ================================================================
RTL, frozen                    rtl/, with the SRAM simulation models in models/
Layout                         build/tench_rld/6_final.gds
Abstract                       build/tench_rld/views/tench_rld.lef
Timing, late and early         tench_rld_SS.lib, _TT.lib, _FF.lib and tench_rld_SS_early.lib,
                               _TT_early.lib, _FF_early.lib in build/tench_rld/views
Parasitics                     tench_rld_SS.spef, _TT.spef, _FF.spef in the same folder
Netlist                        tench_rld.v in the same folder
Constraints                    tench_rld_func.sdc and tench_rld_shift.sdc in the same folder
Specification and notes        the plan, the interface specification, the integration notes
                               and the design review, in doc/
=============================  ================================================================

The integration notes give each view's corner, mode, maker and check, and everything the chip
needs at the row's level: abutment, clocks, power, resets and test.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Every view is rebuilt from the committed files by make, in an empty build folder:

==========================  ===================================================================
Command                     Result
==========================  ===================================================================
``make handoff-1.0``        the final database and GDS, then every view
``make views_SS``           the SS views, the abstract, the netlist and the func SDC (likewise
                            views_TT and views_FF for their corner's views and SPEF)
``make views_shift``        the shift SDC
``make signoff``            everything above, the shift simulation, the sign-off command and
                            the project's checks (``SIGNOFF_ARGS=--release`` for the release
                            bars)
==========================  ===================================================================

OpenROAD runs at 8 threads. At that count a rebuild repeats every database byte for byte, and the
GDS, SPEF and SDC differ only in the dates in their headers.

Status
~~~~~~

Release 1.0 was signed off at commit 1851640 with the idle ratio taken against the workload's
faster window. At the rated load the ratio has not been measured. It estimates to 15.3% from the
figures below (idle + (full - idle) x 4,311 / 5,000 = 12.84 mW of rated load), over the 15% limit,
so release 1.0 is listed as missing that target and is not called signed off. Its release run, run 20 of the run records, was one
clean ``make signoff SIGNOFF_ARGS=--release`` of that commit in a fresh clone, into an empty build
folder. It rebuilt the block to GDS, wrote every view above, printed SIGNOFF PASS under the release
bars (30 passed; not applicable: frozen, antenna, rebuilt, levels), and passed every project
check. The figures below are that run's. Its databases and Liberty views are byte for byte those
of runs 16 and 19.

Targets
~~~~~~~

=========================================  ==============  ==================================================
Target                                     Limit           Run 20
=========================================  ==============  ==================================================
Core clock at SS, 5% OCV, 30 ps            1.0 GHz         setup +35.4 ps, every mode and corner
uncertainty
Hold, every mode and corner                met             +4.3 ps (shift, FF), +5.6 ps (func, FF)
AXI4-Lite clock                            500 MHz         met in the same timing
Point throughput                           5,000 cycles    4,311 cycles
Point latency at the rated rate            6,000 cycles    5,104 cycles
Die                                        26,190 um2      26,189.6 um2 (144.774 x 180.900 um)
Clock insertion (clk, aclk) at SS          350, 420 ps     297.9, 326.0 ps
Clock skew (clk, aclk) at SS               80 ps           53.8, 12.8 ps
Clock pin slew at TT                       60 ps           54.9 ps
Data slew                                  320 ps          269 ps (SS)
SLVT share                                 32%             0.14%
Idle over full-load cell power             15%             13.5% (1.968 of 14.580 mW)
Static IR drop per rail                    3%              0.54% (VDD), 0.34% (VSS)
Liberty views against the block            10 ps           within 0.8 ps on all 620 arcs a corner
Chain hop between copies                   met             setup +229.2 ps (SS), hold +74.7 ps (FF)
East and west pin pairs                    exact           99 of 99
Scan                                       eight chains    7,100 flops, 7,116 bits shifted through
=========================================  ==============  ==================================================

Known limitations
~~~~~~~~~~~~~~~~~

The SRAMs are empty cells in the GDS, with typical timing views only, so their paths carry a
wider derate and their power is an estimate. Sign-off's DRC samples 57 of the die's 285 windows a
draw, and two draws found no violation in the judged rules. ASAP7 has no LVS deck, so LVS traces
metal and vias to the cells' pins without extracting devices. The three SPEF files are one
extraction, since the platform has one set of RC rules. The RL engine's clock gate is checked in
idle only by the row bench, because no port shows it. A proof that holding it open changes no
output was undecided at release 1.0 and was completed later by k-induction (tests/proofs), on the
same RTL. Idle power of the whole block, SRAMs
included, is not measured.
