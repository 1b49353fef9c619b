Tench-RLD interface
===================

Tench-RLD is a hardened macro that sits in a west-to-east row of eight identical instances. Points
travel east on the histogram chain, each instance consumes the points addressed to it, and result
and credit words travel east on the result chain to a collector at the end of the row. A 500 MHz
AXI4-Lite slave loads the kernel table and the configuration. This page gives what is seen at the
ports and in the registers, which is what the testbench checks.

Ports
-----

=================  ====  =====  =====  =======  ==============================================
Port               Dir   Width  Edge   Clock    Function
=================  ====  =====  =====  =======  ==============================================
clk                in    1      north           core clock, 1.0 GHz (100 MHz in scan shift)
rst_n              in    1      south  clk      synchronous reset, active low, both domains
aclk_phase         in    1      south  clk      next value of the chip's 500 MHz AXI clock
hist_in_valid      in    1      west   clk      histogram chain from the west neighbour
hist_in_data       in    64     west   clk
hist_out_valid     out   1      east   clk      histogram chain to the east neighbour
hist_out_data      out   64     east   clk
res_in_valid       in    1      west   clk      result chain from the west neighbour
res_in_data        in    32     west   clk
res_in_ready       out   1      west   clk
res_out_valid      out   1      east   clk      result chain to the east neighbour
res_out_data       out   32     east   clk
res_out_ready      in    1      east   clk
s_axi_aw*          in    12     south  aclk     write address (awaddr, awvalid, awready)
s_axi_w*           in    32     south  aclk     write data (wdata, wstrb, wvalid, wready)
s_axi_b*           out   2      south  aclk     write response (bresp, bvalid, bready)
s_axi_ar*          in    12     south  aclk     read address (araddr, arvalid, arready)
s_axi_r*           out   32     south  aclk     read data (rdata, rresp, rvalid, rready)
scan_en            in    1      south           scan shift enable
scan_mode          in    1      south           test mode, passes clk to the aclk tree
scan_in            in    8      south           scan chain inputs
scan_out           out   8      south           scan chain outputs
=================  ====  =====  =====  =======  ==============================================

Every chain output comes straight from a flip-flop and every chain input goes straight into one.
Each east-edge pin lies at exactly the offset, layer and size of its west-edge partner
(hist_out_X with hist_in_X, res_out_X with res_in_X, res_out_ready with res_in_ready), so two
instances abut without wiring between them. In functional mode scan_en and scan_mode are held
low. The scan outputs are tied low in the RTL and driven by the chains after scan insertion.

Clocks
------

clk is the only clock pin. The block makes aclk itself: a flip-flop copies aclk_phase on every
rising edge of clk, and its output, through the test-mode clock select, is the aclk tree. The
chip must drive aclk_phase high exactly in the clk cycle before its own AXI clock rises, so that
the block's aclk rises on the same clk edge as the controller's. For example, with the chip's
aclk rising at clk edges 0, 2 and 4, aclk_phase is high between edges 1 and 2 and between edges 3
and 4, and low otherwise. That is the value at the D input of the chip's own divide-by-two flop.
Each register stage delays the phase by one clk cycle, so a register beside each instance must take
the divider's output (the chip's aclk as data), and one stage more or less inverts aclk.
The AXI timing of the block assumes this alignment. aclk runs through reset, because the divider
flop has no reset.

Reset
-----

rst_n is synchronous to clk, active low, and resets both clock domains. There is no reset of one
domain alone. It may fall in any clk cycle and must stay low for at least 16 consecutive rising
edges of clk. That covers the core reset register, the unit clock gates (held open while reset is
active, so that an idle unit is reset too), the two aclk reset registers behind the core one, and
every pipeline and handshake flop, which all clear in one edge of an active reset. Reset does not
clear the SRAMs, so the kernel table must be loaded after power-up.

Below, L is the clk edge at which rst_n is first sampled low and E the edge at which it is first
sampled high again. R is the first aclk edge at or after L: L itself when L is an aclk edge, and L+1
when L lies between aclk edges. The core reset register takes a reset only at an aclk edge, so the
clk logic is in reset from edge R+1 to edge E and still acts on what it samples up to edge R. At R
the AXI slave samples rst_n itself and stops, so a request can still be accepted at R and none is
accepted at any later edge until the slave's own reset ends: no request is accepted at an edge at
which the clk logic behind the slave is in reset, whatever the phase of aclk. Every request that is
still open at R is answered at R (Requests during a reset).

