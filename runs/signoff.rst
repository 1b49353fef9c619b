Whole sign-off runs
===================

Run 16
------

``signoff run signoff/tench_rld.toml -j 4 --record`` on run 16's final database (run 14's routed
block after the closing ECO and the second ECO round), in both modes (func and shift) at SS, TT and
FF, every group. The command was run twice on the same database. The first run passed every check;
it printed SIGNOFF FAIL because the three pending rows of runs 14 and 15 had nothing left under
them ("nothing fails under the pending row ...: remove the row" in slack, clocks and electrical).
The rows were removed and the second run printed::

    SIGNOFF PASS tench_rld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both runs gave the same figures and items, but for those three rows.

===========  ===================================================================================
Check        Result on run 16 (both runs)
===========  ===================================================================================
lock         pass
design       pass, 14 items
bench        pass, all 11 runs (4,311, 5,104 and 25 cycles in goals)
coverage     pass (99.7% of lines, 99.4% of branches)
mutants      pass (28 of 30, control 20 of 20); survivors 28 and 30 stand, see the README
gatesim      pass, 22 items
size         pass
equiv        pass (compared with scan_en and scan_mode low)
rtl          pass
structure    pass, with the listed constant and unread AXI ports
crossings    pass
placement    pass
macros       pass
grid         pass
routing      pass: 0 opens, shorts or rule violations among 71,560 signal nets, none above M7
antenna      not applicable: the kit has no antenna rules
power        pass: 29.94 mW at SS on the workload (100% of pins annotated)
ir           pass: 0.54% on VDD, 0.34% on VSS (static, fed over the 13 M7 pin shapes of each)
drc          pass (57 of 285 windows drawn; 17,233 markers in 13 rules that stock blocks break too,
             which the command does not judge)
lvs          pass (ASAP7 has no LVS deck; metal and vias traced to the cells' pins)
corners      pass
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
slack        pass: setup +35.4 ps (func, SS), hold +4.3 ps (shift, FF) and +5.6 ps (func, FF)
clocks       pass: clock slew 54.9 ps at TT (limit 60), port skew 14.5 ps for clk at SS (limit 50)
electrical   pass: worst data slew 269 ps at SS (limit 320), no port without a buffer
goals        pass
faults       pass: every planted fault failed its check
===========  ===================================================================================

Excerpts: runs/excerpts/signoff_setup_path.txt, signoff_hold_path.txt and signoff_drc_summary.txt,
written by scripts/excerpt_signoff.py from the first run's reports. The figures in runs/signoff.csv
(setup 35.4 ps, hold 4.3 ps, 26,190 um2 die, 9,383 um2 of cells, 292,340 um of wire, 29.94 mW)
were recorded by both runs with the same values.

The project's checks on run 16 (``make check-floorplan-final checks``) all passed:
check_floorplan (10 checks on the final database), check_clock_tree (clk 244.1 to 297.9 ps,
skew 53.8 ps; aclk 313.2 to 326.0 ps, skew 12.8 ps, at SS), check_vt_mix (SLVT 0.14%),
check_power_ratio (13.5%: idle 1.968 mW against 14.580 mW), four_state_sim, row_sim, check_liberty
(setup, hold and latest output within 1 ps at every corner; the earliest output, which it does not
judge, up to 21.0 ps off, see the README) and check_abutment (setup +229.2 ps at SS, hold +82.0 ps
at FF). The shift simulation of the final netlist passed (7,116 bits over 1,776 cycles).

Run 14
------

``signoff run signoff/tench_rld.toml -j 6 --record`` on run 14's routed database, before the closing
ECO, in both modes (func and shift) at SS, TT and FF. Every check was run. The verdicts below are
as the command printed them. Where it printed FAIL with "nothing fails under the pending row", the
check itself passed and only the pending list of the earlier session was stale; that list has been
rewritten from this run.

===========  ===================================================================================
Check        Result on run 14
===========  ===================================================================================
lock         pass
design       pass, 14 items
bench        pass, all 11 runs
coverage     pass (99.7% of lines, 99.4% of branches)
mutants      pass (28 of 30, control 20 of 20); survivors 28 and 30 stand, see the README
gatesim      check passed (22 items); stale pending row only
size         pass
equiv        check passed; stale pending row only (compared with scan_en and scan_mode low)
rtl          check passed; stale pending row only
structure    check passed with the listed constant and unread AXI ports; stale pending row only
crossings    check passed; stale pending row only
placement    check passed; stale pending row only
macros       check passed; stale pending row only
grid         check passed; stale pending row only
routing      check passed; stale pending row only
antenna      the kit has no antenna rules; stale pending row only
power        check passed; stale pending row only
ir           check passed; stale pending row only
drc          check passed (57 of 285 windows drawn; 17,219 markers in 13 rules that stock blocks
             break too, which the command does not judge); stale pending row only
lvs          check passed (ASAP7 has no LVS deck; metal and vias traced to the cells' pins)
corners      check passed; stale pending row only
parasitics   check passed; stale pending row only
sdc          pass
constrained  pass
exceptions   pass
slack        open: hold at FF -8.8 ps in shift mode (8 endpoints), -7.9 ps in func mode (5); setup
             met everywhere (+42.1 ps)
clocks       open: the [[timing.offset]] entry for the aclk divider named its output net, which
             matches no register; with the instance name, a run of this group alone
             (--only clocks) passes port skew and leaves the TT clock slew of one leaf, 70.8 ps
             against 60
electrical   open: 455 ps of slew on the clock select's control net (limit 320)
goals        check passed (4,311, 5,104 and 25 cycles); stale pending row only
faults       pass: every planted fault failed its check (below)
===========  ===================================================================================

Faults. Each planted fault turned its check from pass to fail: coates_gate_reset (row_sim),
late_chain_setup (check_abutment), late_view_output (check_liberty), moved_chain_pin
(check_floorplan), slvt_swap (check_vt_mix) and unreset_result_valid (four_state_sim). The clean
copies of check_clock_tree, check_liberty, check_abutment, check_vt_mix, check_floorplan, row_sim,
four_state_sim and check_power_ratio (13.5%: idle 1.968 mW against 14.580 mW) passed, and
slow_clock_leaf failed check_clock_tree as planned, and open_rl_gate failed check_power_ratio
as planned. The run ended with SIGNOFF FAIL: the three open timing items above, and for the rest
only the stale pending rows. Its figures are in runs/signoff.csv (setup slack 42.1 ps, hold slack
-8.8 ps, 26,190 um2 die, 292,440 um of wire, 29.95 mW at SS on the workload).

The closing ECO's database (run 15) has had only the timing group, whose results are in the run
records.
