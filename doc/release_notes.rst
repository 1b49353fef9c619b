Tench-RLD release 1.0 notes
===========================

Release 1.0 hands tench_rld to chip integration: one hardened ASAP7 block at 1.0 GHz that the
chip abuts eight times in a row, with the views and notes needed to place and time the row. The
block takes a 1,024-bin histogram every 5,000 cycles on its histogram chain, corrects it for
pile-up, runs eight Richardson-Lucy iterations against a pulse kernel, and sends the four
strongest echoes east on its result chain. A 500 MHz AXI4-Lite slave loads the kernel table.

Contents
--------

The release is the repository at the commit that its release run built, and the views that
``make handoff`` builds from it. No view is kept in the repository.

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
--------------------

Every view is rebuilt from the committed files by make, in an empty build folder:

==========================  ===================================================================
Command                     Result
==========================  ===================================================================
``make handoff``            the final database and GDS, then every view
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
------

Release 1.0 is signed off at commit 1851640. Its release run, run 20 of the run records, was one
clean ``make signoff SIGNOFF_ARGS=--release`` of that commit in a fresh clone, into an empty build
folder. It rebuilt the block to GDS, wrote every view above, printed SIGNOFF PASS under the release
bars (30 passed; not applicable: frozen, antenna, rebuilt, levels), and passed every project
check. The figures below are that run's. Its databases and Liberty views are byte for byte those
of runs 16 and 19.

Targets
-------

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
-----------------

The SRAMs are empty cells in the GDS, with typical timing views only, so their paths carry a
wider derate and their power is an estimate. Sign-off's DRC samples 57 of the die's 285 windows a
draw, and two draws found no violation in the judged rules. ASAP7 has no LVS deck, so LVS traces
metal and vias to the cells' pins without extracting devices. The three SPEF files are one
extraction, since the platform has one set of RC rules. The RL engine's clock gate is checked in
idle only by the row bench, because no port shows it, and a proof that holding it open changes no
output is undecided after 30 minutes (tests/proofs). Idle power of the whole block, SRAMs
included, is not measured.
