Tench-RLD specification
=======================

Tench-RLD takes one lidar point every 5,000 cycles of a 1.0 GHz clock, corrects its 1,024-bin
histogram for pile-up, deconvolves it with eight Richardson-Lucy (RL) iterations against a pulse
kernel of NTAPS taps, and sends the four strongest echoes east on the result chain. NTAPS is six in
this build. The trial synthesis gave 60,700 cells with eight taps and 55,100 with six, both above
the planned 50,000, so six came nearest. The speed-mapped synthesis that meets 1 GHz gives 66,600
cells, and placement 65,600 standard cells besides the taps, so the planned size is corrected to
about 66,000 placed cells (see the run records). It is hardened on
ASAP7 as one flat macro, tench_rld, and the chip abuts eight copies west to east. The ports,
framing, word formats and registers are in the interface document (Tench-RLD interface); this
document gives the arithmetic, the pipeline, the clocks and the floorplan.

The reference model (model/tench_model.py) implements every rule below in integer arithmetic and
is bit-exact with the RTL. Where this text and the model disagree, it is a bug in one of them.

Number formats
--------------

=====================  ======  ===============  ============================
Quantity               Width   Fraction bits    Range
=====================  ======  ===============  ============================
count                  U16     0                0 to 65,535
corrected value        U16     4                0 to 4,095.9375
estimate value         U16     4                0 to 4,095.9375
forward convolution f  U16     4                0 to 4,095.9375
kernel tap             U8      0 (weight /256)  0 to 255, taps sum to 256
ratio q, correlation   U16     12               0 to 15.99976
shot count N           U24     0                0 to 16,777,215
=====================  ======  ===============  ============================

Every result that is narrowed is rounded half to even and then saturated at the format's maximum.
We write rne(x, s) for x / 2^s rounded half to even: the quotient q = x >> s is incremented when
the discarded bits are above one half, or exactly one half and q is odd. rne(x, 0) is x. sat16(x)
is min(x, 65535).

Reciprocal and ratio
--------------------

Both the Coates ratio and the RL ratio divide through one reciprocal unit (tench_reciprocal),
which takes a nonzero divisor D of up to 24 bits:

1. p is the position of the leading one of D (0 to 23), and m = D << (23 - p), so bit 23 of m
   is set.
2. The seed y0 = SEED[m[22:17]] has 10 fraction bits. SEED[i] = round(2^17 / (129 + 2i)), the
   reciprocal of the midpoint of each of 64 mantissa intervals.
3. The error term is e = 2^26 - (m >> 8) * y0, a positive 26-bit value.
4. The reciprocal is y = rne(y0 * e, 19), a 16-bit value between 32,768 and 65,532, so that
   1 / D is close to y * 2^-(16 + p).

The ratio unit (tench_ratio) turns a 16-bit numerator n into q = n / D with 12 fraction bits:

- q = 0 when n is zero, whatever D is;
- q = 65,535 when D is zero and n is not;
- otherwise q = sat16(rne(n * y, 4 + p)).

For two values in the same format (d / f in the RL engine) this is their quotient with 12
fraction bits; for a count over a survivor count it is the ratio c / S. The reciprocal has a
latency of five cycles and the ratio three more, because each multiply is split into partial
products in one stage and their sum in the next (a 16 x 16 multiply with its final add does not
fit one 1 ns stage at the slow corner). Over every 16-bit divisor the reciprocal's
relative error is below 7.1e-5.

The zero rule for n follows from the review of the plan: with a corrected value of zero the
ratio must be zero even where the forward convolution rounds to zero, or a single count in an
otherwise empty histogram grows into a false echo (see the design review).

Pile-up correction
------------------

For bin i with count c(i), the survivor count is S(0) = N and S(i+1) = max(0, S(i) - c(i)).
The corrected value is

- 0 when c(i) is zero;
- 65,535 when c(i) >= S(i), which includes S(i) = 0;
- otherwise, with r = ratio(c(i), S(i)) and r = 4,096 or more giving 65,535, r = 0 giving 0,
  and else sat16(rne(N * L(r), 12)), where L(r) is minus the natural log of 1 - r / 4096 with 16
  fraction bits.

L(r) comes from normalising u = 4096 - r (1 to 4,095): k is the number of leading zeros of u as
a 12-bit value, m = u << k (bit 11 set), f = m - 2048, t = f >> 6 and w = f & 63. With the table
T[j] = round(-ln((2048 + 64 j) / 4096) * 65536) for j = 0 to 32 and its slopes
D[j] = T[j] - T[j+1],

    L(r) = k * T[0] + T[t] - rne(D[t] * w, 6).

T[0] is ln 2 with 16 fraction bits (45,426). The tables are made by model/tables.py, which also
writes the RTL package tench_tables_pkg.

The survivor update is the only one-cycle loop in the design: two bins are handled per cycle, so
S(i+2) = max(0, S(i) - c(i) - c(i+1)), a 24-bit three-input add (carry-save, then one adder).

