Tench-RLD integration notes
===========================

The chip places eight copies of tench_rld in a row, west to east, abutted. Each copy is a
144.774 x 180.900 um block with clk on its north edge, the two chains on its west and east edges,
and AXI4-Lite, reset, clock phase and scan on its south edge. The histogram chain and the result
chain pass from each copy's east edge straight into the next copy's west edge, so the row needs no
wiring between instances. These notes are for release 1.2, the block with the reset repairs and
release 1.1's leakage ECO on it (release notes, Release 1.2). Its behaviour at a reset is in Reset
below and in the interface specification. Outline, pins, abutment, clocks' structure, power pins
and test are release 1.1's unchanged. Release 1.2's views come from run 31 of the run records and
must be used, since its netlist and layout differ from release 1.1's. The timing, power and drop
figures below are still release 1.1's, from run 25 (the ECO database and its views) unless a release
1.0 run is named. They have not been measured again on release 1.2's views; run 31's sign-off and
check figures are in the release notes, Release 1.2.

Hand-off views
--------------

``make handoff`` builds the release's final database and views: the block to GDS, the leakage ECO
on it (flow/tench_rld/eco_leakage.tcl), and the ECO's final database. The GDS is written beside
that database (build/tench_rld_leakage/6_final.gds) and the views into
build/tench_rld_leakage/views. None of them is kept in the repository. The make targets
leakage_views_SS, leakage_views_TT and leakage_views_FF run flow/tench_rld/views.tcl once per
corner on the ECO database, and leakage_views_shift runs it for the shift constraints. The SS
session also writes the abstract, the functional SDC and the netlist. ``make handoff-1.0`` builds
the block's own views, before the ECO, into build/tench_rld/views the same way (targets views_SS and so on).

===========================  =================  ========================  ==========================
View                         Corner and mode    Made by                   Checked by
===========================  =================  ========================  ==========================
6_final.gds                  layout             final (final.tcl,         sign-off drc and lvs
                                                KLayout)
tench_rld.lef                abstract           views_SS,                 check_floorplan's pin
                                                write_abstract_lef        pairs, on 6_final.odb
tench_rld_SS.lib, _TT, _FF   each corner,       views_SS, _TT, _FF,       check_liberty, and
                             func, late (max)   write_timing_model and    check_abutment (setup)
                                                the AXI arcs
tench_rld_SS_early.lib,      each corner,       the same sessions         check_liberty, and
_TT_early, _FF_early         func, early (min)                            check_abutment (hold)
tench_rld_SS.spef, _TT, _FF  one extraction     the same sessions,        read by check_liberty
                                                extract_parasitics        and check_clock_tree
tench_rld.v                  every mode         final, copied by the      shift_sim and the
                                                SS session                check_power_ratio
                                                                          workload run
tench_rld_func.sdc           func               views_SS, write_sdc       none
tench_rld_shift.sdc          shift              views_shift, write_sdc    none
===========================  =================  ========================  ==========================

SS, TT and FF are the kit's slow (0.63 V, 100 °C), typical (0.70 V, 25 °C) and fast (0.77 V,
0 °C) libraries.

Each corner has two Liberty views, and the chip needs both. The late view (tench_rld_TT.lib at TT)
is for setup and max analysis and is read with ``read_liberty -max`` in OpenSTA. The early view
(tench_rld_TT_early.lib) is for hold and min analysis and is read with ``read_liberty -min``. It is
the same model, except that each output's clock-to-output tables come from its earliest path.
write_timing_model gives each output one table per edge, filled from its latest path. The earliest
path was 11.6 to 30.0 ps shorter at SS in release 1.0 (run 16), mostly in the clock tree, because the kit's pin capacitance
ranges give min analysis smaller loads. Both paths of every output start at the same register.

check_liberty times the routed block flat and a top with one copy of the views, from an ideal clk
edge with zero port delays, and passes when every arc agrees within 10 ps. With the late and early
views of run 25:

======  ====  ===============  =============================  ===============================
Corner  Arcs  Setup and hold   Latest output, view - block    Earliest output, view - block
======  ====  ===============  =============================  ===============================
SS      620   within 0.1 ps    +0.7 ps (s_axi_rdata[22])      +1.0 ps (scan_out[3])
TT      620   within 0.1 ps    +0.4 ps (s_axi_rdata[24])      +0.6 ps (scan_out[3])
FF      620   within 0.1 ps    -0.3 ps (scan_out[3])          +0.4 ps (scan_out[3])
======  ====  ===============  =============================  ===============================

