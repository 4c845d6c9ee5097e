===========================
Scone-KDT integration notes
===========================

Scone-KDT is one flat hard block with its own clock trees, power grid and
scan chains. The chip places four copies, one per planner thread, with the
collision-check engine in the notch of each. Ports, registers and ordering
rules are given in the Scone-KDT interface, and the budgets below are derived
in the Scone-KDT specification.


Ring, clocks and resets
=======================

Chain the four copies on one ring, ``ring_out`` of one copy to ``ring_in`` of
the next, and strap each ``ring_station`` to a distinct value. Each copy adds
one ``ring_clk`` cycle to every flit, and a request returns to the ring master
as a response after four ring cycles plus the master's own path. A copy whose
ring is in reset drops the flits that reach it, including writes, which are
then not performed, so the master must time out and retry across a ring
reset. A copy answers a COMMAND write that it ignores (busy, or its core in
reset), so the master must read STATUS before it writes a command and after
it to see that the command was taken. Change a strap only while that copy's
``ring_rst_n`` is asserted, no sooner than 40 ns after it falls, and hold the
new value for at least 10 ns before you release the reset. A ring reset of the
minimum 80 ns leaves 30 ns for the change.

``clk`` runs at 1.125 GHz (888.8 ps) and ``ring_clk`` at 100 MHz. They are
asynchronous, and every crossing between them is inside the block. ``rst_n``
and ``ring_rst_n`` are active low and may be driven asynchronously, because
the block synchronizes both edges. Hold each low for at least 8 ``ring_clk``
cycles (80 ns) with both clocks running. A reset given while a clock is
stopped takes effect only when the clock starts. The ring of one copy can be
reset without disturbing its core's tree or traffic, but CONTROL returns to
its reset value.


Scan
====

Each copy has 16 chains from ``scan_in`` to ``scan_out``. Chains 0 to 14 shift
on ``clk`` and hold 1,009 or 1,010 flops each, and chain 15 shifts on
``ring_clk`` and holds 405, both clocks at 10 ns. A full load therefore takes
1,010 shift cycles. The scan flops have inverting outputs, and a bit leaving a
chain has been inverted once per flop.
In shift, drive ``scan_en`` and ``test_mode`` to 1. In function, tie both to
0. ``scan_en`` reaches every clock gate in the block and needs a buffer tree
at the chip.


Port timing
===========

==================  ==========================  ===========================
Ports               Budget outside the block    Clock
==================  ==========================  ===========================
``req_*``           400 ps                      ``clk``
``res_*``           355 ps                      ``clk``
``ring_*``          4.5 ns                      ``ring_clk``
every port, shift   5 ns                        both at 10 ns
==================  ==========================  ===========================

A budget is the time the chip may spend outside the block, as input delay on
inputs and output delay on outputs. It counts from the mean clock arrival at
the block's registers, so balance the chip's clock tree to the block's own
insertion delay rather than to its clock pin. Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as
loaded with 10 fF. A weaker driver or a heavier load takes from the chip's
budget. ``res_ready`` passes one gate inside the block to the FIFO read
pointer, so drive it from a flop near the south edge. ``ring_station``,
``scan_en`` and ``test_mode`` are static in function.


Floorplan and power
===================

The outline is W x H with W = 1.6 H and the north-east corner notched out,
0.35 W wide and 0.40 H tall. It is sized from the measured cell area, about
243.8 x 152.6 um with the notch from (158.4, 91.5) at ``NUM_CONTEXTS`` = 8,
and is fixed at RTL freeze. The LEF abstract is the reference. The notch belongs to the
collision-check engine. The block puts no cells, macros, routing or supply
there, on any layer. Check the notch in the LEF abstract before you place the
engine.

VDD and VSS leave the block as the M9 straps of its M8 and M9 mesh. Connect
the chip's grid to every strap. The block spends its 2% static drop per rail
from those pins inward, and the chip's own drop comes on top, from the chip's
share. The block uses M1 to M7 for signals, and M8 and M9 for supply only.


Depth limit
===========

No node lies deeper than 31. The 33rd of 33 collinear points is rejected
(status 3), while trees of 1,024 uniformly random points stay inside the
limit. Planner software must handle the rejected insert, for example by
rebuilding the tree in another order after a clear.


Hand-off
========

The hand-off holds these views, built from the routed database after the
leakage-recovery ECO:

* GDS and a LEF abstract with pins, supply straps and the L outline
* the netlist of the final layout, with its scan chains, and its SPEF
* constraints for modes ``func`` and ``shift``
* Liberty views at the slow corner (SS, 0.63 V, 100 C) and the fast corner
  (FF, 0.77 V, 0 C)
* the Vt counts (SLVT, LVT and RVT cells) before and after recovery

Figures in these views that rest on the macro models, which are typical-only,
are estimates.