For example, with N = 20,000 shots, 5,000 counts in bin 20 and S(20) = 20,000, r = 1,024,
u = 3,072, k = 0, t = 16, w = 0 and L = T[16] = 18,854. N * L / 4096 is 92,060, so the corrected
value saturates at 65,535 (4,095.94). The format clips any bin above about 4,095 counts.

Richardson-Lucy iterations
--------------------------

With d the corrected histogram, x the estimate (x = d before the first iteration), h the NTAPS
kernel taps, and bins outside 0 to 1,023 reading zero, each iteration computes for every bin i:

============  ==============================================================  ==============
Step          Value                                                           Format
============  ==============================================================  ==============
forward       f(i) = sat16(rne(sum over k of h(k) * x(i-k), 8))               U16, 4 frac
ratio         q(i) = ratio(d(i), f(i))                                        U16, 12 frac
correlation   c(i) = sat16(rne(sum over k of h(k) * q(i+k), 8))               U16, 12 frac
update        x'(i) = sat16(rne(x(i) * c(i), 12))                             U16, 4 frac
============  ==============================================================  ==============

k runs from 0 to NTAPS - 1. Iterations 1 to 7 write the new estimate to est0 and est1 in turn
(iteration 1 to est0). Iteration 8 does not write; its estimates stream to the picker.

Echo picker
-----------

A local maximum is a run of one or more equal bins a to b with x(a-1) < x(a) and x(b+1) < x(b),
where bins -1 and 1,024 read zero. It is reported at its first bin a. The picker keeps the four
largest maxima whose value is above THRESHOLD (strictly greater), largest first, and between
equal values the lower bin first. Because a maximum needs a rise and a fall, two maxima end at
least two bins apart, so with two bins a cycle at most one candidate is inserted per cycle.

For example, the bins 0, 7, 7, 3, 9, 9, 9, 0 give maxima at bin 1 (value 7) and bin 4 (value 9),
reported as 4 then 1. A plateau at saturation counts once, at its first bin.

Data flow
---------

=====================  ===================================================  ================
Unit                   Work                                                  Cycles per point
=====================  ===================================================  ================
tench_hist_rx          frames the chain, forwards, writes a fill buffer      257 or more
tench_coates           fill buffer to corrected buffer, two bins a cycle     about 530
tench_rl               kernel load, eight iterations, two bins a cycle        about 4,350
tench_picker           four largest maxima of iteration 8                    in the stream
tench_res_tx           result packet and credit words onto the chain         about 10
tench_axi              AXI4-Lite slave, status, kernel table port             as accessed
=====================  ===================================================  ================

The RL engine is the bottleneck, so a saturated block takes a point about every 4,350 cycles
(limit 5,000). At the rated rate no point waits for another and its latency is about
257 + 530 + 4,350 + 10 = 5,150 cycles (limit 6,000).

Buffers and their ring
~~~~~~~~~~~~~~~~~~~~~~

Each 64-bit SRAM word holds four bins, bin 4w+k in bits 16k+15 to 16k. Ownership moves as a
ring. A fill buffer belongs to hist_rx until a complete point is in it (fill_full), then to
Coates until it has read the last word (fill_release). A corrected buffer belongs to Coates
until it has written the last word (corr_full), then to the RL engine until iteration 8 has read
it (corr_release). The estimate buffers belong to the RL engine. Each pair is used in the order
0, 1, 0, 1, and a pointer only moves on a complete point, so the pointers of producer and
consumer stay equal after a common reset. Coates of the next point runs while the RL engine
works on the current one.

Every SRAM sits behind a wrapper (tench_sram_256x64, tench_sram_128x64) that registers its inputs
at the macro's pins, gates the macro's clock with the registered chip enable, and registers the
read word at the pins. A request in cycle t has its read word on rdata in cycle t + 3. A unit
drives ce only on a buffer that it owns, and the top selects each buffer's address by the
writer's enable.

Unit handshakes
~~~~~~~~~~~~~~~

========================  ===============  ==================================================
Signal                    From, to         Meaning
========================  ===============  ==================================================
fill_full[b], fill_info   hist_rx, Coates  level: buffer b holds a point; its kernel, shot
                                           count and tag
fill_release[b]           Coates, hist_rx  one-cycle pulse: buffer b is free
corr_full[b], corr_info   Coates, RL       level: corrected buffer b is written; kernel, tag
corr_release[b]           RL, Coates       one-cycle pulse: corrected buffer b is free
credit_done               Coates, res_tx   one-cycle pulse: a fill buffer was freed
credit_short              hist_rx, res_tx  one-cycle pulse: a short point freed its buffer
kern_fetch, kern_addr     RL, axi          one-cycle request; the word is on kern_rdata three
                                           cycles later, since the fetch has priority
pick_start                RL, picker       clears the list and latches THRESHOLD
pick_valid, value0/1      RL, picker       bins 2j and 2j+1 of iteration 8, j counted by the
                                           picker, pick_last with j = 511
pick_done, echo_*         picker, RL       the final list, held until the next start
pkt_reserve, pkt_grant    RL, res_tx       level request; one-cycle grant of five entries
pkt_write, pkt_word       RL, res_tx       one reserved word; res_tx inserts the source ID
========================  ===============  ==================================================