A value given below from edge X is the one that the port holds after that edge, so a transfer at
edge X itself still sees the value from before it.

================  ==============================================================================
Port              Around a reset
================  ==============================================================================
hist_out_valid    low from edge R+1, so a beat sampled at R or before is still forwarded. Beats
                  sampled from R+1 to E are neither forwarded nor stored.
hist_in_*         after reset the receiver waits for a cycle with hist_in_valid low, sampled at
                  E+1 or later. An idle cycle sampled at E does not count. Beats before the idle
                  cycle belong to a point whose start was not seen. They are dropped and set
                  STATUS.fragment, so a header sampled at E+1 is dropped too. A point whose
                  header follows the idle cycle, at E+2 at the earliest, is handled normally.
res_in_ready      low from edge L, so the last word is taken at L and none from L+1. High again
                  from edge E+1, so the first word after reset is taken at E+2.
res_out_valid     low from edge R+1, so the last word is handed over at R+1. High again from
                  edge E+1, which loads the reset word (Result chain). Pending credits and
                  results are lost.
s_axi_*ready      awready, wready and arready fall at edge R and are low at every later aclk
                  edge until the reset ends. They rise again at edge E+5 when E lies between
                  aclk edges and at E+6 when E is an aclk edge (awready and wready only while
                  both write valids are high), so a request held through the reset is accepted
                  at E+7 or E+8.
s_axi_*valid      a request still open at R is answered at R (Requests during a reset). A
                  bvalid or rvalid that the master has not taken is withdrawn when the aclk
                  reset acts, at edge R+6, as AXI requires of a slave in reset.
scan_out          tied low before scan insertion.
================  ==============================================================================

A reset of one instance loses the points and words that were inside it, including other
instances' traffic in its hops. The system recovery is stated under Recovery after a reset.

Histogram chain
---------------

A point is one header beat followed by 256 data beats, 257 beats with hist_in_valid high in
consecutive cycles. The dispatcher leaves at least one cycle with valid low before each header.
Framing is by these gaps: the first valid beat after an idle cycle is a header, and a gap before
the 257th beat ends the point as short.

Header beat:

=======  ============  ==========================================
Bits     Field         Meaning
=======  ============  ==========================================
63:50    marker        fixed value 14'h2D36
49:47    destination   instance ID that consumes the point
46:40    kernel        kernel table index
39:16    shots         shot count N of this point
15:0     tag           returned unchanged in the result header
=======  ============  ==========================================

Data beat w (w = 0 to 255) holds bins 4w to 4w+3, bin 4w+k in bits 16k+15 to 16k, as U16 counts.

When CTRL.enable is set, a header with the marker and a destination equal to ID starts a point
that this instance consumes. Its beats do not go east; idle cycles go east in their place. Every
other beat is forwarded east through one register, so hist_out follows hist_in by one cycle. The
consume decision acts on the valid path only. hist_out_data copies hist_in_data in every cycle with
hist_in_valid high, consumed beats included, and holds its value in idle cycles. When CTRL.enable
is clear the instance forwards every beat.

Whether a fill buffer is free is judged at the header beat, and a buffer that Coates frees in the
header's cycle counts as free. Outcomes of a consumed point, with the events that each adds to
DROPPED:

===============================  ================  ======  =============  =======  ====================
Case                             Free fill buffer  Stored  STATUS bits    DROPPED  Credit word
===============================  ================  ======  =============  =======  ====================
257 beats                        yes               yes     none           0        when Coates frees it
257 beats                        no                no      overrun        1        none
gap before the 257th beat        yes               no      short          1        at once
gap before the 257th beat        no                no      short          1        none
more than 257 consecutive beats  yes               yes     long           1        when Coates frees it
more than 257 consecutive beats  no                no      overrun, long  2        none
===============================  ================  ======  =============  =======  ====================

An enabled instance also removes from the chain a point whose header lacks the marker, whatever
its destination, and sets STATUS.marker. It returns no credit, because the owner is unknown.
Beats after the 257th with no gap are dropped and set STATUS.long once, and the stored point is
unaffected. The dispatcher holds two credits per instance and spends one per point sent, so an
overrun means that credits were lost, as after a reset.

