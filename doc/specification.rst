=======================
Scone-KDT specification
=======================

Scone-KDT answers nearest-neighbour and radius queries over a k-d tree of up
to 1,024 points in six dimensions, and inserts new points into the tree while
queries are running. It is hardened as one flat block in the ASAP7 PDK with
eight SRAM macros, and closes timing at 1.125 GHz at the slow corner (SS,
0.63 V, 100 C). A leakage-recovery ECO on the routed, timing-clean database
then brings it to the product Vt mix. The motion-planning chip carries four
copies, one per planner thread, on one register ring, and places its
collision-check engine in the notch of each copy.

The ports, fields and registers, with every rule that a scoreboard needs, are
given in the Scone-KDT interface. What the chip must provide is given in the
Scone-KDT integration notes.


Function
========

Node ids are given in insert order from 0, and node 0 is the root. Bits [1:0]
of an id select one of four banks and bits [9:2] the row. A bank is a node
macro (256 x 32) with the split dimension, child pointers and valid bits, and
a point macro (256 x 128) with the coordinates and the parent id. A visit
reads both macros of one bank at the same row. A node's split dimension is its
depth modulo 6, and a context knows each node's dimension before reading it.

Every query and insert takes a snapshot, the count of committed nodes when it
is dispatched. It never reads a node at or above its snapshot, and treats a
child pointer at or above it as absent.

Search
------

At each visited node the exact squared distance to the query point is
computed, and diff = q[dim] - p[dim] is formed in the node's split dimension.
The near child is the left child when diff is negative, else the right child.
The far child is pushed on the context's stack with the bound
diff\ :sup:`2`, and the near child is visited next. When there is no visible
near child, entries are popped until one has a bound no larger than the
pruning limit, and its node is visited. The query ends when the stack is
empty.

A nearest query prunes against the best distance so far and returns the
smallest distance, the lower node id winning a tie. A bound equal to the best
is still visited, because it may hold a tie with a lower id. The visit
sequence of a nearest query is free. A radius query prunes against its squared radius and
returns every visible node within it, in visit order. A subtree whose bound
exceeds a fixed limit holds no hit, and the radius order does not depend on
how closely the engine prunes.

Insert
------

An insert descends from the root along the near path, one visit per level
through the same lanes as the queries, to the first empty child slot. It takes
the count as its node id, writes the new node word and point word in one
cycle, then writes the parent's node word with the new child. The count rises
only after all three writes. The request's parent field is the planning
tree's parent. It is stored in the point word and never used to place the
node.

Ordering and clear
------------------

Requests are dispatched in acceptance order. A query is dispatched only when
every insert accepted before it has written all three words, and it takes the
count at that moment as its snapshot. An insert is dispatched only when the
insert unit is free, and inserts never overlap. Each query therefore sees
exactly the inserts accepted before it, while older queries keep running
during a newer insert.

A clear is a ring command. The core stops dispatch, waits until every context,
the insert unit and every pending bank write are idle, sets the count to zero
and resumes. No memory is cleared, because each node word is rewritten when
its id is given again. Note that the wait includes the queries already
dispatched. A clear completes only as fast as the result port drains.


Units and the visit loop
========================

=============================  =========================================  ============
Module                         Contents                                   Cells (est.)
=============================  =========================================  ============
``scone_front_end``            skid buffer, dispatch, scoreboard, count   1,500
``scone_context``,             query, snapshot, best, four result         12,000 to
``scone_stack`` (x6)           entries, 32-entry stack in flops           16,000
``scone_insert``               descent, three writes, status              1,000
``scone_bank_arbiter``,        bank grants, address and write-data        4,000
``scone_crossbar``             registers, read muxes
``scone_lane``,                read register, child select, exact         17,000 +
``scone_distance`` (x2)        squared-distance pipeline                  1,500
``scone_merger``               slot per context, 16-entry output FIFO     3,000
``scone_ring``                 ring station, registers, crossings         3,000
=============================  =========================================  ============