The views relate every port to clk. The AXI ports are timed against the block's aclk, which it
makes itself, so views.tcl adds their arcs with reference to the rising clk edge on which aclk
rises, measured through the divider flop, the clock select and the aclk tree. rst_n reaches both
clk registers and the slave's aclk registers, so its setup and hold arcs are timed the same way,
over both, in place of the model's, which cover the clk registers only. The models cannot
say that only every other clk edge carries an AXI transfer, so the chip times the AXI paths with a
multicycle of two clk cycles for setup and one for hold, as it does inside its own controller. The
views carry no derates or clock uncertainty, so the chip applies its own. Fourteen ports have no
arc: scan_en and scan_mode, which are held low in functional mode, s_axi_awaddr[1:0],
s_axi_araddr[1:0] and s_axi_wstrb, which the block ignores, and s_axi_bresp and s_axi_rresp, which
are constant OKAY.

The two SDC files are the block's own modes, written back by write_sdc. They contain no
set_driving_cell, no source command and no absolute path, and the port budgets appear as numbers
against one register's clock pin. tench_rld_func.sdc holds scan_en and scan_mode at 0 by case
analysis and keeps a multicycle of 10 clk cycles for setup and 9 for hold from scan_en, which acts
only where scan_en is left free. Its budgets are 350 ps on the chain, reset, phase and scan ports
and 900 ps on the AXI ports, with loads of 4 fF (8 fF on the AXI outputs). tench_rld_shift.sdc has
clk at 10 ns (100 MHz), scan_mode at 1 by case analysis, scan_en free, and 3,000 ps budgets and
8 fF loads on every port.

The platform has one extraction model, so the three SPEF files are the same extraction under each
corner's name and differ only in the date in their headers.

The GDS holds the seven SRAMs (six fakeram_256x64 and one fakeram7_128x64) as empty cells, because
the platform has no layout for them. Sign-off's DRC found no violation in the judged rules on the
57 of 285 windows it drew. It does not judge 17,233 markers in 13 rules that stock blocks also
break. ASAP7 has no LVS deck, so sign-off's LVS traced metal and vias to the cells' pins and found
0 opens, 0 shorts and every one of the 327 ports labelled on its pin. Neither sign-off nor the
project's checks read the LEF itself. Its pins come from the database that check_floorplan
checked.

Abutment
--------

The copies are placed unmirrored (R0), at the same y and at an x pitch of 144.774 um, the block's
width. Every east-edge chain pin lies at the offset, layer and size of its west-edge partner, so
the pins meet with no gap. check_floorplan on run 25's ECO database finds 99 of 99 pairs exact.

=================  =================  ============================  ==========================
West edge          East edge          y of the shape (um)           Direction at the west edge
=================  =================  ============================  ==========================
hist_in_valid      hist_out_valid     177.744                       in
hist_in_data[i]    hist_out_data[i]   177.552 - 0.192 i (bit 63     in
                                      at 165.456)
res_in_valid       res_out_valid      165.264                       in
res_in_data[i]     res_out_data[i]    165.072 - 0.192 i (bit 31     in
                                      at 159.120)
res_in_ready       res_out_ready      158.928                       out
=================  =================  ============================  ==========================

Every chain pin is an M4 shape 0.240 um long, reaching in from its edge, and 0.024 um high (y to
y + 0.024 um), at a pitch of 0.192 um.

Chain outputs come straight from flip-flops and chain inputs go straight into flip-flops, so each
hop is one register-to-register path across the shared edge. check_abutment joins two copies of the
views with no wire between them, drives both clk pins with the same 1 ns clock, propagated through
the views' clock arcs, and times every hop. Setup uses the SS late view with 30 ps uncertainty. Hold
uses the FF views, late for max and early for min, with 8 ps uncertainty.

===============  ================================  ================================
Receiving pin    Worst setup slack, SS (ps)        Worst hold slack, FF (ps)
===============  ================================  ================================
hist_in_valid    154.4                             227.9
hist_in_data     312.7 (bit 50)                    90.5 (bit 54)
res_in_valid     240.4                             173.1
res_in_data      632.4 (bit 5)                     106.7 (bit 8)
res_out_ready    393.1                             159.3
===============  ================================  ================================

Both clk pins see the same edge in this check, so any skew that the chip's tree leaves between
neighbouring copies comes straight off these slacks. A later clock at the receiving copy costs
hold and an earlier one costs setup. That skew must stay below 90.5 ps at FF and 154.4 ps at SS.
In release 1.0 the slacks were 74.7 ps at FF and 229.2 ps at SS: the RVT registers launch the chain
outputs later, which costs setup and gives hold.

At the west end of the row the dispatcher drives the histogram chain into the first copy. There
res_in_valid must be tied low, and res_in_ready may be left unconnected. At the east end the
collector must drive res_out_ready.