Result chain
------------

The chain is valid/ready. A word moves when valid and ready are both high at a rising edge of clk.
Each hop has two two-entry skid buffers, one at the west pins and one at the east pins, so
res_in_ready, res_out_valid and res_out_data all come from flops. A hop holds up to four upstream
words, and an empty hop passes a word in two cycles (taken from the west at edge t, it can be taken
by the east neighbour at t+2). Every word carries its type and the instance ID of its source:

=======  ===================  ==============================================================
Bits     Field                Meaning
=======  ===================  ==============================================================
31:30    type                 0 credit, 1 result header, 2 echo, 3 reset
29:27    source               ID of the instance that made the word
26:0     payload              as below
=======  ===================  ==============================================================

========  =============  ====================================================================
Type      Payload bits   Content
========  =============  ====================================================================
credit    26:0           zero. One word returns one credit.
header    26:24          number of echoes found, 0 to 4
header    23:16          zero
header    15:0           the point's tag
echo      26             1 when this slot holds an echo, 0 for an empty slot
echo      25:16          bin of the echo, 0 to 1,023
echo      15:0           estimate value at that bin, U16 with 4 fraction bits
reset     26:0           zero, and the source field is zero too (the word is 32'hC000_0000)
========  =============  ====================================================================

ID may be written while points and words are inside the instance. A header beat is matched against
ID when it arrives, a result word takes its source from ID when the RL engine writes it into the
result FIFO, and a credit word takes it when it leaves the merge.

A result packet is one header followed by four echo words, largest echo first. Empty slots
(fewer than four echoes) come last, with all payload bits zero but bit 26 clear. The words of one
instance leave in order: its credits and its packets. Words of different instances may
interleave, because the merge takes one word at a time. When both an upstream word and a local
word are waiting, the merge alternates between them, starting with upstream after reset.
Credits pending in an instance are kept as a count and are sent ahead of its result packets, one
credit word each. A credit is never sent inside a packet, because the collector would take the
packet as cut short. When a credit and a packet become pending in one cycle the credit goes
first; a credit that becomes pending while a packet is partly sent waits until its last echo
word.

The RL engine reserves the five FIFO entries of its packet before it starts a point, so a result
chain held not-ready stalls the engine and the credits behind it but never drops a word.

A reset of one instance loses the up to four upstream words in its hop, and these can be the end
of one packet and the head of the next of the same source. After every reset the instance sends
one reset word east before any other word, its own or upstream. A word that left the hop before
the reset reaches the collector ahead of that reset word, and every word that passes the hop later
arrives after it, so a reset word stands between the two sides of every cut. The collector
applies these rules:

- A packet is whole when its header is followed by four echoes of its source, with no reset word
  and no other header or credit of that source in between. Only a whole packet is a result.
- A reset word, from any instance, drops every packet that is not yet whole.
- An echo of a source whose header has not been seen since the last reset word, or whose packet
  already has its four echoes, is dropped.
- Credit words count whenever they arrive.

A reset word can also drop a packet that the reset did not cut, when it overtakes the packet's
last echoes. That point is lost with the rest (Recovery after a reset).

AXI4-Lite registers
-------------------

The slave has 12 address bits and 32 data bits, without PROT. It accepts one write and one read at
a time: awready and wready rise together when both valids are high and no write response is
pending, and arready rises when no read response is pending. Every response is OKAY. Byte strobes
are ignored, so every write writes the whole register. Addresses are byte addresses; bits 1:0 are
ignored. Unmapped addresses read zero and ignore writes.

======  ===========  ====  =======  ==========================================================
Offset  Name         Type  Reset    Fields
======  ===========  ====  =======  ==========================================================
0x000   CTRL         RW    0        bit 0 enable: consume points addressed to ID
0x004   ID           RW    0        bits 2:0 instance ID
0x008   THRESHOLD    RW    0        bits 15:0 picker threshold, same format as the estimate
0x00C   STATUS       mix   0x1      bit 0 idle (RO); bits 8 to 12 short, overrun, marker,
                                    fragment, long (sticky, write 1 to clear)
0x010   POINTS_IN    RO    0        points stored in a fill buffer, wraps at 2^32
0x014   POINTS_OUT   RO    0        result packets queued, wraps at 2^32
0x018   DROPPED      RO    0        error events, one for each short, overrun, marker,
                                    fragment and long event, wraps at 2^32. The extra
                                    beats of a long point and a run of fragment beats
                                    count one event each.
0x01C   PASS_CYCLES  RO    0        bits 7:0 the longest estimate pass seen since reset
0x020   CONFIG       RO    NTAPS    bits 3:0 number of kernel taps
0x400   KERNEL       RW    none     kernel k at 0x400 + 8k: low half (taps 0 to 3), then
                                    high half (taps 4 to 7) at 0x404 + 8k
======  ===========  ====  =======  ==========================================================

Bits outside the listed fields of CTRL, ID, THRESHOLD and STATUS read zero and ignore writes.
STATUS.idle is high when no point is held in any buffer or pipeline, no credit, result or reset
word is pending, and both skid buffers of the result hop are empty. An event that sets a sticky bit
in the same cycle as a write that clears it leaves the bit set. The counters are 32 bits.

PASS_CYCLES is the largest number of clk cycles from the read of an estimate word (the corrected
buffer in the first iteration) to the write of its updated word, measured on the buffers' chip
enables over every word of every iteration. The first iteration's first word counts from the
read of word 0 of the corrected buffer to the write of word 0 of est0.

Kernel window
-------------

The kernel table holds 128 kernels, one 64-bit word each, tap k in bits 8k+7 to 8k. It stores and
returns all 64 bits in every build, and a build with NTAPS below eight leaves the upper taps out of
the deconvolution. Taps are U8 and must sum to 256. The block does not check the sum.

A write to the low half of kernel k is held in a staging register. A write to the high half of
kernel k commits the staging register and the written data to the table as one word. A high
half written without a preceding low half commits whatever the staging register holds. Reset does
not clear the staging register, so a lone high half after a reset commits the low half written
before it. A read of either half reads the table, not the staging register.

Requests that meet on one resource:

=======================================================  =======================================
Case                                                     Outcome
=======================================================  =======================================
RL fetch and AXI commit of one kernel in one cycle       The fetch goes first and the point uses
                                                         the old kernel. The commit follows in
                                                         the next free cycle.
RL kernel fetch and an AXI read of the table             The fetch goes first and the read waits.
AXI read and write of one register in one cycle          The read returns the value before the
                                                         write.
A sticky event and a write-1-to-clear in one cycle       The bit stays set.
A credit and a result header ready in one cycle          The credit goes first. Inside a packet
                                                         the packet finishes first.
An upstream and a local word ready in one cycle          Alternate, upstream first after reset.
A point arriving while both fill buffers are busy        Not stored and no credit. STATUS and
                                                         DROPPED follow the outcomes under
                                                         Histogram chain.
=======================================================  =======================================

A point uses the kernel that the table holds when the RL engine starts it, after Coates has
finished. Rewriting a kernel while points that use it are in flight is allowed; each point sees
either the old or the new word, never a mix.

Requests during a reset
-----------------------

The slave accepts no request at any edge after R until its reset ends (Reset). Every request that
it has accepted and not yet answered at R is answered at that edge with OKAY, a request accepted at
R included.

==========================================  =================================================
Request open at that edge                   Outcome
==========================================  =================================================
register write                              answered. The register is written, and cleared
                                            again by the reset.
register read                               answered with the register's value
kernel write (high half)                    answered. The table word is the new one if the
                                            port wrote it by edge R, else the old one, never
                                            a mix.
kernel read                                 answered with its word when the port returned
                                            the word by edge R-1, else with zero
==========================================  =================================================

A response that the master has not taken when the aclk reset acts (R+6, Reset) is
withdrawn. Every response is offered at one aclk edge or more before that, so a master that holds
bready and rready high during an instance's reset takes each one.

Recovery after a reset
----------------------

A reset of any instance loses the points, words and credits held in it, including other
instances' points passing through its histogram hop and other instances' words in its result
hop. The block cannot restore them. The reset also returns the instance's CTRL, ID and THRESHOLD
to 0, so with CTRL.enable clear it would forward the points addressed to it. After resetting any
instance the chip must stop the dispatcher, let both chains drain, wait until every instance reads
STATUS.idle = 1, write ID, THRESHOLD and CTRL of the reset instance again, and then give each
instance two credits again.