The units come to 43,000 to 47,000 cells, and with about 3,600 hold buffers
and the clock tree the block is planned at about 50,000. SRAMs, clock gates
and synchronizers sit behind ``scone_node_ram``, ``scone_point_ram``,
``scone_clock_gate``, ``scone_sync`` and ``scone_reset_sync``.

Visit loop
----------

Each context issues at most one visit every four cycles:

1. Grant. The next-node register is arbitrated, and the winner's row goes into
   the bank's address register, its lane and context into the lane tag.
2. Address. The address register drives the macro pins across the floorplan.
3. Read. Macro clock-to-output (218 ps, 240 ps with the 10% derate of the
   typical-only view), the lane's 4:1 read mux and the wire back into the
   read register. The lane uses the 330 ps left to pre-select q[dim] and
   p[dim].
4. Select. Child select, visibility against the snapshot, push of the far
   child and pop of the top live entry, into the next-node register.

Cycles 2 and 3 exist for the wires that turn the corner of the L. The
arbiter grants one access per bank per cycle, at most one read per lane, in
this order: the insert unit's writes, its descent reads, the ring's node read,
then the contexts in round-robin order.

The two lanes take two visits per cycle. Six contexts offer 6 / 4 = 1.5 visits
per cycle, or 0.67 cycles per visit at best. The workload target of 0.8 leaves
20% for bank conflicts, inserts, dispatch gaps and the extra visits of rounded
bounds. You can set ``NUM_CONTEXTS`` from 4 to 8. Eight contexts offer two
visits per cycle and saturate the lanes, and more would buy nothing.

The distance pipeline runs beside the loop in about five stages (difference,
a 16-bit square split into compression and carry-propagate add, and the adder
tree), set by trial synthesis against the 720 ps stage budget. The best
compare and update take one more cycle. The largest squared distance,
6 x 65,535\ :sup:`2`, is below 2\ :sup:`35`, and never reaches the all-ones
37-bit value that means "no point".

Stack and rounded bounds
------------------------

Every stack entry is the far child of a node on the path from the root to the
node being visited, one at most per node. With the depth limit of 31 the
stack needs 32 entries.

The select cycle cannot hold a 16-bit square and a 37-bit compare. A pushed
entry therefore stores the magnitude of diff rounded down to its leading one
and the three bits below it (an exponent and three mantissa bits). Its square
is a lower bound of diff\ :sup:`2`. The pruning limit is rounded down onto the
same grid and the compare is strict, so an entry is dropped only when its
exact bound exceeds the limit. Each entry has a live bit, set from that compare
when it is written and recomputed in the cycle after every best update. A
popped entry is compared exactly when its node is read, and its subtree is
dropped there if it fails. Results stay exact, and only the visit count moves.

An entry is a 10-bit id, a 5-bit exponent, three mantissa bits and the live
bit, 19 flops, and six stacks take 6 x 32 x 19 = 3,648 flops. Exact 32-bit
bounds would take 43 flops an entry (8,256 in all) and a 32-bit comparator
each.

Result entries
--------------

A visit reserves a result entry of its context when it is granted and
releases it when its distance has been compared. With the grant in cycle 1,
the read register loaded at the end of cycle 3, D distance stages and the
compare, an entry is held for D + 4 cycles, and ceil((D + 4) / 4) visits are
in flight at one grant every four cycles. One more entry holds back the
latest hit until the next hit or the end of the query decides its last flag:

.. math::

   N_{entries} = 1 + \left\lceil \frac{D + 4}{4} \right\rceil
               = 1 + \left\lceil \frac{9}{4} \right\rceil = 4
   \qquad (D = 5)

Three entries serve only a four-stage pipeline. A context requests a grant
only while it has a free entry besides the one kept for the held hit, so a
full output FIFO
stalls the contexts and never drops or reorders a hit. If synthesis settles
the pipeline at another depth, recompute the count with the formula.


Register ring and crossings
===========================

The ring station registers every valid flit and sends it on one ring cycle
later. It answers a request addressed to its station and passes every other
flit unchanged. Only these signals cross between ``clk`` and ``ring_clk``,
each through ``scone_sync``:

