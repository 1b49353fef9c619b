Tench-RLD integration notes
===========================

The chip places eight copies of tench_rld in a row, west to east, abutted. The histogram chain and
the result chain pass from each instance's east edge straight into the next one's west edge, so
the row needs no wiring between instances. This page lists what the chip must provide.

Abutment
--------

Every east-edge chain pin lies at exactly the offset, layer and size of its west-edge partner, so
two copies placed side by side with no gap connect pin to pin. Chain outputs are driven straight
from flip-flops and chain inputs go straight into flip-flops. The hop between two abutting copies
is timed from the block's own Liberty: setup at SS and hold at FF, in both directions of the
result chain. The hold of the hop rests on the input minimum of 0 ps and on the chain port
registers being clocked near the block's mean clock arrival. The chip's tree must therefore
deliver clk to all eight instances with matched latency.

The dispatcher drives the histogram chain into the west end of the row. There res_in_valid must be
tied low, and res_in_ready may be left unconnected. The east end must drive res_out_ready from the
collector.

Clocks
------

clk enters each instance at the centre of its north edge. The block's insertion delay is at most
350 ps for clk registers and 420 ps for aclk registers, with at most 80 ps of skew, so the chip
can balance the eight instances without tuning each one.

The block divides clk by two itself. The chip must drive aclk_phase with the next value of its own
AXI clock: high in the clk cycle immediately before the chip's aclk rises. The usual source is
the D input of the chip's divide-by-two flop, retimed once beside each instance. With that
relation the block's aclk rises on the same clk edge as the controller's. A phase delivered one
cycle early or late inverts the block's aclk, and the AXI paths, which sign off against a 2 ns
aclk, then have half the time.

Timing views
------------

The hand-off Liberty models (SS, TT and FF) relate every port to clk. The AXI ports are timed
against the block's aclk, which it makes itself, and their arcs refer to the rising clk edge on
which aclk rises, measured through the divider flop, the clock select and the aclk tree. The models
cannot say that only every other clk edge carries an AXI transfer, so the chip times the AXI paths
with a multicycle of two clk cycles for setup and one for hold, as it does inside its own
controller.

The models' earliest clock-to-output times are later than the routed block's own: on run 16 by up
to 21.0 ps at SS (scan_out[4]), 14.3 ps at TT and 10.6 ps at FF (s_axi_wready), where the setup,
hold and latest output arcs agree within 1 ps. A hold check at the chip's level on the block's
outputs therefore reads up to that much too optimistic. Each output of a model has one timing group
with one clock-to-output table per edge, which serves both the earliest and the latest arrival, and
write_timing_model fills it from the latest path (the AXI arcs that the views session adds are
likewise the latest arrival); the earliest path to some outputs is faster. The project's Liberty
check prints this difference but does not judge it. Until the views carry separate early arcs, the
chip should time hold on the block's outputs with 11 ps of extra margin at FF. The chain hops between abutting
copies keep 82 ps of hold slack at FF (run 16), well above it.

Reset
-----

rst_n is synchronous to clk and must be retimed beside each instance, low for at least 16 clk
cycles. It resets both clock domains. A reset loses every point and word held in the instance,
including other instances' traffic in its hops. After resetting any instance the chip must stop
the dispatcher, let both chains drain, wait until every instance reads STATUS.idle = 1, and then
restore two credits per instance.

Test
----

scan_mode passes clk to the aclk tree and scan_en opens every clock gate, so all flops shift at
100 MHz on clk. The eight chains enter on scan_in[7:0] and leave on scan_out[7:0] at the south
edge. Both scan_en and scan_mode must be low in functional mode.

Power
-----

The block's grid ends in M7 straps, which are its supply pins. The chip connects them from M8.
M8 and M9 are left to the chip grid, and no signal of the block uses them.