Pipeline and the pass bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RL engine works in two lanes, bins 2j and 2j+1, which share one window of estimates and one
of ratios. It loads the point's taps from u_kern into tap registers replicated for each lane,
which cuts the fan-out of the taps into both convolution trees. The estimate needed by the update
is held in a flop delay line, not read again, so each 1RW buffer sees at most one access in two
cycles.

==========================================  ======
Step                                        Cycles
==========================================  ======
SRAM read and capture                       2
unpack                                      1
forward convolution                         3
reciprocal                                  5
ratio multiply and round                    3
correlation look-ahead (NTAPS / 2 pairs)    3
correlation                                 3
update multiply and round                   2
pack and write                              2
==========================================  ======

The steps add up to 24 cycles, and the pass measured from the read enable to the write enable
is 25 with six taps, against the bound of 28. The pipeline has a fixed latency, so every word
sees the same pass, and the workload run reads 25 in PASS_CYCLES. The look-ahead waits for
the pair that holds bin 2j + NTAPS, so eight taps would add one cycle.

Clocks
------

clk enters at the north edge centre and has one tree. The divider flop and the aclk tree hang
from the clk root. In test mode (scan_mode high) the clock select passes clk to the aclk tree, so
every flop shifts at 100 MHz. aclk is clk divided by two and synchronous to it, so paths between
the domains are timed like any other (a clk launch is captured one clk cycle later by aclk, and
the reverse). The AXI configuration registers are read by clk-domain logic directly, and the
clk-domain counters and sticky bits are read by the AXI slave directly; events are counted in
the clk domain because a one-cycle pulse can fall between aclk edges. Kernel table requests from
the AXI side use a toggle handshake with the clk-side port logic, which holds the request until
it is served.

Each unit that does bulk work has its own clock gate near the root. tench_coates, and tench_rl
with the picker, are gated by an enable that is high while the unit has work, while any input
that changes its state is active, and while reset is active. The chain hops are never behind a
unit gate, because a word can arrive in any cycle: hist_rx, res_tx and the kernel port run on the
ungated clock, and their data flops sit behind gates that synthesis adds for enabled registers.
In idle only the root, the chain hops' control flops and the AXI slave are clocked, and the
SRAM clocks are stopped.

Insertion delay must stay under 350 ps for clk registers and 420 ps for aclk registers, and
skew under 80 ps, over every sequential clock pin, SRAMs included.

Resets
------

Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. rst_n is
registered once in the clk domain (rst), and rst is registered twice more in the aclk domain
(arst), so the AXI slave is held in reset for at least two aclk edges. The core reset register
sets only at a clk edge at which aclk rises, where the slave samples rst_n itself, so the clk logic
never enters reset while the slave can still accept a request. The minimum length of rst_n is 16
clk cycles. That covers: up to two edges for the core reset register (one more when rst_n falls
between aclk edges), one for the unit clock gates to open, four clk cycles for the two aclk reset
registers, and one edge of active reset at every flop, with a margin for an aclk edge that falls
in the wrong phase. Pipeline data flops
have no reset; their valid flags do.

DFT
---

Every flop is a scan flop (SDFH, QN output only). The flow swaps flops after floorplan and
stitches eight chains by placement, balanced to within one flop. scan_en drives every SE pin,
those of the clock gates included, so every gate is open during shift.

Floorplan
---------

The outline is a rectangle 1.25 times as tall as wide. Starting utilisation is the synthesised
standard-cell area, with every flop counted as its scan flop, plus the macro area, over the core
area, and it is 54%. The macros take 4,575 um2 (six 16.72 x 42.0 um and one 16.72 x 21.6 um).
The synthesised cells take 8,823 um2 with every flop counted as SDFHx1, so the core must hold
(8,823 + 4,575) / 0.54 = 24,811 um2. With a die 1.25 times as tall as wide and a 2.16 um margin
from die to core, the flow solves for the core width and rounds it to the site and row grid:

==================  ======================  ==============
Quantity            Size                    Area
==================  ======================  ==============
die                 144.774 x 180.900 um    26,190 um2
core                140.454 x 176.580 um    24,801 um2
utilisation         54.02%
==================  ======================  ==============

The RTL is frozen, and with it this outline: the flow now takes the die and core above as given
(flow/tench_rld/setup.tcl) instead of deriving them, so a later RTL change that grows the logic
shows as a higher utilisation, not as a larger block. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The fill buffers and u_kern stand against the west core edge, the corrected buffers in a column
between Coates and the RL datapath, and the estimate buffers against the east core edge. Every
macro faces its pins to the logic that reads it, so the west column is mirrored. Macros sit flush
with the core edge or at least 14 um from it and from each other, so no short row loses its taps.
Signals route on M1 to M7; M8 and M9 belong to the chip grid. The grid runs M5 and M6 straps over
the cells and the macros' M4 pins and exposes M7 straps as the supply pins, which the chip reaches
from M8.