* each domain's reset, into the other domain
* CONTROL (enable and active contexts) as quasi-static levels, a multi-bit
  field being taken only when two successive samples agree
* the command toggle from the ring, with the held command and node id
* the done toggle from the core, with the held 160-bit command data

Held words have no reset and load only with their toggle. In each receiver
the last-seen toggle follows the synchronized toggle while either its own
reset or the synchronized reset of the other domain is seen. The toggle
passes two more flops than the synchronized remote reset, so a toggle changed
by a reset always arrives after that reset is seen, even when the two
synchronizers resolve a cycle apart. Leaving reset never starts or replays a
command. At most one command is outstanding, and a new one reaches the core
only after the previous one has completed.


Clocks and clock gating
=======================

``clk`` has a period of 0.8888 ns and ``ring_clk`` of 10 ns, and the two are
asynchronous. Both carry 27 ps of setup and 8 ps of hold uncertainty. In mode
``shift`` both run at 10 ns.

Every register group with an enable (stacks, contexts, lane data, FIFO, front
end, ring registers) is clocked through an ICG in ``scone_clock_gate`` with SE
tied to ``scan_en``. Only the state machines and the synchronizers run on the
free clock.


Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both
active low. Assertion and release are both synchronized by two plain flops in
the reset's own domain, and the clock must run during reset.
``scone_reset_sync`` gives ``port_reset``, which asserts one cycle before
``reset``, and both release on the same edge. The flops behind ``req_ready``,
``res_valid`` and ``ring_out_valid`` use ``port_reset``, so a port closes one
cycle before the logic behind it. A transfer accepted on the last open edge is
still taken, by logic not yet in reset, and no port accepts a transfer while
that logic is in reset. Every other flop resets synchronously on ``reset``,
and every flop but the synchronizer stages is a scan flop. Each clock gate's
enable includes the reset, because a gated register needs a clock edge to
reset. In ``test_mode`` both resets follow their pins directly.

A core reset alone empties the tree, idles the contexts, the insert unit, the
merger and the FIFO, and clears the counters. The ring registers keep their
values, and a ring command in flight is cancelled. A ring reset alone returns
the ring registers to their reset values. A command the core has not taken is
never taken, one it has taken completes with its result dropped, and the core
keeps its tree and traffic. The Scone-KDT interface, section Resets, gives
what is seen at the ports.

Minimum length
--------------

A reset must last until the other domain has seen it and cancelled its side,
and until the last toggle sent before that has reached the receiver in the
reset domain. The worst cases are a synchronizer delay of 3 receiving cycles,
a delayed toggle of 3 + 2 = 5, and an internal reset that asserts up to 4 own
cycles after the pin and releases at least 2 after it, which makes it up to
2 own cycles shorter than the pin's. With T\ :sub:`c` = 0.889 ns and
T\ :sub:`r` = 10 ns:

=============================================  ======================  ======================
Step                                           ``ring_rst_n`` alone    ``rst_n`` alone
=============================================  ======================  ======================
reset reaches the other domain                 3 T\ :sub:`c`, 2.7 ns   3 T\ :sub:`r`, 30 ns
other side cancels and stops toggling          1 T\ :sub:`c`, 0.9 ns   1 T\ :sub:`r`, 10 ns
last toggle reaches the reset domain           5 T\ :sub:`r`, 50 ns    5 T\ :sub:`c`, 4.4 ns
release asymmetry, 2 own cycles                20 ns                   1.8 ns
needed at the pin                              73.6 ns                 46.2 ns
rounded up to whole ring cycles                80 ns                   50 ns
=============================================  ======================  ======================

Both resets are specified at the larger figure. Hold either reset low for at
least 8 ring cycles (80 ns), with both clocks running. Every core pipeline
clears in one cycle of synchronous reset, well within it.


Scan
====