No halo or keep-out is set around the outline in the floorplan script, the plan or the LEF. Cells
sit in the core, 2.16 um inside every edge, and in release 1.0's final DEF (run 16), whose wires the
ECO leaves as they are, only the chain nets run
within 2 um of the west and east edges, ending at their pins. The copies therefore need no gap
beyond abutment. The LEF obstructs M1 to M7 over the whole outline, so the chip routes nothing
over the block below M8. No DRC of two abutted copies is recorded, since sign-off's DRC reads one
block.

Clocks
------

clk is an M5 pin at the centre of the north edge (x 72.384 to 72.408 um, 0.240 um deep). Sign-off
timed the block with a BUFx4_ASAP7_75t_L driving it, and the views give the pin 14.7 fF at SS,
15.2 fF at TT and 15.9 fF at FF. The tree inside the block has two clocks, clk and the divided
aclk.

================  ======  =========================  =====  ==========================  =====
Measure           Corner  clk min / mean / max (ps)  Skew   aclk min / mean / max (ps)  Skew
================  ======  =========================  =====  ==========================  =====
views session     SS      210.5 / 241.5 / 262.9      52.4   277.3 / 284.1 / 289.1       11.9
views session     TT      161.3 / 183.3 / 202.1      40.8   206.9 / 212.3 / 216.3       9.4
views session     FF      133.7 / 150.1 / 169.1      35.4   167.9 / 172.5 / 175.8       7.9
check_clock_tree  SS      244.1 / 276.4 / 297.9      53.8   313.2 / 320.1 / 325.9       12.7
================  ======  =========================  =====  ==========================  =====

The leakage ECO kept every cell of the tree, the divider and the clock select, so these rows are
release 1.0's within 0.2 ps; the flops' clock pins, now mostly RVT, load the leaves slightly less.

Each views session writes its row to reports/views_timing_SS.txt (TT, FF). These rows take an ideal
edge at the clk pin, as the Liberty arcs do, over every register and SRAM clock pin (6,958 on clk
and 148 on aclk) except the divider flop. check_clock_tree drives clk with the BUFx4 of the
functional SDC, removes the derates and leaves out the divider and the clock gates. It measures
insertion only at SS, against limits of 350 ps (clk), 420 ps (aclk) and 80 ps of skew. The chip
should balance its tree on the views rows. The views' clk pin also carries a min_clock_tree_path of
0.8 ps (SS). The divider flop and the RL clock gate sit on the clk pin's own net, and no register of
the tree is that early.

The block divides clk by two itself. Its divider flop copies aclk_phase on every rising clk edge,
and the flop's output drives the aclk tree through the test-mode clock select. The chip must drive
aclk_phase high exactly in the clk cycle before its own AXI clock rises, so that the block's aclk
rises on the same clk edge as the controller's. For example, with the chip's aclk rising at clk
edges 0, 2 and 4, aclk_phase is high between edges 1 and 2 and between edges 3 and 4, and low
otherwise. That is the value at the D input of the chip's divide-by-two flop. Each register stage
between the chip's divider and the pin delays the phase by one clk cycle, and a phase one cycle
early or late inverts the block's aclk. The AXI paths, which sign off against a 2 ns aclk, then
have half the time. A source retimed once beside each instance must therefore start from the
divider's output (the chip's aclk as data), not from its D input.

In functional mode scan_en and scan_mode must both be low. In shift both are high, scan_mode
passes clk to the aclk tree and scan_en opens every clock gate, so every flop shifts on clk.

Power
-----

The block's grid ends in M7 straps, which are its supply pins.

======  =====  =====  =========  ===========================  =============================
Rail    Pins   Layer  Width      Extent in y (um)             x of the first strap, pitch
======  =====  =====  =========  ===========================  =============================
VSS     13     M7     0.544 um   2.151 to 178.749             2.888 um, 10.8 um
VDD     13     M7     0.544 um   2.151 to 178.749             3.656 um, 10.8 um
======  =====  =====  =========  ===========================  =============================

Each VDD strap lies 0.224 um east of its VSS strap, and the last pair starts at x 132.488 um. No
signal of the block uses M8 or M9. The chip's M8 straps, which run east to west in ASAP7, must
reach all 13 pins of each rail through V7, and M9 carries the supply to them. No M8 pitch is set by
the block.

Sign-off's static IR drop on run 25 is 0.52% (3.30 mV) on VDD and 0.34% (2.15 mV) on VSS at SS. It
is computed with ideal supplies over the 13 M7 pin shapes of each rail, and with the SRAM power
below, so it is an estimate. The limit is 3% per rail, and the drops of block and chip add. That
leaves the chip's grid 2.48% on VDD and 2.66% on VSS down to the M7 pins. Any drop along the M7
straps between the chip's M8 crossings is outside the block's figure and counts against the chip.

