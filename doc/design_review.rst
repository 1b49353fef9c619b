Tench-RLD design review
=======================

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. A second reading of the plan added cases S1 to S4, and the hand-off views of the
routed block added H1, and faults seen at the ports of the signed-off block around its reset
added C1 and C2. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Testbench runs are named by their
plusargs (see design.json).

=====  ========  ================================================  ================================  ===============================
Case   Severity  Failing case                                      Fix                               Covered by
=====  ========  ================================================  ================================  ===============================
R1     blocker   An instance reset for 16 cycles in the middle of  Framing by gaps: an idle cycle    test=reset and test=framing
                 a point counts the next point's beats as this     before each point, 257 beats in
                 one's, so every later point is misread.           a row; the first beat after a
                                                                   gap is a header. Result words
                                                                   carry type and source ID.
R2     blocker   With the divider under rst_n, aclk has no edge    aclk_phase input; the divider     test=reset_axi and test=axi; the
                 during reset, so AXI outputs leave reset          flop is outside rst_n; the aclk   four-state Icarus run;
                 unknown, and a late reset inverts aclk.           reset is held for two aclk edges  aclk_phase in the port budgets
R3     serious   The platform's fakeram_256x64 model ORs a write   Own models of both macros: a      every bench run, on RTL and
                 into the old word, so est0 bin 0 reads 0x01F0     write replaces the word           netlists; sign-off macros check
                 after 0x0100 then 0x00F0.
R4     serious   A unit clock gate on a chain hop loses a word     Hop valid, ready, framing and     test=framing (points and
                 accepted while the unit is idle.                  merge flops on the ungated clock  upstream words through an idle
                                                                                                     and a busy instance)
R5     serious   N = 100 shots and 100 counts in one bin give a    Zero count gives zero; a count    model tests; test=case
                 ratio of exactly one and an infinite log.         at or above S (S = 0 too)         (coates vectors)
                                                                   saturates
R6     serious   Two adjacent bins at 0xFFFF are no maximum under  A maximum is a run of equal bins  model tests; test=case
                 a strict rule, or two maxima in one cycle under   with a lower bin on each side,    (picker vectors)
                 a loose one.                                      reported at its first bin
R7     serious   The result-chain hop has about 10 ps of hold      Input minimum of 0 ps in the      sign-off slack and clocks; the
                 margin at FF between abutting instances.          limits; chain port registers      abutment check of the pin
                                                                   clocked near the mean arrival     script
R8     serious   fakeram Liberty charges every clock edge, so an   Each SRAM wrapper gates its       sign-off power and ir
                 ungated SRAM costs 2.8 mW against 1.5 mW.         macro's clock with its enable;
                                                                   the update reads the estimate
                                                                   from a delay line
R9     minor     A credit word queued during point B takes one of  Credits are a count sent ahead    test=stall
                 the five entries that B reserved.                 of results; RL reserves five
                                                                   entries before it starts
R10    minor     The consume decision puts logic between           Only the valid path has the       sign-off port budgets; Liberty
                 hist_in_valid and its flop.                       compare; data goes straight to    comparison
                                                                   flops
R11    minor     The last bin of word w needs the ratio of bin     The pass is expected at 24        FIGURE pass_cycles, goal of 28
                 4w+10, so the pass is 24 cycles, not 23.          cycles
S1     serious   Kernel {128,64,32,24,4,4,0,0} and one corrected   The RL ratio is zero whenever     model test; test=case
                 bin at 1.0: f rounds to zero two bins later, the  the corrected value is zero;      (zero_ratio vectors)
                 ratio saturates, and the bin grows to 1.94.       only a nonzero value over zero
                                                                   saturates
S2     serious   Instance 3 in reset drops a point for instance 5  Recovery after a reset is         test=reset (recovery on
                 and a credit word of instance 1, so their         specified: stop the dispatcher,   one instance); row bench
                 credits are lost for good.                        drain, wait for STATUS.idle,      (three instances, resets in
                                                                   reload two credits each           a jam and on a credit word),
                                                                                                     scripts/row_sim.sh
S3     serious   An idle Coates behind its gate misses rst_n and   Every unit gate is held open      test=reset (reset with Coates
                 keeps its pointer at 1 while hist_rx resets to    while reset is active; the gate   gated and at fill buffer 1)
                 0, so the block hangs.                            latency is in the minimum length
S4     serious   aclk_phase aligned with the chip's aclk makes     aclk_phase is specified as the    every bench run (drives the stated
                 the block's aclk rise a clk cycle late, in        next value of the chip's aclk,    relation); integration notes
                 antiphase.                                        high in the cycle before it
                                                                   rises
H1     serious   The Liberty view holds one clock-to-output table  Early views (tench_rld_CORNER\_   check_liberty judges the earliest
                 per output edge, from the latest path. On the     early.lib) for min analysis,      output at SS, TT and FF; fault
                 same path the earliest arrival is up to 30 ps     with each output's tables from    late_early_view_output;
                 shorter at SS (the kit's pin capacitance          its earliest path; the late       check_abutment times the hop's
                 ranges), so a hold check at the top read up to    views stay for max analysis       hold with the early FF view
                 21 ps optimistic.
C1     serious   Instance 1 is reset while its hop holds echoes    One reset word (type 3) goes      row bench, splice run (three
                 3 and 4 of instance 0's first packet and the      east after every reset, ahead of  instances, the cut at several
                 header of its second. The collector takes the     every other word. On it the       word positions)
                 first header, two echoes and two echoes of the    collector drops every partial
                 next point as one whole packet.                   packet, then echoes with no open
                                                                   packet
C2     serious   The AXI slave accepts requests for up to six      The core reset register takes a   test=reset_axi (each request
                 clk cycles after the clk side is in reset, and    reset only at an aclk edge, at    kind over a sweep of reset
                 a table request open when the reset starts        which the slave samples rst_n     starts, and requests at the
                 never completes, so the controller waits for a    itself, stops and answers every   first aclk edge of a reset with
                 response for good.                                open request. The clk side        rst_n first low between aclk
                                                                   enters reset one clk edge later.  edges)
=====  ========  ================================================  ================================  ===============================

Noted without a fix: corrected values saturate at 4,095.94 by the fixed format, so a bin with more
than about 4,095 counts clips. With twelve fraction bits in the Coates ratio, the corrected value
of a weak bin is quantised in steps of N / 4096 counts, which is about 5 counts at 20,000 shots.