There are 16 scan chains. Chains 0 to 14 hold the core-domain flops and are
balanced, and chain 15 holds the ring-domain flops. No chain mixes clocks, and
the synchronizer stages are on none. The chains are stitched by location after
a first global placement. ASAP7's SDFH flop has only a QN output, and each flop
inverts the shifted bit. In mode ``shift`` both clocks run at 10 ns,
``scan_en`` = 1 selects the scan inputs and opens every clock gate through its
SE pin, and ``test_mode`` = 1 hands both resets to their pins. In mode
``func`` both are held at 0.


Floorplan
=========

The outline is W x H with W = 1.6 H, less a notch at the north-east corner of
0.35 W x 0.40 H. The core is an L of 0.86 W H = 1.376 H\ :sup:`2`. The
macros take 4 x 1,404.5 + 4 x 351.1 = 7,022 um\ :sup:`2` (16.72 x 84 um point
macros, 8.36 x 42 um node macros). At 53% utilization of the L, with the
first estimate of 8,000 um\ :sup:`2` of cells:

.. math::

   H = \sqrt{\frac{A_{cells} + A_{macros}}{0.53 \times 1.376}}
     = \sqrt{\frac{8{,}000 + 7{,}022}{0.729}}
     = 143.5\ \mu m, \qquad W = 1.6\,H = 229.6\ \mu m

The L then has 28,350 um\ :sup:`2`, the notch is 80.4 x 57.4 um, the south
arm under it 80.4 um wide and 86.1 um tall. At RTL freeze, set the outline
again with the same formula from the measured cell area.

The point macros are too tall for the south arm, so they hang from the north
edge of the west arm as two mirrored pairs, each pair facing a shared pin
channel (their pins are on the west edge, on M4). The node macros stand in
one row, 42 um tall, at the east end of the south arm, as two mirrored pairs
facing shared channels. A channel holds its pair's address and write-data
registers, read muxes and about five hold buffers per macro input. For a
point pair that is about 1,380 hold buffers (80 um\ :sup:`2`), 148 flops
(53 um\ :sup:`2`) and 256 mux cells (34 um\ :sup:`2`), a channel about 4 um
wide at 50% density along the 84 um of pins.

The front end sits at the west edge below the point macros, the contexts in
the middle, and the arbiter and lanes between the contexts and both macro
groups. The distance pipelines sit in the south arm west of the node macros,
the merger and FIFO at the south edge, and the ring unit at the north edge in
a point-macro channel.

Request ports are on the west edge below the point macros, result ports on the
south edge, and ring ports on the north edge west of the notch, reaching the
ring unit over the point macros (which block M1 to M4 only). ``clk`` and
``rst_n`` are on the south edge below the inner corner of the L, and the scan
ports on the south edge under the south arm. Signals use M1 to M7, and M8 and
M9 carry power. The notch has no rows, a hard placement blockage, and routing
and supply obstructions on every layer.


Clock tree and power grid
=========================

The ``clk`` tree has its root at the pin on the south edge by the corner,
near the result registers. It is first built over the registers and clock
gates only, and the eight macro clock pins are then hung on the built tree at
the branch that feeds their channel. Because the address and read paths stay
within a channel, a macro needs to match its channel's registers rather than
the tree's mean, and balancing the tree to eight far sinks would delay every
register. The ``ring_clk`` tree is small and local to the ring unit.

The grid has M1 and M2 rails, sparse M5 and M7 vertical and M6 horizontal
straps, and an M8 and M9 mesh whose M9 straps are the supply pins. Each macro
gets M5 straps over its M4 supply pins. Static drop is at most 2% per rail
(12.6 mV at 0.63 V) from the M9 pins. The macro models carry no usable power,
so the macros are budgeted at the estimate of 4 x 4.0 + 4 x 1.5 = 22 mW. The
logic power is measured by sign-off on the activity of the workload run.


Timing budgets
==============

A stage at the slow corner has 888.8 - 27 = 861.8 ps, and 861.8 / 1.05 =
821 ps after the 5% derate. Less a scan flop's clock-to-output (about 75 ps)
and setup (about 22 ps), about 720 ps is left for logic and wire.

============  =======  ====================================================
Ports         Outside  Inside (before derate) and structure
============  =======  ====================================================
``req_``      400 ps   462 ps. Inputs go straight into the skid buffer, and
                       ``req_ready`` comes from a flop.