=================================  ==========  ====================================================
Figure (run 25, SS, func mode)     Power       What it covers
=================================  ==========  ====================================================
Full load, whole block             28.84 mW    sign-off power over the workload's full-load window
                                               (8,079 to 38,249 ns at 1 GHz). It contains 13.51 mW
                                               of standard cells (clock 4.87, sequential 5.59,
                                               combinational 3.06) and 15.33 mW for the seven SRAMs,
                                               taken from their Liberty models and the sign-off
                                               limits' 1.5 mW per SRAM, so an estimate.
Full load, standard cells          13.480 mW   check_power_ratio, same window, SRAMs left out
Idle, standard cells               1.308 mW    check_power_ratio, idle window (58,489 to 63,489 ns),
                                               core clock running, SRAMs left out
Idle over full load                9.7%        limit 15%
Idle, whole block                  --          not measured
=================================  ==========  ====================================================

Both take their activity from a simulation without cell delays, so glitch power is left out.

Reset
-----

rst_n is synchronous to clk, active low, and resets both clock domains. There is no reset of one
domain alone. It must be retimed beside each instance and held low for at least 16 clk cycles, and
it may fall in any clk cycle.
In the clk domain the core reset register samples rst_n, and the unit clock gates are held open
during reset so that idle units are reset too. The aclk domain follows through two aclk reset
registers behind the core one. aclk runs through reset, because the divider flop has no reset, so
aclk_phase must keep toggling while rst_n is low. Reset does not clear the SRAMs, so the kernel
table must be loaded after power-up. The ports during and just after reset are listed in the
interface specification, Reset.

The block takes a reset at the first aclk edge at or after the clk edge that first samples rst_n
low, so the clk logic enters reset one clk cycle after an aclk edge. The AXI slave samples rst_n
at that aclk edge itself, accepts no request after it, and answers there every request that is
still open (interface specification, Requests during a reset). A request held through the reset is
accepted at the fourth aclk edge after the edge that first samples rst_n high, seven or eight clk
cycles after it (interface specification, Reset). The AXI controller should keep bready and rready
high for an instance while it is reset, since a response that is still pending when the aclk reset
acts, six clk cycles after the aclk edge that takes the reset, is withdrawn.

A reset loses every point, word and credit held in the instance, including other instances'
traffic in its hops. After each reset the instance sends one reset word (32'hC000_0000) east
ahead of every other word, and the collector must drop, on any reset word, every packet that it
holds partly, and then every echo of a source until that source's next header (interface
specification, Result chain). The reset also returns CTRL, ID and THRESHOLD of the instance to 0,
and with CTRL.enable clear it forwards the points addressed to it. After resetting any instance the
chip must stop the dispatcher, let both chains drain, wait until every instance reads
STATUS.idle = 1, write ID, THRESHOLD and CTRL of the reset instance again, and then give each
instance two credits again.

Test
----

Every flop is an SDFH scan flop, 7,100 in all, stitched into eight chains by placement.

======  ============================  ======
Chain   Ports (south edge)            Flops
======  ============================  ======
0 to 3  scan_in[i] to scan_out[i]     888
4 to 7  scan_in[i] to scan_out[i]     887
======  ============================  ======

The chains shift at 100 MHz with scan_mode and scan_en high, and capture with scan_en low and
scan_mode still high. The shift simulation of run 25's ECO netlist passes, 7,116 bits over 1,776
cycles. The Liberty views model functional mode only. Shift and capture are timed with
tench_rld_shift.sdc, within whose budgets the block passed sign-off in shift mode (hold +8.6 ps at
FF in run 25; +4.3 ps in release 1.0).

Open items
----------

Release 1.2 is not signed off (release notes, Release 1.2, Status). Releases 1.1 and 1.0 were
signed off at commits cf0b162 and 1851640 with the idle ratio against the workload's faster window;
at the rated load it has not been measured on them, and release 1.0's estimate of 15.3% is over the
limit (release notes, Status of each release). Their views are built from those commits.

The SRAM masters' two pairs of derate lines in tench_rld_func.sdc can come in either order from one
build to the next, because write_sdc does not keep their order. The constraints are the same, so a
comparison of that view between builds should not go by its bytes alone.

The worst data slew at SS on the ECO database is 308.9 ps against the limit of 320 ps
(u_fill0.macro_wdata[38]), where release 1.0 had 269 ps. Idle power of the whole block, SRAMs
included, is not measured.

Three limits of the views remain. The SRAMs are empty cells in the GDS with typical timing views
only, so the block times their cells with a derate of 10% in place of 5%, and their power is an
estimate. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins without
extracting devices. Sign-off's DRC judges 57 of the die's 285 windows a draw, and two draws (114
windows) found no violation in the judged rules, so the chip's full-die DRC is the first to see
the remaining windows.