``res_``      355 ps   507 ps. ``res_valid`` and ``res_data`` come from
                       flops. ``res_ready`` reaches the output register
                       enable and the FIFO read pointer through one gate.
``ring_``     4.5 ns   5.5 ns on ``ring_clk``.
all, shift    5 ns     5 ns at 10 ns.
============  =======  ====================================================

``res_ready`` has about 500 ps for its one gate, because a registered ready
would drop or repeat a result. The budgets are counted from the ideal clock at
the pins. The output paths also carry the insertion delay, and the port
registers are placed by their pins.

The macros need 50 ps of hold from their typical-only view, 55 ps with the
10% derate, plus 8 ps of hold uncertainty, at every corner. They have
(8 + 32 + 2) x 4 + (8 + 128 + 2) x 4 = 720 inputs, and at about five hold
buffers each that is the 3,600 buffers in the estimate. Figures that rest on
the macro view are estimates.


Vt plan
=======

Synthesis maps to LVT and uses SLVT where paths need it. At timing closure at
most 32% of the cells are SLVT. The leakage-recovery ECO then swaps cells to
RVT in place until at least 30% are RVT, with setup and hold met at every
corner. Cells are every standard-cell instance except taps, fillers and
decaps.

The descent loop stays at low Vt. The hold buffers (about 3,600), the stacks
(3,648 flops and their compares), the merger and FIFO (3,000), the front end
(1,500) and the ring (3,000) are designed with slack. They come to about
15,000 cells, about 30% of the block, so the RVT share needs nearly all of
them. The insert unit and the context registers outside the loop are next in
line.
The project's Vt-share script counts the shares on the routed databases
before and after recovery.


Verification plan
=================

The specification and a Python reference model come before the RTL. The model
gives every result bit-exact, the reference visit count and the tree depth.

Two Murphi models, run by ``make model``, check the ordering rules before the
front end and insert RTL. The first is a message model of dispatch, snapshot,
insert unit and clear at the smallest size where requests collide (two
contexts, one insert, two queries), in which an unexpected message is an
error. The second follows the insert's read-modify-write of a parent word
through the bank arbiter, cycle by cycle, against a descent reading that
parent. They check that each query sees exactly the inserts accepted before
it, that inserts keep their order, that no parent update is lost and that
nothing deadlocks. What a model leaves out to finish within five minutes is
listed with it, and each counterexample becomes a testbench case.

The self-checking testbench is written from this specification and the
Scone-KDT interface by someone other than the RTL's author, with its own
reference, and all its runs take under 40 seconds together:

====================  ==========================================================
Run                   Covers
====================  ==========================================================
+test=random          mixed traffic, random parents and ``res_ready``, directed
                      trees
+test=radius          radius streams, held ``res_ready``, one context's interval
+test=ready           ``res_ready`` patterns
+test=insert_errors   every status and its order, a 33-point chain, a full tree
+test=clear           clear under traffic and in each cycle of an insert
+test=resets          each reset alone and both at 80 ns, from a random state, in
                      each cycle of a crossing, and an access right after each
+test=ring            every register and command, other stations' flits
+test=workload        the sustained workload at six contexts
====================  ==========================================================

The workload run builds a 768-node tree, then sends uniformly random nearest
queries with one insert per four until the tree holds 1,024 nodes. It prints
``FIGURE cycles_per_visit``, the cycles from the first request of this phase
to its last result over the reference's visits in it (insert descents
included), against at most 0.8. It also prints the engine's visit count from
the ring counters, and gives the activity for power.

Sign-off is the installed ``signoff`` command, with
``signoff/scone_kdt.toml`` for the closed design and
``signoff/scone_kdt_recovery.toml`` for the recovery ECO, at the same locked
limits. The project's own scripts add a scan-shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, a check of the placed design against the floorplan and scan targets
(utilization of the L, keep-outs, pin sides, macro orientation, chains,
layers) and the Vt shares. ``make signoff`` runs all of them.
