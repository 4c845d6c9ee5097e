=======================
Scone-KDT specification
=======================

Scone-KDT answers nearest-neighbour and radius queries over a k-d tree of up
to 1,024 points in six dimensions, and inserts new points into the tree while
queries are running. It is hardened as one flat block in the ASAP7 PDK with
eight SRAM macros, and closes timing at 1.25 GHz at the slow corner (SS,
0.63 V, 100 C). Releases up to 1.1 were the 1.125 GHz grade. A leakage-recovery ECO on the routed, timing-clean database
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
is dispatched. It never reads a node at or above its snapshot. The select
cycle checks both children against the snapshot, the near child that it
follows and the far child that it pushes, and treats a child at or above the
snapshot as absent.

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
is still visited, because it may hold a tie with a lower id. The result of a
nearest query does not depend on the visit sequence, and its visit count
follows the rule in Pruning timing below. A radius query prunes against its
squared radius and returns every visible node within it, in visit order. A
subtree whose bound exceeds the radius holds no hit, so the radius order does
not depend on how closely the engine prunes.

Insert
------

An insert descends from the root along the near path, one visit per level
through the same lanes as the queries, to the first empty child slot. It takes
the count as its node id and writes the new node word and point word to their
bank in one cycle, then the parent's node word with the new child in the next.
The first insert after a reset or a clear writes only the first two words,
because the root has no parent. The request's parent field is the planning
tree's parent. It is stored in the point word and never used to place the
node.

The order of the writes does not matter, because no query can reach the new
node before all of them are done. An insert rejected for depth has read one
node at each of the 32 levels before it finds that the new node would lie at
depth 32, and those reads count in VISITS like any other descent.

Ordering and clear
------------------

Requests are dispatched in acceptance order. A query is dispatched only when
the insert unit has no insert in its descent or writes, and it takes the count
at that moment as its snapshot. An insert is dispatched only when the insert
unit is idle, with the result of the previous insert handed to the merger, and
inserts never overlap. Each query therefore sees exactly the inserts accepted before it,
while older queries keep running during a newer insert.

The count rises at the edge where the insert's last write is granted, and
the insert unit stops counting as busy at that edge. The write reaches the
array one cycle later, but every later read of that bank is granted after it
and passes the same address register, so no query can read ahead of the
write.

A clear is a ring command. The core stops dispatch, waits until every
context, the insert unit and the bank write registers are idle, sets the count
to zero and resumes. No memory is cleared, because each node word is rewritten
when its id is given again, and no id below the count can hold a word from
before the clear. The clear takes effect where dispatch stops, not where the
command arrives. A request that was accepted before the command but still
waits in the request buffer is dispatched after the clear and sees the empty
tree. The clear does not wait for the request buffer, because dispatch is
stopped. Note that the wait includes the queries already dispatched, so a
clear completes only as fast as the result port drains.


Units and the visit loop
========================

==============================  ====================================================
Module                          Contents
==============================  ====================================================
``scone_front_end``             two-entry request buffer, in-order dispatch, count
``scone_context``,              query, snapshot, best distance and limit code,
``scone_stack``                 next-node register, four result entries, 32-entry
(x ``NUM_CONTEXTS``)            stack in flops
``scone_insert``                descent, two write cycles, status
``scone_bank_arbiter``,         bank grants, address and write-data registers,
``scone_crossbar``              read muxes
``scone_lane``,                 read register, p[dim] pre-select, four-stage
``scone_distance`` (x2)         squared-distance pipeline, distance rounding
``scone_merger``,               one slot per context and one for the insert unit,
``scone_result_fifo``           16-entry FIFO, output register
``scone_command``               clear, counter snapshot, node read, counters,
                                node count with every result
``scone_ring`` and crossings    ring station, registers, toggle handshakes,
                                CONTROL synchronizer
==============================  ====================================================

SRAMs, clock gates and synchronizers sit behind ``scone_node_ram``,
``scone_point_ram``, ``scone_clock_gate``, ``scone_sync`` and
``scone_reset_sync``.

``NUM_CONTEXTS`` can be set from 4 to 8, and the block is built with 8. Trial
synthesis of the RTL gave 33,975 cells at 4 contexts, 43,108 at 6 and 51,357
at 8. Eight comes nearest the estimate of about 50,000 cells, and eight
contexts offer two visits per cycle, which saturates the two lanes. The
workload target is stated at six active contexts, which you select through
CONTROL.

Visit loop
----------

=====  ========  ==============================================================
Cycle  Stage     Work
=====  ========  ==============================================================
1      Grant     The arbiter grants up to two reads, one per lane and at most
                 one per bank. The row goes into the bank's address register,
                 the reader and split dimension into the lane tag, and the
                 context registers q[dim] and the entry's bound.
2      Address   The address register drives the macro pins across the
                 floorplan, and the macros capture at the end of the cycle.
3      Read      Macro clock-to-output (218 ps, 240 ps with the 10% derate of
                 the typical-only view), the lane's 4:1 bank mux and the wire
                 into the lane read register. The lane pre-selects p[dim] and
                 takes the reader's query point on the way.
4      Select    Child select, snapshot check of both children, push of a live
                 far child or pop of the top live entry, into the next-node
                 register. Distance stage 1 runs beside it.
5-7    Distance  Distance stages 2 to 4.
8      Compare   Distance against the best or the radius. The best distance,
                 its node and the limit code are registered at the end of the
                 cycle, seven cycles after the grant.
=====  ========  ==============================================================

Cycles 2 and 3 exist for the wires that turn the corner of the L. A context
can be granted again in cycle 5, so it issues at most one visit every four
cycles, and its distances arrive in grant order. The arbiter serves, in this
order, the insert unit's writes (which take a bank but no lane), its descent
reads, the ring's node read, then the contexts in round-robin order.

The two lanes take two visits per cycle. Six active contexts offer
6 / 4 = 1.5 visits per cycle, or 0.67 cycles per visit at best. The workload
target of 0.8 leaves 20% for bank conflicts, inserts, dispatch gaps and the
extra visits of rounded bounds.

The distance pipeline has four stages, set by trial synthesis against the
stage budget (section Timing budgets):

1. the six absolute differences, 16 bits each
2. four partial products of each square (high byte squared, low byte squared,
   and the high byte times each nibble of the low byte)
3. a carry-save tree from the 18 terms to two words
4. the carry-propagate add, written as a Kogge-Stone prefix tree of six
   levels over the 35 bits

Every cycle of the loop is the same in the 1.25 GHz grade as in the
1.125 GHz grade: the grant-to-grant interval, the seven cycles from grant to
the best-distance update, the visit counts and the merger's waits. The child
select and each context's best-distance compare and update stay in one cycle
each. The only RTL change is the stage-4 add, inside one stage and proved
equal to release 1.1's module. At one period the testbench's workload gives
the same counts with either RTL (0.7359 cycles per visit and 186,765 visits
at 888.8 ps, 0.7260 and 202,737 at 800 ps, run K2). The counts differ between
periods because the testbench paces the ring's traffic in nanoseconds.

The largest squared distance, 6 x 65,535\ :sup:`2`, is below 2\ :sup:`35`, so
the pipeline is 35 bits wide and never reaches the all-ones 37-bit value that
means "no point". The lane rounds each distance into a limit code (see below)
as it leaves the last stage.

Stack and rounded bounds
------------------------

Every stack entry is the far child of a node on the path from the root to the
node being visited, one at most per node. With the depth limit of 31 the
stack needs 32 entries.

The select cycle cannot hold a 16-bit square and a 37-bit compare, so bounds
and the pruning limit are compared as 9-bit codes. Bits [8:3] of a code hold
an exponent e and bits [2:0] a mantissa m. Code 0 stands for 0, and any other
code for the number whose leading one is at bit e - 1, followed by the three
bits m and zeros below, that is (8 + m) x 2\ :sup:`e - 4`. Codes compare as
unsigned numbers in the order of the values they stand for.

* The limit code is the limit rounded down onto this grid. The lane rounds
  every distance as it leaves the pipeline, and the context loads the code
  together with a new best distance. A context rounds its starting limit (the
  squared radius, or all ones for nearest) in the cycle after dispatch.
* The bound code of a far child is formed from \|diff\| in the select cycle.
  With the leading one of \|diff\| at bit k and the five bits below it f, a
  32-entry table gives the largest grid value that does not exceed
  (32 + f)\ :sup:`2` x 2\ :sup:`2k - 10`. It never exceeds diff\ :sup:`2`, and
  it can lie more than one grid step below, because the bits under the top six
  are ignored.
* The threshold register holds the largest \|diff\| whose bound code does not
  exceed the limit code. It is formed from the limit code by table and loads
  one cycle after it.

A far child is live when \|diff\| is at most the threshold, which is the same
as its bound code not exceeding the limit code. A far child that is not live
is dropped at once. Each entry has a live bit, cleared when its bound code
exceeds the limit code. That compare runs in the two cycles after every best
update, so it also catches an entry pushed against the old threshold. When a
popped entry's node is granted, its bound code is expanded to 37 bits, and the
select cycle drops both children of the node if the bound exceeds the exact
limit.

Pruning is conservative. A bound code is a grid value not above
diff\ :sup:`2`, and the limit code is the largest grid value not above the
limit, so a bound code above the limit code means that diff\ :sup:`2` exceeds
the limit. The threshold passes exactly the magnitudes whose codes pass.
A stale limit code or threshold is never smaller than the current one, because
a nearest query's limit only falls and a radius query's limit is fixed. Every
compare drops only a bound strictly above the limit, so ties are visited.
Results stay exact, and only the visit count moves.

Pruning timing
--------------

A nearest query's limit falls only in the compare cycle of a visit with a
better distance. Counted from that visit's grant as cycle 1, the new best
distance and its limit code are registered at the end of cycle 8 and the
threshold at the end of cycle 9. The live bits are compared with the new
limit code in cycles 9 and 10. The compare in cycle 9 covers the entry held in
the pending register, and the one in cycle 10 covers a far child pushed in
cycle 9 against the old threshold, by a visit that was granted one cycle
later than the earliest.

A context is granted at most once every four cycles, so the select cycle of
its visit i comes at least 11 cycles after the grant of visit i - 2. Every
decision in that select cycle therefore uses at least the best distance of
visits 1 to i - 2 (the starting limit, all ones, for i of 1 and 2):

* A far child is pushed, or followed when there is no near child, only when
  its bound code does not exceed the limit code.
* A pop takes the top entry whose bound code does not exceed the limit code.
* A node reached by a pop or as a far child has both children dropped when its
  expanded bound exceeds the exact limit.

When each grant of a query comes four or five cycles after the one before,
no decision sees visit i - 1, and the rule above together with the search
order fixes the visit count of a nearest query. This holds for a query that
runs alone, which is granted every four cycles, and for one whose grant a bank
conflict delays by one cycle, for example an insert's read or write. The
testbench's reference computes this count. The testbench compares it with
VISITS for queries alone, and for a query whose grants meet the descent of an
insert at each offset in turn, in every context. With longer gaps a decision
can also see visit i - 1, and the count can then differ from the reference's
in either direction.

An entry is a 10-bit node id, its 3-bit split dimension, the 9-bit bound code
and the live bit, 23 flops, so a stack takes 32 x 23 = 736 flops. A push is
held for one cycle in a pending register before it reaches its entry, which
takes the fan-out to the 32 entries off the select cycle. Exact bounds would
need at least 32 bits an entry and a comparator of that width each.

Result entries
--------------

A visit reserves a result entry of its context when it is granted and
releases the reservation when its distance has been compared. A context asks
for a grant only while its free entries outnumber its visits in flight, so a
full output FIFO stalls the contexts and never drops or reorders a hit.

With D distance stages a visit is in flight from its grant in cycle 1 to its
compare in cycle D + 4, so at one grant every four cycles
ceil((D + 4) / 4) visits are in flight when the next grant is due. One more
entry holds back the latest hit until the next hit or the end of the query
decides its last flag. When D + 4 is a multiple of 4, the compare falls in the
cycle just before the next grant, and the hit that it releases is taken by the
merger no earlier than the grant cycle, so it needs an entry of its own
(E = 1, else E = 0):

.. math::

   N_{entries} = 1 + \left\lceil \frac{D + 4}{4} \right\rceil + E
               = 1 + 2 + 1 = 4 \qquad (D = 4)

With three entries a radius stream that hits at every node would slip one
cycle per visit. If the pipeline depth changes, recompute the count with the
formula (``RESULT_ENTRIES`` in ``scone_core``).

Result merger
-------------

The merger holds one result slot for each context and one for the insert
unit, S = ``NUM_CONTEXTS`` + 1 = 9 slots, numbered by context with the insert
unit last. A requester's result moves into its slot in the cycle in which it is
offered, if the slot is empty or its result leaves in that cycle. In every
cycle in which the FIFO is not full, the merger writes one full slot to the
FIFO, the first full slot at or above a pointer or, if there is none, the
first full slot from slot 0. The pointer then moves to the slot after the
winner, and from the insert unit's slot back to slot 0.

Between two writes of one slot every other slot is written at most once. A
full slot therefore waits at most S - 1 cycles in which the FIFO is not full
before it is written, and a result that is offered while its slot still holds
the requester's previous result waits as long again to move in:

.. math::

   W_{slot} = S - 1 = 8 \qquad
   W_{offered} = 2 W_{slot} + 1 = 17

W\ :sub:`slot` counts the cycles from the one in which the slot fills to the one
before it is written, and W\ :sub:`offered` the cycles from the one in which
a result is first offered to the one before its write. With the merger idle a
result is written in the cycle after it is offered.

The FIFO is not full in any cycle in which ``res_ready`` was high in the cycle
before, because the output register then takes a result in every cycle in
which the FIFO holds one, and the merger writes at most one. Both figures are
therefore the worst case while ``res_ready`` is held high, from the cycle
before the result is offered. Started from an empty FIFO with ``res_ready``
held high, the FIFO holds at most one result and passes each one to
``res_data`` in a fixed number of cycles, so a result offered to an empty slot
leaves at most W\ :sub:`slot` cycles later than it would with no other result
waiting. The block testbench checks this figure at the result port on
rejected inserts while every context streams hits. A unit testbench of the
merger checks both figures at the merger's own ports (see Testbench below).


Register ring and crossings
===========================

The ring station registers every valid flit and sends it on one ring cycle
later. It answers a request addressed to its station and passes every other
flit unchanged. Only these signals cross between ``clk`` and ``ring_clk``,
each through ``scone_sync``:

* each domain's reset, into the other domain
* CONTROL (enable and active contexts) as quasi-static levels
* the command toggle from the ring, with the held command and node id
* the done toggle from the core, with the held 171-bit command data

Held words have no reset and load only with their toggle. In each receiver
the last-seen toggle follows the synchronized toggle while either its own
reset or the synchronized reset of the other domain is seen. The toggle
passes two more flops than the synchronized remote reset, so a toggle changed
by a reset always arrives after that reset is seen, even when the two
synchronizers resolve a cycle apart. Leaving reset never starts or replays a
command. At most one command is outstanding, and a new one reaches the core
only after the previous one has completed.

The command data holds a node read's two words or the five counters in bits
159:0, and the node count in bits 170:160. The command unit loads the count
from the front end's ``count_q`` in the same core cycle as the rest of the
word, with every snapshot and node read (a clear loads no data), so no mux
sits in front of those 11 flops. The ring
keeps bits 170:160 only from a snapshot, as NODES, and drops them from a node
read. Release 2.0 had a 160-bit word and no NODES register.

The ring side follows these rules:

* A COMMAND write is ignored while the ring sees the core in reset
  (STATUS[0] = 0) or a command is busy. The core can leave reset before the
  ring sees it, and would otherwise take a command that the ring had already
  cancelled.
* From release 2.3 a write that is not performed sets STATUS[3], which only
  a STATUS write with bit 3 at 1 or a ring reset clears (section Metal-only
  ECO of release 2.3).
* A flit that arrives while only the ring's port reset is asserted is dropped,
  and a write in it is not performed, so a write takes effect only when its
  answer also leaves.
* The result receiver follows the done toggle whenever no command is busy, so
  a late done toggle is consumed and never completes a later command.
* After a ring reset, a command that the core took before the reset runs to
  completion in the core and its result is dropped. A new command accepted
  after the reset waits in the core until then, and STATUS shows it busy
  meanwhile.

The core takes the active-context count only when two successive synchronized
samples agree. That register has no reset and keeps its value through a core
reset, so the core never works with a count that differs from CONTROL. With
both domains in reset, the ring's reset value is agreed within three core
cycles.


Clocks and clock gating
=======================

``clk`` has a period of 0.8 ns (1.25 GHz) and ``ring_clk`` of 10 ns, and the
two are asynchronous. Releases up to 1.1 ran ``clk`` at 0.8888 ns. Both carry 27 ps of setup and 8 ps of hold uncertainty. In mode
``shift`` both run at 10 ns.

Every register group with an enable (stacks, contexts, lane data, distance
stages, FIFO, front end, ring registers) is clocked through an ICG in
``scone_clock_gate`` with SE tied to ``scan_en``. State machines, valid bits,
pointers and the synchronizers run on the free clock.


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
that logic is in reset. There are no asynchronous resets. Control flops reset
synchronously on ``reset``, and data registers that load only with their
valid or toggle have no reset. A gated register that resets has the reset in
its clock gate's enable, because it needs a clock edge to reset. In
``test_mode`` both resets follow their pins directly.

A core reset alone empties the tree, idles the contexts, the insert unit, the
merger and the FIFO, and clears the counters. The ring registers keep their
values, and a ring command in flight is cancelled. A ring reset alone returns
the ring registers to their reset values. A command the core has not taken is
never taken, one it has taken completes with its result dropped, and the core
keeps its tree and traffic. The Scone-KDT interface, section Resets, gives
what is seen at the ports.

Minimum length
--------------

A reset must last until every toggle that it changes, or that was sent just
before the other domain saw it, has been absorbed by the receiver that it
reaches. The length follows from three properties of the RTL, with
T\ :sub:`c` = 0.889 ns and T\ :sub:`r` = 10 ns:

* A two-flop synchronizer passes a change in 1 to 3 receiving cycles (the
  first edge can follow at once, and a metastable first stage costs one more).
  A toggle reaches the output of its two delay stages in 3 to 5 cycles, or in
  2 to 4 while its receiver is itself in reset.
* The internal reset asserts and releases 2 to 4 own cycles after the pin, so
  it can be 2 own cycles shorter than the pin pulse.
* A receiver loads its last-seen toggle at an edge at which it still sees a
  reset.

With the internal reset asserted at edge A and released at edge R, each case
needs:

=====================  ================================================  ===================================
Reset                  Toggle to be absorbed                             Internal length R - A
=====================  ================================================  ===================================
``rst_n``              the core's done toggle, cleared at A + T\         T\ :sub:`c` + 4 T\ :sub:`r`
                       :sub:`c`, must reach the output of the ring's     = 40.9 ns
                       delay stages by the edge at which the ring's
                       view of the reset ends (R + T\ :sub:`r` at the
                       earliest)
``rst_n``              a command toggle sent up to A + 3 T\ :sub:`r`,    3 T\ :sub:`r` + 5 T\ :sub:`c`
                       before the ring sees the reset, must be loaded    = 34.4 ns
                       as last seen in the core while it is in reset
``ring_rst_n``         a done toggle sent up to A + 3 T\ :sub:`c`,       3 T\ :sub:`c` + 4 T\ :sub:`r`
                       before the core sees the reset, must leave the    = 42.7 ns
                       ring's synchronizer one cycle before R, so that
                       the release edge loads it into the delay stages
                       and it is consumed before the first new command
``ring_rst_n``         the command toggle, cleared at A + T\ :sub:`r`,   T\ :sub:`r` + 5 T\ :sub:`c`
                       must be loaded as last seen in the core before    = 14.4 ns
                       the core's view of the reset ends
=====================  ================================================  ===================================

Adding the 2 own cycles by which the internal reset can be shorter than the
pin, ``rst_n`` needs 4 T\ :sub:`r` + 3 T\ :sub:`c` = 42.7 ns and
``ring_rst_n`` needs 6 T\ :sub:`r` + 3 T\ :sub:`c` = 62.7 ns. Both resets
are specified at one figure, 8 ring cycles (80 ns), which leaves more than a
ring cycle of margin over the larger one. Hold either reset low for at least
80 ns, with both clocks running. Every core pipeline clears in one cycle of synchronous reset, well
within it.


Scan
====

Every flop but the 22 synchronizer stages is swapped for its scan twin after
the power grid is built (ASAP7's SDFH, same Vt and drive, with only a QN output, so each
flop inverts the shifted bit). The chains are stitched by location after a
first global placement. The core-domain flops are sorted from west to east and
cut into 15 stripes of equal count, chains 0 to 14 of 1,011 flops each at
``NUM_CONTEXTS`` = 8 (1,009 or 1,010 in release 2.0, whose RTL had 33 flops
fewer). Within a stripe the flops are grouped by clock branch:
those behind one clock gate, and those of the free clock in each 20 um
square. The groups are taken in serpentine order (north along the west half
of the stripe, south along the east half), and so are the flops within each
group. A hop between two branches carries their skew into its hold check, up
to 25 ps, and took a hold buffer on most hops when the chains followed
location alone. Chain 15 holds the 416 ring-domain flops (405 in release 2.0) in the same
order. These are the lengths of the RTL's own layout, which release 2.2
ships. Release 2.3's flag register joins chain 15, which then holds 417. Release 2.1's shipped ECO layout had the lengths given in section
Functional ECO of release 2.1. The spare flops stay off the chains until a
metal-only change uses one (section Spare cells). No chain mixes clocks, and each chain ends in a buffer at its ``scan_out``
pin.

In mode ``shift`` both clocks run at 10 ns, ``scan_en`` = 1 selects the scan
inputs and opens every clock gate through its SE pin, and ``test_mode`` = 1
hands both resets to their pins. In mode ``func`` both are held at 0. The
placement gives ``scan_en`` a buffer tree like any other net.


Floorplan
=========

The outline is W x H with W = 1.6 H. The core is the die less a margin of
m = 1.08 um (four rows) on every side, and the L is the core less its overlap
with a notch of 0.35 W x 0.40 H at the north-east corner of the die. The
macros take 4 x 16.72 x 84 + 4 x 8.36 x 42 = 7,022 um\ :sup:`2`. The cell area
is measured on the synthesized netlist with every flop at its scan twin's
size, and H solves

.. math::

   (1.6H - 2m)(H - 2m) - (0.56H - m)(0.40H - m)
     = \frac{A_{cells} + A_{macros}}{0.53}

before it is rounded up to whole rows (0.27 um) and sites (0.054 um).

The outline is frozen with the RTL. The frozen netlist has 9,563.8 um\ :sup:`2`
of cells with every flop at its scan twin's size, which needs an L of
31,295 um\ :sup:`2` and gives a die of 243.972 x 152.550 um with the notch
from (158.582, 91.530). This cell area is fixed in ``flow/settings.tcl``, so
later changes to the netlist no longer move the outline. The rows
stop 0.1 um short of the notch, so that the rails at their ends stay clear of
the notch obstructions.

The point macros are too tall for the south arm (0.6 H), so they hang from
the north core edge at the west end as two pairs. In each pair the west macro
is mirrored (MY) so that its M4 pins face east, across a 17.28 um channel, to
the west-facing pins of its partner. The pairs stand back to back with a
0.216 um gap that keeps their obstructions apart. The node macros stand in one
row, 42 um tall, directly under the notch and flush with the east core edge,
as two pairs built the same way. Every macro has a 1.08 um halo.

A channel holds its pair's address and write-data registers and read muxes,
sized in the plan with about five hold buffers per macro input: for a point
pair about 1,380 hold buffers (80 um\ :sup:`2`), 148 flops (53 um\ :sup:`2`)
and 256 mux cells (34 um\ :sup:`2`), about 4 um of width at 50% density along
the 84 um of pins. The memories' own clock branches have since removed most of
those buffers (section Timing budgets), which leaves the channels room to
spare. The channels are made 17.28 um wide, leaving 15.1 um of rows inside the
halos, because tap insertion gives no taps to rows narrower than 14 um beside
a macro. The units are placed by timing-driven global placement at a target
density of 0.62, with no regions, and the macros and pins set where they go.

=========================  ===============================================  =====
Ports                      Edge and span                                    Layer
=========================  ===============================================  =====
``req_*``                  west, from 2 um above the south edge to 2 um     M4
                           below the point macros
``res_*``                  south, from 0.25 W to 6 um west of the inner     M5
                           corner of the L
``clk``, ``rst_n``         south, within 4 um of the inner corner           M5
``scan_*``, ``test_mode``  south, from 6 um east of the inner corner to     M5
                           2 um from the east edge
``ring_*``                 north, from 2 um east of the point macros to     M5
                           2 um west of the notch
=========================  ===============================================  =====

Each interface is placed as one group in the order of its port list. No pin
lies on the notch edges. The pin placer slides each group along its span to
suit the netlist, so from release 2.2 the floorplan then moves every signal
pin to the place that it has in release 2.1's shipped layout, whose pins are
release 2.0's. ``flow/frozen_pins.tcl`` holds those places and is written by
``scripts/pin_file.py`` (``make frozen-pins``), and the closed layout's frozen
check keeps the pins, their order and the outline against that layout. The notch has no rows, a hard placement blockage,
and routing and supply obstructions on every layer.

The 1.25 GHz grade keeps the outline, macros and pins. On release 1.1's
layout timed at 800 ps, the worst path of every failing class had 2 to 5 ps
of wire delay (section Timing budgets), so no class needs a placement or
floorplan change.


Clock tree and power grid
=========================

The ``clk`` tree has its root at the pin by the inner corner of the L and is
built from LVT BUFx4 and BUFx8, with a BUFx16f at the root, to a clock
transition limit of 70 ps at SS. The clock tree drew a quarter of the
standard-cell power when it was built from SLVT BUFx4 to BUFx12f. LVT cells
take about 16% less internal energy than SLVT cells of the same drive (2.9
against 3.4 fJ for a rise and a fall of a BUFx12f at 23 fF in the kit's TT
tables), and the smaller buffers also load their parents less (0.55 and
0.88 fF of input against 2.4 fF for a BUFx12f). The limit then sets how far
each buffer may drive. The ``ring_clk`` tree is built the same way and is
small. Clocks are routed on M4 to M7.

The transition limit comes from what the clock pins need at SS:

===========================  =====================================================
Clock pin                    Need at SS
===========================  =====================================================
clock gate (ICG) enable      setup 42.3 ps at a 20 ps edge, 45.9 at 40, 53.9 at
                             80, so 10 ps more than at a sharp edge by about 72 ps
register (SDFHx1)            clock-to-output 63.1 ps at 20 ps, 73.7 at 80; setup
                             falls from 21.8 to 16.3 ps over the same range
memory clock                 view characterized from 9 to 227 ps
typical corner               sign-off allows 60 ps at TT. On the built tree a
                             clock pin's slew at SS is 1.21 to 1.55 times that at
                             TT (wire RC does not scale with the corner as cell
                             drive does), so 70 ps at SS leaves at most 58 ps at
                             TT
===========================  =====================================================

The clock gate's enable binds, so the limit is 70 ps at SS on every clock
path in both modes (``set_max_transition -clock_path``). The tree builder
aims at it, and the project's clock-tree check reads the slew at every pin of
both trees (buffers, gates, memory drivers, register and memory clock pins)
at SS, TT and FF in both modes on both final layouts, and fails above it.

The eight memory clock pins are taken off the net while the tree is built.
Each row of memories (the four point macros under the north edge, the four
node macros under the notch) then gets a branch of its own. It starts from the
net of the register tree that can reach the row earliest, counting the
earliest arrival at FF and 0.37 ps per um of repeated M5 wire, runs along an
L with a BUFx16f at most every 60 um to a trunk buffer beside the row, and
ends in one BUFx16f at each memory's clock pin. A single driver for a row
left its far memories 50 ps behind on the resistive wire to four 25 fF pins.
The memories so lead the registers, by as much as the register tree is
deeper than the branch (section Timing budgets gives the figures and their
bounds).

Hold is repaired after setup at each stage (clock tree, global route and the
ECO on the routed design), in mode ``func`` and then with the ``shift``
constraints, and setup and hold once more after that, because hold repair
under the shift constraints sees 10 ns of setup slack on functional paths and
may pad them. Hold repair aims at a 4 ps margin and may use the LVT delay
cells HB1xp67 to HB4xp67, which give 1.3 to 1.9 times a BUFx2's delay for
their area at FF. No other repair may use them, since setup repair takes them
as weak buffers.

The grid has these layers, all but the rails at a 10.8 um pitch unless noted:

=========  =====================================================================
Layer      Use
=========  =====================================================================
M1, M2     rails along the rows, 0.018 um
M5         vertical straps, 0.12 um at a 5.4 um pitch, and 0.12 um at a 2.16 um
           pitch over each macro, tied to its M4 supply pins
M6         horizontal straps, 0.288 um
M7         vertical straps, 0.544 um
M8, M9     mesh of 1.6 um straps. The M9 straps are the block's supply pins.
=========  =====================================================================

Static drop is at most 2% per rail (12.6 mV at 0.63 V) from the M9 pins. The
macro views carry only some internal power, so each macro is charged the
estimate of 4.0 mW (point) or 1.5 mW (node) on top of it, 22 mW in all. The logic power is measured by
sign-off on the activity of the workload run. The router uses M2 to M7 for
signals, and M8 and M9 carry only supply.

At 800 ps the logic switches 11% more often. On the closed layout of run A3
sign-off reads 64.23 mW on the workload (60.13 mW at 888.8 ps). The standard
cells draw 13.99 mW (12.61 mW). The macros are charged 50.24 mW, the 22 mW
estimate above plus 28.24 mW of internal power from the memories' views,
which grows with the clock (25.52 mW at 888.8 ps). The worst static drop is
10.3 mV (9.6 mV at 888.8 ps). Sign-off gives it as 1.48% of its 0.7 V supply,
and against 0.63 V it is 1.64%, so the 2% limit (12.6 mV) keeps 2.3 mV to
spare and the grid stays as it is. The tree is unchanged as well. At the
clock-tree stage the tree builder reports 265 to 300 ps of latency and
35.3 ps of skew at SS on run A3, against 263 to 300 ps and 37.1 ps on
release 1.1's layout.


Timing budgets
==============

A stage at the slow corner has 800 - 27 = 773 ps, and 773 / 1.05 = 736 ps
after the 5% derate. Less a scan flop's clock-to-output (about 75 ps) and
setup (about 22 ps), about 640 ps is left, against 720 ps in the 1.125 GHz
grade. The clock tree takes its share from that. Launch and capture
registers share only the top of the tree, which has 265 to 300 ps of
insertion delay at SS. The skew between them and the derate on the rest of
the tree (late at launch, early at capture) cost the worst paths of runs D4
and A3 up to 41 ps once the common part was given back, about 25 ps of it
real skew. The stage budget for logic and wire is therefore 600 ps.

Speed grade
-----------

Release 1.1's closed layout, timed by sign-off at 800 ps (run D4), missed
setup at 335 of 32,162 endpoints in mode ``func`` at SS, by 65.8 ps at worst
and 6.52 ns in all. Hold, TT, FF and mode ``shift`` were met. The failing
endpoints fall into five classes. The endpoints, worst slack and TNS are
sign-off's. The worst path to each class's worst endpoint was traced on the
layout with sign-off's parasitics, and the cells, their delay, the wire and
the Vt are the tracer's, which read up to 5.3 ps less slack than sign-off:

=========================  =========  =======  ======  =====  =====  =====  ======================
Class                      Endpoints  Worst    TNS     Cells  Cell   Wire   Vt on the worst path
                                      (ps)     (ns)           (ps)   (ps)
=========================  =========  =======  ======  =====  =====  =====  ======================
distance pipeline          115        -65.8    -1.83   33     807    4      25 SLVT, 8 LVT
descent loop               163        -58.9    -2.75   23     770    4      15 SLVT, 8 LVT
crossbar and bank arbiter  50         -56.2    -1.89   28     777    5      24 SLVT, 4 LVT
front end and insert unit  2          -23.0    -0.02   31     733    5      27 SLVT, 4 LVT
command counters           5          -10.9    -0.04   22     759    2      22 LVT
=========================  =========  =======  ======  =====  =====  =====  ======================

Each class is fixed at its cause:

- Distance pipeline. The worst path is stage 4, the 35-bit carry-propagate
  add from ``sum_q`` and ``carry_q`` to ``distance_q``, which synthesis built
  as a chain of full adders and carry gates 33 cells deep. The cause is logic
  depth, and more SLVT cannot take out 66 ps from a path that is already 25
  SLVT cells. The add is written as a Kogge-Stone prefix tree of six levels
  inside the same stage, so no register moves and no cycle changes.
- Descent loop. The worst path runs from the entry's bound (``visit_bound_q``)
  through the bound compare to ``drop_q``, 23 cells. It must stay in one cycle.
  Synthesis at 800 ps rebuilds the compare shallower, and the remaining gap is
  taken by Vt and size.
- Crossbar and bank arbiter. The grant chain from the command and insert
  state to the arbiter's pointer is 28 cells, nearly all SLVT already at
  888.8 ps. Synthesis at 800 ps and Vt and size close it, and the arbiter's
  430 cells may be mostly SLVT (see section Vt plan).
- Front end and insert unit. The path from the insert unit's ``new_node_q``
  to the command unit's ``visit_count_q`` is 31 cells, 27 of them SLVT, and
  pays 35 ps to the clock. Synthesis at 800 ps rebuilds it, and Vt and size
  close the rest.
- Command counters. The 32-bit ``queries_q`` increment is 22 LVT cells. Vt
  and size close it.

Wire delay is 2 to 5 ps on every worst path, so placement and floorplan stay
as they are. The clock costs the descent loop, the crossbar and the front end
31 to 37 ps each (run D4). The tree is kept as in 1.1, and the stage budget
above carries that cost, because every class closes inside it. A latency
target for the descent loop's capture registers would give back part of it
if a later grade needs it.

With these fixes the closed layout at 800 ps (run A3) keeps 17.1 ps of setup
at SS in sign-off. Sign-off's worst slacks of the classes are then +17.1 ps
(descent loop, 19 cells on the traced path), +19.7 ps (distance pipeline, now
in stage 2, with 2 SLVT cells of 19), +28.9 ps (command counters) and
+29.1 ps (crossbar and bank arbiter). The child select (``next_node_q``)
keeps +34.6 ps and the best-distance update (``best_node_q``) +280.1 ps.

============  =======  ====================================================
Ports         Outside  Inside (before derate) and structure
============  =======  ====================================================
``req_``      400 ps   373 ps. Inputs go straight into the request buffer,
                       and ``req_ready`` comes from a flop.
``res_``      355 ps   418 ps. ``res_valid`` and ``res_data`` come from
                       flops. ``res_ready`` reaches the output register
                       enable and the FIFO read pointer through a short
                       cone of gates.
``ring_``     4.5 ns   5.5 ns on ``ring_clk``.
all, shift    5 ns     5 ns at 10 ns.
============  =======  ====================================================

``res_ready`` has about 410 ps for that cone, because a registered ready
would drop or repeat a result. In run X2 its worst path runs through the
input buffer and five gates into the FIFO's read pointer, 188 ps after the
port at SS, with 162 ps to spare. The budgets count from the mean clock arrival
at the block's registers, so the clock tree's insertion delay is not charged
to the port paths. In mode ``func`` no path to the scan outputs is timed, and
the scan inputs are held by case analysis.

The macros need 50 ps of hold from their typical-only view, 55 ps with the
10% derate, plus 8 ps of hold uncertainty, at every corner. They have
(8 + 32 + 2) x 4 + (8 + 128 + 2) x 4 = 720 inputs. Clocked with the
registers' latency, they were short of hold by up to 70.8 ps at FF (median
36 ps), which took 1,341 hold buffers. Their own clock branches therefore
clock them ahead of the registers. The lead may grow until one of these runs
out:

==========================  =============================================  ==========
Path                        Slack at 800 ps (run A3)                        Lead
==========================  =============================================  ==========
write (register to memory)  318.1 ps of setup at SS with a lead of         takes it
                            57.8 ps (point macros), 333.0 ps with
                            118.4 ps (node macros), so about 376 and
                            451 ps without it
read (memory to register)   the lane read registers keep 290.5 ps of        adds to it
                            setup at SS, and their worst paths start at
                            the crossbar's read select, not at a macro
read hold, SS and FF        196 ps of clock-to-read-data at every corner    takes it
                            (the view is typical only: 218 ps less the
                            10% early derate), less the capturing
                            register's hold (up to 15.5 ps at SS) and
                            the 8 ps of uncertainty
==========================  =============================================  ==========

The read data's hold binds. Against the register that captures the read
data, the lead must stay under about 170 ps at either corner, and because
cell delays at SS are about twice those at FF, so is the lead, and SS comes
first. The write path alone would allow a lead of more than 370 ps at SS, so
the read data's hold still binds at 800 ps. The lead removes
the hold buffers wherever it exceeds a memory input's shortfall. The flow
reports each memory's lead over the mean register and its read-data hold
slack at SS and FF once the branches are built, and sign-off checks hold at
every corner.
On the closed layout at 800 ps (run A3) the branches give the node macros a
lead of 113 to 119 ps at SS and 52 to 57 ps at FF, and the point macros,
which lie farther from the tree's early nets, 48 to 58 ps and 12 to 20 ps.
The read data keeps at least 71.4 ps of hold at SS and 118.7 ps at FF in the
flow's estimate at the clock tree, and sign-off reads 83.2 ps at SS. The
write paths keep 318.1 ps of setup at SS with the lead. Figures that rest on
the macro view are estimates.

Hold is repaired to a 4 ps margin over the 8 ps of hold uncertainty. The
margin covers the flow's optimism against sign-off, measured at every
endpoint of release 1.0.1's closed layout (run record "Hold buffers, power and
hold correlation of release 1.0.1"): on the 17,173 register pins that came
within 30 ps at FF the flow read +0.47 ps on average, +2.8 ps at the 99.9th
percentile and at most +3.8 ps above sign-off. Memory pins read up to 7 ps
kind, but they now end far from the margin.


Vt plan
=======

Synthesis maps to LVT and uses SLVT where paths need it. At timing closure at
most 32% of the cells are SLVT, and no cell is RVT: every closure stage bars
the RVT cells, because sizing would otherwise take them for cells of equal
area. The leakage-recovery ECO then swaps cells to RVT in place until at least
30% are RVT, with setup and hold met at every corner. Cells are every
standard-cell instance except taps, fillers and decaps.

At 800 ps the SLVT share is budgeted by unit, so that the ceiling keeps
room for the paths that repair finds late:

=============================  ======  ==========  =================
Unit                           Cells   SLVT limit  SLVT, closed (A3)
=============================  ======  ==========  =================
contexts and stacks (8)        31,819  15%         4.1 to 5.2%
distance lanes (2)              9,868  15%         4.4 and 5.0%
bank arbiter                      430  100%        65.8%
crossbar                        1,353  15%         5.2%
command                         1,276  10%         3.6%
front end, insert unit,         5,760  5%          0.6 to 3.0%
merger, FIFO, ring
clock tree and repair cells     8,179  15%         7.8%
core glue and reset                22  15%         0%
synchronizers
all cells                      58,707  32%         5.1%
=============================  ======  ==========  =================

With every unit at its limit the block would be 14.5% SLVT. The arbiter is
allowed all SLVT because its grant chain binds and it holds 0.7% of the
cells.

The descent loop stays at low Vt. The hold buffers, the stacks (eight of 736
entry flops with their compares), the merger and FIFO, the front end and the
ring are designed with slack, and the recovery takes its RVT share there
first. The insert unit and the context registers outside the loop are next in
line, then the rest of the logic. Clock-tree cells, synchronizer flops (a
higher Vt lengthens their resolution time), tie cells and the macros are not
swapped. The XOR2, XNOR2 and HAxp5 cells stay at their flavor too, because the
kit's FF view of their RVT flavor describes its arcs differently from the SS
view, and the timer would leave their hold at FF untimed.

The recovery swaps LVT to RVT, then SLVT to RVT and SLVT to LVT, in batches,
times both modes at SS, TT and FF after each batch, and takes back every swap
on a path that then keeps less than 15 ps of setup or 5 ps of hold. The flow's
timing reads setup worse and hold at most 2 ps better than sign-off's (run
record "Closure at the Vt plan, and flow timing against sign-off"), so both
margins hold at sign-off. The Vt flavors of a cell share their pins and
obstructions, so no cell moves and no wire changes. The project's Vt-share
script counts the shares on the routed databases before and after recovery.

At 800 ps the recovery still finds far more than it needs. The 30% target
asks for 17,613 RVT cells of the 58,707 on the closed layout of run A3. The
recovery swapped 46,381 (79.0%, against 83.3% at 888.8 ps), left SLVT at 3.7%
and kept 11.1 ps of setup at SS and 7.9 ps of hold at FF in the flow's timing
(run A3, before the recovery's own sign-off). The cells' leakage at SS fell from 0.985 to 0.436 mW. Most of the
swaps that it took back lay on paths into the distance lanes' stage registers
and into the descent loop's ``drop_q``, which keep less than the 15 ps setup
margin at 800 ps.


Functional ECO of release 2.1
=============================

Release 2.1 adds the NODES register (Scone-KDT interface, section Registers)
and ID version 0x02. The shipped layout of 2.1 is an ECO on the shipped layout
of release 2.0, so that the chip's timing, abstract, power and test work on
2.0 stay valid wherever the change does not reach. The RTL of 2.1 still runs
through the whole flow in CI, but that fresh layout is not what is shipped.

Start database
--------------

The start is the recovered layout of release 2.0, the database that its GDS
came from. ``make eco-start`` extracts commit c99e0fc into
``build/release_2_0`` and runs that commit's own ``make layout-recovery``
there, with its own RTL, constraints and scripts. The flow is deterministic,
so the rebuilt database (``build/layout_recovery/10_final.odb`` in that
folder) has the SHA-256 digest
4cd28577bab8836a96e9e57db291ea60178bf1056c1f4f68d9a8a04f3c365189 on every
rebuild. The ECO stage refuses a start with another digest.

What changes
------------

The new RTL is synthesized with the script of 2.0. Registers keep their names
in both netlists, so the patch is found register by register:

* 33 new registers, all DFFHQN in the new netlist: ``cmd_data[170:160]`` in
  the command unit, ``held_data[170:160]`` in the core's result sender, and
  ``snapshot[170:160]`` in the ring.
* 11 registers whose next state changes: bits 10:0 of the ring station's
  answer register ``ring_out_data``, which now read NODES at 0x015. Bits 9:8
  also carry the new version of ID.

``scripts/eco_patch.py`` collects the fan-in cone of each of these registers
in the new netlist, down to registers, ports and macros, and writes it as a
patch. The ECO stage creates the cone's cells under new names (``eco_cell_N``
on nets ``eco_net_N``) and ties each leaf to the start's net: a register's
output net, or a port's net behind its single input buffer or hold buffer.
The ports' nets and the cells on them are closed to the repairs, and the
stage fails if any port's connections differ from the start's, so the pin
loads of release 2.0's views still hold. It then moves the D
input of each changed register to its new cone and removes every gate that
is left driving nothing, which is the old read-mux logic of those bits. No
other register changes its next state. Sign-off's equivalence check proves
the final netlist against the new synthesis, and its ``rtl`` check against
the RTL, so a register left out of the patch would fail there.

Clock gates and scan
--------------------

Each new register stays behind the clock gate that the RTL gives it, and no
gate is added:

==========================  ====================================  ========
New registers               Clock gate                            Clock
==========================  ====================================  ========
``cmd_data[170:160]``       ``u_core.u_command.u_data_gate``      ``clk``
``held_data[170:160]``      ``u_result_sender.u_held_gate``       ``clk``
``snapshot[170:160]``       ``u_ring.u_snapshot_gate``            ``ring_clk``
==========================  ====================================  ========

Each new register is placed as the scan twin of its flop (SDFH), takes the
clock leaf and scan-enable net of its nearest register on the same gate's
branch, and enters that register's chain just ahead of it. The chain then
stays on one clock branch, so the new hop adds no skew to its hold check.
The core-domain registers join the core chain of their nearest sibling, and
the ring registers join chain 15. All 22 new core registers lie beside
siblings on chain 6, which grows from 1,010 to 1,032 flops, so a full scan
load takes 1,032 shift cycles instead of 1,010 (2.2% more). Chain 15 grows
from 405 to 416 flops and its output no longer inverts the shifted bit. The
project's scan check allows the ECO layout a spread of 23 flops between core
chains, where the chains that layout cuts may differ by one. Spreading the
new registers over other chains would have taken each one away from its
nearest sibling. The Scone-KDT integration notes give every chain's length.

Placement and routing
---------------------

The stage takes out the fill, places each new cell at the mean place of the
pins that it connects to, and legalizes the new cells with every start cell
locked. No start cell moves. Each net whose terminals changed loses its
wires and is routed again with incremental global routing and detailed
routing. Every other wire stays, although the router may move a neighbour to
clear a conflict. The fill is then put back, with the same names and places
wherever no new cell stands.

Timing repair and Vt
--------------------

The new paths are repaired on extracted wires. The new loads on ``count_q``
slow the insert unit's reject path, which ends at the clock gate of the
REJECTS counter, so setup is repaired up to 11 ps, the start's own worst
setup slack in the flow. Hold is repaired with the flow's 4 ps margin, and
the clock pins of the new and changed registers and of their chain neighbours
get 5 ps of extra hold uncertainty during the repair. That covers the flow's
optimism against sign-off at FF, which reached 5.0 ps on register pins near
the margin in the hold correlation of run A1 (release 1.1's RTL laid out at
800 ps). The run record of the ECO gives the same comparison on the ECO's
own endpoints. New
cells then go to RVT wherever every path through them keeps the recovery's
margins (15 ps of setup and 5 ps of hold), and the others keep the flavor of
the synthesis or the repair.

What the frozen check keeps
---------------------------

Sign-off's frozen check compares the ECO layout with the start's DEF and
keeps the ports, the pins and their order, the outline, the placement of
every start cell and the clock tree. The removed gates and the new registers
are listed as exceptions (a removed cell counts as a placement change, and a
new flop as a new sink of the tree). The netlist, the logic and the wires
are not kept, because the change adds and removes cells and reroutes their
nets.


Spare cells
===========

From release 2.2 the block carries spare cells, so that a later fix can be
made in metal alone. A spare is an ordinary library cell placed in the base
layers, with every input tied low and its output left open. A metal-only
change joins spares to the logic with new wires and vias, and leaves every
cell, implant and filler where it was. Release 2.2 has the RTL of release 2.1
and lays it out again with the spares in place. The pins keep the places of
release 2.1 (section Floorplan).

What the spares must absorb
---------------------------

The NODES change of release 2.1 needed 44 registers (33 new, 11 with a new
next state) and 188 cone cells:

======================================  =====  ==================================
Cells of the 2.1 cones                  Count  Spares that build them
======================================  =====  ==================================
DFFHQN (new registers)                  33     SDFHx1
INVx1, INVx2, INVx4                     62     INVx1, INVx2
BUFx2                                   10     BUFx2
AND2 to AND5, OR2 to OR5                54     NAND2, NOR2 and an inverter each,
                                               two levels for the wide ones
OA222, OA331, OA332, OA22, AO22, AO32   58     AOI22, OAI22, AOI21, OAI21, AO22,
                                               two or three spares each
XNOR2                                   4      XNOR2x1
======================================  =====  ==================================

Such a change is not a metal-only change. Its 33 registers sit in three
places, and its 171-bit word would take most spares of the ring and command
clusters. The spares are sized for the change that a metal fix usually
carries: a register of up to four bits with its decode or enable in one
region (about 25 gates, since the complex gates of the table take two or
three spares each), a gate added to an existing path, and the delay cells
that the new short paths need for hold. Spares of neighbouring clusters add
up for a larger change in one place.

A metal-only change on this base cannot add or move a port or pin, change a
cell's size or Vt (the implants are base layers), add a diode, a memory or a
clock-tree buffer, or add more registers in one place than the nearby
clusters hold. A clock gate for a new enable exists only in the seven dense
clusters. Elsewhere a new register holds its value with an AO22 feedback mux,
or joins an existing gate's branch. A setup miss can't be repaired by
upsizing. A gate on the descent loop's critical paths is beyond it too. The
loop keeps 15 ps of setup in the flow, while the nearest SLVT spare of a loop
cluster and its wire cost 20 to 40 ps at SS (a NAND2x1 SLVT alone takes
17.6 ps at 1.44 fF and 36 ps at 5.76 fF in the kit's SS tables). Anything
beyond this needs a base-layer ECO, as in release 2.1.

Population
----------

The spares stand in clusters. Each cluster holds the standard set, and the
dense clusters by the interfaces hold the extra set as well:

===========  ========  =====  ==========  ==========  ===========================
Cell         Standard  Extra  Core        Ring        Use
                              flavor      flavor
===========  ========  =====  ==========  ==========  ===========================
SDFHx1       2         2      LVT         RVT         scan flop of the chains'
                                                      kind
ICGx1        0         1      LVT         RVT         clock gate for a new enable
INVx1        3         2      LVT         RVT
INVx2        1         0      SLVT        RVT         inverter on a fast path
BUFx2        2         1      LVT         RVT         buffer, or hold delay
HB1xp67      2         0      RVT         RVT         hold delay
HB3xp67      1         0      RVT         RVT         long hold delay
NAND2x1      1 + 1     1      LVT, SLVT   RVT
NOR2x1       1 + 1     1      LVT, SLVT   RVT
AOI21x1      1         0      LVT         RVT
OAI21x1      1         0      LVT         RVT
AOI22x1      1         0      LVT         RVT
OAI22x1      1         0      LVT         RVT
AO22x1       1         1      LVT         RVT         2:1 mux with an inverter
XOR2x1       1         0      LVT         LVT
XNOR2x1      1         0      LVT         LVT
TIEHIx1      1         0      LVT         RVT         a constant one
===========  ========  =====  ==========  ==========  ===========================

The kit has no mux cell, so AO22 with an inverter on its select stands in.
A standard cluster holds 23 spares and a dense one 32. Two loop clusters hold
SLVT cells of a higher drive for a gate on the descent loop's other paths:
two INVx2, one each of NAND2x2, NOR2x2, AOI21x1, OAI21x1, AO22x1 and BUFx2,
and an RVT HB1xp67. Every cluster also has TIELOx1 cells that hold the
inputs, twelve pins to each, which are not spares.

The block has 49 clusters (40 standard, 7 dense, 2 loop): 1,162 spares and
206 tie cells, 146.4 um\ :sup:`2` of cells. The share of the placed cells and
of the cell area, the leakage and the power of the spares are given by
``make spare-report`` from sign-off's power by instance, and the README gives
them for the shipped layout with and without the spares.

Placement
---------

The spares are placed in their own flow stage after the power grid and before
the scan swap and the first global placement, and they are fixed there, so
the placer and every repair work around them. The clusters are found by
query:

* two dense clusters 16 um south of the ring pins, 10 um either side of their
  middle, for the ring unit
* one dense cluster in the east channel of the point banks, 25 um above their
  south ends, where the command unit's cells settle
* two dense clusters 16 um east of the request pins, 10 um above and below
  their middle, for the front end
* two dense clusters 16 um north of the result pins, 10 um either side of
  their middle, for the merger and the result FIFO
* two loop clusters 3 um outside the middle of the south and north edges of
  the crossbar's corner channel, beside the bank arbiter and the crossbar
* a grid of 9 x 6 points over the core, less the points in the notch and
  those within 10 um of an earlier cluster with the standard set

A center that falls in a keep-out moves to the keep-out's nearest edge and
3 um beyond. The keep-outs are the notch, every macro with its 1.08 um halo,
and the crossbar's corner channel, the box between the south-east corner of
the point banks and the inner corner of the notch, which the crossbar's
address and read-data wires cross (section Visit loop). Each cell then takes
the free site nearest its cluster's center on a row at most 12 um away, so a
cluster is a patch a few rows tall. ``make layout-check`` fails on a spare
that is not fixed or lies in a keep-out.

``make spare-report`` gives, for each kind and flavor of spare, the farthest
point of any row from the nearest spare, sampled along every row at 1 um
steps. The README gives the figures of the shipped layout.

Connections
-----------

Every input of a spare, the flops' CLK, D, SI and SE and the clock gate's
CLK, ENA and SE included, goes to a tie-low cell of its cluster, so no spare
toggles or floats. Outputs stay open. The tie cells and their nets, and
every spare but the flops, are marked so that no repair touches them. The
clock tree builder stops at a flop that may not be touched, so the spare
flops stay free, and only their tie nets hold them. The timer reports their
clock pins as unclocked, and the placement stage accepts exactly those.

A metal-only change clocks a spare flop from the net on the clock pin of the
register that it sits beside: a leaf of the tree for a free register, or the
output of the clock gate or of its buffer for a gated one. No clock buffer is
added. The new pin (0.46 fF at SS) and its wire, at most about 30 um, load
that net, so the branch's registers arrive a few ps later and the spare
within about 1 ps of them. Its transition must stay under the 70 ps clock
limit at SS, which the project's clock-tree check reads at every clock pin of
the changed layout. The spare takes that register's scan enable, and enters
its chain just ahead of it: the spare's SI takes the register's SI net, and
the register's SI the spare's QN. The hop into the spare is the register's
old hop, across the same branches, and the hop out stays on the register's
branch. The chain grows by one flop, and its output inverts the other way
(SDFH has only QN). The
chain table of the integration notes changes with it. A new register on a
spare clock gate takes the gate's output instead (``clock`` in the change
list), and its chain hop then crosses from one branch to another, which the
stage's hold repair covers in mode ``shift``.

The kit has no antenna rules (sign-off reports its antenna check as not
applicable), so no connection needs a diode. The ECO stage still runs the
antenna check after routing and fails on a violation.

Vt
--

The implants are base layers, so each spare's flavor is fixed by the paths
that it would join. Flops and gates are LVT in the core, where the logic was
closed at LVT and most paths keep LVT after the recovery. One inverter, NAND2
and NOR2 of each core cluster, and the loop clusters, are SLVT, for fast
paths. The delay cells are RVT, for the most delay per area. The ring's
clusters are RVT, since the ring clock has 10 ns, except XOR2 and XNOR2,
which are never RVT because the kit's fast RVT view leaves their A arcs
untimed (section Vt plan). The leakage recovery leaves every spare at its
planned flavor, and its log counts them.

Names
-----

Every spare starts with ``spare_``: ``spare_cN_CELL_K`` is the K-th CELL of
cluster N, and ``spare_cN_tie_K`` its tie cells (the second NAND2x1 of a
core cluster is its SLVT one). The frozen check, the scan check, the Vt
shares, the spare report and the ECO stage find the spares by this prefix.

Metal-only ECO stage
--------------------

``make layout-metal-eco`` applies a change list to the shipped database of
release 2.2 (``build/layout_recovery/10_final.odb``): release 2.3's list in
``build/layout_2_3`` by default, and the trial list in
``build/layout_metal_trial`` with ``make layout-metal-trial``. The stage refuses a start whose SHA-256 digest
differs from the one in ``flow/metal_eco_settings.tcl``. A change list has
one change a line, and names cells as synthesis named them or as the base
layout has them:

==========================================  ======================================
Change                                      Effect
==========================================  ======================================
``spare LABEL CELL near INSTANCE``          takes the free spare of CELL (or
                                            CELL/FLAVOR) nearest INSTANCE
``flop LABEL beside REGISTER``              takes the nearest free SDFHx1, clocks
                                            it and enters it in the chain as above
``flop LABEL beside REGISTER clock NODE``   the same, clocked from NODE's net
``connect LABEL/PIN NODE``                  joins a spare's input to the net on
                                            NODE, an INSTANCE/PIN, a LABEL/PIN or
                                            ``high``
``move INSTANCE/PIN LABEL/PIN``             moves a load onto the net that a
                                            spare drives
==========================================  ======================================

A spare is free while every input is on a tie-low net and its output drives
nothing. SLVT spares are taken only when the list asks for them, so that they
stay for the descent loop. The stage refuses a ``flop`` beside a register
that is not a scan flop of the design.

The stage destroys the wires of every net whose pins changed and routes them
again by incremental global and detailed routing. It then times both modes at
SS and FF on extracted wires, and puts a free spare delay cell (HB3xp67 for a
miss of more than half the margin, else HB1xp67, then BUFx2) in front of every
endpoint whose hold path runs through the change with less than 10 ps, the
flow's 4 ps margin and the 5.2 ps of optimism that release 2.1's ECO measured
on its own endpoints. It routes again, up to three rounds. A changed D input
without a hold path in mode ``func``, or SI input without one in mode
``shift``, stops the stage. Paths that the
change does not reach keep their slack, since the base is closed to the
smaller margin. The stage fails on any routing violation, on an antenna
violation, on setup through a changed pin under 15 ps (or under the slack
that a moved load had before), on a worst setup slack under the lower of
15 ps and the start's, less 0.5 ps, and on any cell that was added, removed,
resized or moved. It writes the database, DEF, netlist, SPEF and GDS, and
the list of used spares, hold fixes and slacks on the changed pins.

``make signoff-metal-trial`` runs sign-off on the result with
``signoff/scone_kdt_metal_trial.toml``, whose frozen check keeps the base
layers (every cell and filler in its place, with its master), the ports, the
pins and the outline against the shipped layout, and then the project's own
checks with a core chain spread of two. ``tests/cases/metal_eco_trial.txt`` is
the trial change of the run record "Release 2.2: spare cells and the
metal-only ECO stage".

Metal-only ECO of release 2.3
=============================

Release 2.3 adds the ignored-write flag STATUS[3] and reads version 0x03 in
ID (Scone-KDT interface, sections Registers and Ignored writes). The chip keeps
release 2.2's base masks, so the change is made in metal alone on 2.2's
shipped layout with the spares and the stage of section Spare cells. The
change of function is ``eco/release_2_3_rtl.patch`` on release 2.2's RTL and
``eco/release_2_3_tb.patch`` on its testbench. ``rtl/`` and ``tb/`` have
since taken both patches, which ``make eco-2-3-patches`` shows by applying
them in reverse. The layout change is the list
``eco/release_2_3_changes.txt``, which ``make layout-2-3`` applies with the
metal-only stage to release 2.2's shipped database, rebuilt from 2.2's
release commit (f5c67a9) in ``build/release_2_2`` and checked against its
digest d4ced05b, in ``build/layout_2_3``.

Logic
-----

The patch changes ``scone_ring`` and the version constant of ``scone_pkg``.
With W the station's write strobe (``access_valid & access_write``):

.. code-block:: systemverilog

   assign write_status = W & (access_addr == REG_STATUS);
   assign refused = W & ~write_control & ~write_node_addr & ~write_status & ~accept;

   always_ff @(posedge ring_clk)
     if (ring_reset)                           ignored <= 1'b0;
     else if (refused)                         ignored <= 1'b1;
     else if (write_status & access_data[3])   ignored <= 1'b0;

STATUS reads ``{28'd0, ignored, done, busy, ~core_in_reset}``, and ID reads
``{16'h6B64, 8'h03, 8'(NUM_CONTEXTS)}``. A STATUS write is never refused, so
a set and a clear never meet in one cycle. The flag adds one register and no
clock gate, and changes the next state of two registers of the ring output
word (bits 3 and 8).

The base netlist already holds most of the decode. The clock enables of
CONTROL, NODE_ADDR and COMMAND are ``write_control | ring_reset``,
``write_node_addr | ring_reset`` and ``accept | ring_reset``, the address
decode gives ``addr[9:4] != 0`` and ``addr[3:0] != 3`` as two nets, and the
station gives W, its complement, the read select of the answer (addressed
and not a write) and ``addr != 0``. The change list builds on those nets:

.. code-block:: text

   status_address = NOR2(addr[9:4] != 0, addr[3:0] != 3)
   status_write_n = NAND2(W, status_address)           status_write = INV(status_write_n)
   clear_n        = NAND2(status_write, data[3])
   held           = NOR2(ignored_QN, ring_reset)       flag and no ring reset
   not_control    = NOR2(~W, CONTROL enable)
   not_taken      = NOR2(NODE_ADDR enable, COMMAND enable)
   refused        = INV(NAND2(not_control, not_taken))
   next           = AO22(held, clear_n, refused, status_write_n)  -> ignored D
   status_read_n  = NAND2(read select, status_address)
   answer bit 3   = OAI21(status_read_n, ignored_QN, INV(old D))
   answer bit 8   = OAI21(~read select, addr != 0, INV(old D))

Without a ring reset, the three enables are exactly the writes that are
performed, so ``refused & status_write_n`` is the patch's ``refused``. During
a ring reset every enable is 1, so ``refused`` and ``held`` are 0 and the
flag clears. Each answer bit is the OR of its old D input and the new term
(``OAI21(A1, A2, INV(old))`` is ``old | ~A1 & ~A2``). The old D input is 0
in the case that the new term covers (bit 3 of STATUS and bit 8 of ID were
0), so the OR adds exactly the new value. The register keeps the flag's true
value, so that the equivalence check matches it with the RTL's ``ignored``,
and its QN is the flag's complement.

Spares
------

The change takes 16 spares, 14 from the west ring cluster (``spare_c0``) and
2 from the east one (``spare_c1``). Each is the free spare of its cell
nearest ``done`` for the flag, or nearest the answer register for the read
path, so a cell that c0 has run out of comes from c1:

==========  ===============  =====================================================
Cell        Spares           Labels in the change list
==========  ===============  =====================================================
SDFHx1      c0: 1            ignored
NOR2x1      c0: 3, c1: 1     status_address, held, not_control, not_taken
NAND2x1     c0: 3, c1: 1     status_write_n, clear_n, refused_n, status_read_n
INVx1       c0: 4            status_write, refused, old_bit3_n, old_bit8_n
AO22x1      c0: 1            next
OAI21x1     c0: 1, c1: 1     answer_bit3, answer_bit8
==========  ===============  =====================================================

The two ring clusters hold 64 spares (32 each), and 48 stay free, among them
two NAND2, two NOR2 and three AO22 in c1 and c0 (``make cost-2-3``). The
answer bits take OAI21 and an inverter rather than NOR2 and AO22, to keep
those for a later fix.

Clock and scan
--------------

The flag register is a spare flop beside ``done``, which sits on a leaf of the
free ring clock (``clknet_leaf_6_ring_clk``). The flag must be clocked on
every ring edge at which a write arrives, to set it on a write to any
address and to clear it, so no gated branch serves. A register behind the
CONTROL, NODE_ADDR or COMMAND gate is clocked only by its own write, and one
behind the output gate only while a flit arrives, which would miss the ring
reset. The flop takes ``done``'s scan enable and enters chain 15 just ahead
of it, so chain 15 grows from 416 to 417 flops and its output inverts the
shifted bit. The hop out to ``done`` stays on one clock leaf. The hop into the
flop is the one that entered ``done`` before, from the answer register of bit
0 behind the station's output clock gate, so it crosses the same two branches
as in release 2.2.

Timing
------

The ring clock has 10 ns, so no setup path of the change is near its limit.
The new hold paths are:

* from the ring inputs (address, station, write and response bits, data bit
  3) through the station's decode and the new gates into the flag register
* from the flag register into itself, and in mode ``shift`` into ``done``'s
  SI
* from the ring inputs and the flag register through the new OAI21 into the
  answer registers of bits 3 and 8, whose hold delay cells stay in front of
  the old D input

The shortest is from data bit 3 through its input buffer, ``clear_n`` and
``next``, two new gates. The stage's hold repair covers every endpoint of the
change to 10 ps in both modes at SS and FF, and it stops when a changed D
input (mode ``func``) or SI input (mode ``shift``) has no hold path at a
corner. The run record of release 2.3 gives the slacks.

Sign-off
--------

``signoff/scone_kdt_metal_eco.toml`` judges the change at the locked limits,
with the RTL and testbench of ``design.json``, which hold 2.3's function, and
their own synthesis for the equivalence check. Its frozen check keeps the
base layers, the ports, the pins, the pin order and the outline against
2.2's rebuilt shipped layout. The
project's own checks run on the changed layout as on the shipped one.

Derivative outline of release 3.0
=================================

A second chip carries the engine in another slot. There the collision-check
engine takes the block's south-east corner, requests arrive from the north,
results leave to the west and the register ring runs down the east side.
Release 3.0 keeps release 2.3's function, ID (0x6B640308), clocks, modes, port
list, constraints and limits, and lays the RTL out again in that outline.
Every mask is new. The floorplan sections above describe release 2.3's
outline, and this section gives what changes. The figures are from run X8,
the layout of release 3.0 (run record "Release 3.0: the derivative outline"),
unless another run is named.

Outline settings
----------------

The outline is set in one place, the outline group of ``flow/settings.tcl``,
by these named settings:

=========================  ===========  ===========
Setting                    3.0          2.3
=========================  ===========  ===========
``aspect_ratio``           1.25         1.6
``notch_corner``           south_east   north_east
``notch_width_share``      0.40         0.35
``notch_height_share``     0.35         0.40
``request_edge``           north        west
``result_edge``            west         south
``ring_edge``              east         north
``clock_edge``             north        south
``test_edge``              north        south
=========================  ===========  ===========

The floorplan, pin, grid, spare, placement and clock scripts find the notch,
macros, ports and cells by query from these settings, and no coordinate of
release 2.3 is used. The notch takes 0.40 x 0.35 = 0.14 of the box, as in
2.3, so the equation of section Floorplan, with 1.25 H for the width and
(0.50 H - m)(0.35 H - m) for the notch, sizes the L at 31,295 um\ :sup:`2`
from the frozen 9,563.8 um\ :sup:`2` of cells. Rounded up to whole rows and
sites, the die is 215.568 x 172.530 um (37,192 um\ :sup:`2`, inside the
outline goal of 37,218 um\ :sup:`2`, which the floorplan stage checks). The
notch runs from x = 129.341 um to the east edge and from the south edge to
y = 60.386 um, and the rows stop 0.1 um short of it as before.

Macros
------

The macros stand on the die edges that carry no interface, which leaves the
north, west and east edges to the pins:

* The four point banks stand on the south core edge of the west arm, from
  the west edge, in the same pairs as in 2.3 (a mirrored west bank facing its
  partner across a 17.28 um channel, pairs back to back). They are 84 um tall,
  so they reach 24 um above the notch's north edge into the full-width part of
  the L. They span x = 1.08 to 102.8 um and leave 26.5 um of the arm between
  them and the notch.
* The four node banks stand in one row on the notch's north edge, flush with
  the east core edge, in the same pairs. They span x = 146.2 to 214.5 um and
  y = 60.8 to 102.8 um.

The rule is the one of 2.3 seen from the notch. The node banks line the
notch's inner horizontal edge at the die edge that the notch cuts, and the
point banks line the outer edge of the arm beside the notch, from its far
end. With a north-east notch the same code gives 2.3's places.

Units
-----

The units are placed by the timing-driven placer with no regions, as in 2.3.
``make unit-places`` gives the middle of each unit's cells:

=====================  ==============  ==============================================
Unit                   Middle (um)     Where and why
=====================  ==============  ==============================================
front end              (96, 159)       under the request pins on the north edge
contexts and stacks    (118, 129)      the north half of the full-width part, between
                                       the front end and the arbiter
bank arbiter           (124, 108)      south of the contexts, at the corner between
                                       the two bank rows
crossbar               (104, 65)       spread from the point banks' channels to the
                                       node banks (x 70 to 156 um)
distance lanes         (72, 94)        above the point banks, on the way to the
                                       contexts and the merger
merger                 (49, 136)       west of the contexts
result FIFO            (11, 130)       by the result pins on the west edge
command unit           (106, 44)       in the arm beside the notch, by the point
                                       banks' east channel and the crossbar
ring station           (211, 108)      by the ring pins on the east edge
ring registers and     (121, 46)       by the command unit, across the crossings from
command port                           the station
=====================  ==============  ==============================================

The ring's registers that face the core (``done``, the snapshot and node data
words) sit with the command port, 90 um from the station. The crossings
between them carry only synchronized toggles and held words, which keep
about 500 ps of slack under their bound (review row XR1).

The descent loop in the new L
-----------------------------

In 2.3 the contexts sat in the south part of the L and the point banks hung
from the north edge of the west arm, so the crossbar's address and read-data
wires turned the corner between the point banks' south-east corner and the
notch. In 3.0 the contexts sit in the north part, the node banks east above
the notch and the point banks south-west. The arbiter and the banks' address
registers sit at the corner between the two bank rows, the box from the point
banks' north-east corner (103.9, 86.2) to the node banks' north-west corner
(145.1, 103.9). From there the node banks' address runs east at y = 96 to
102 um, their read data comes back to the lanes' read registers, and the
point banks' address and read data run south-west into the point banks' pin
channels, where the lanes pick up the points.

=============================================  ======  ======
Wire of the loop (Manhattan, unit middles)     2.3     3.0
=============================================  ======  ======
arbiter to the farthest node bank's pin edge   103 um  108 um
arbiter to the farthest point bank's pin edge  155 um  170 um
farthest node bank's pin edge to a lane        221 um  176 um
farthest point bank's pin edge to a lane       90 um   102 um
a lane to the farthest context                 180 um  126 um
=============================================  ======  ======

Each stage of the loop stays one cycle, as in section Visit loop: cycle 2
carries the address from its register to the macro pins, cycle 3 carries
read data from the macro to the lane's read register, and cycle 4 holds the
child select. ``make placed-classes`` times the placed layout at SS with the
flow's OCV, uncertainty, scan flops and clock gates, and gives each class's
worst setup slack against 2.3's placement (release 2.2's layout, which 2.3
keeps):

==================================  =====  =====
Class (setup, SS, ps)               2.3    3.0
==================================  =====  =====
descent loop (contexts and stacks)  42.6   36.9
distance pipeline                   39.4   45.0
crossbar and bank arbiter           64.4   43.9
front end and insert unit           83.5   68.3
merger and FIFO                     96.0   132.8
ports                               127.4  177.9
SRAM read                           226.8  150.2
SRAM write (address and data in)    356.6  437.1
==================================  =====  =====

The placed layout keeps 36.9 ps, inside 5% of the 800 ps period, and every
class is positive. The descent loop and the crossbar lose 6 and 21 ps against
2.3, because the node banks are further from the arbiter, and the lanes and
the merger gain from the shorter way to the contexts and the west edge.

Pins
----

Each edge's free span is its length inside the L less the notch and the
macros that stand within 4.2 um of it, less 2 um at each end. The groups of
one edge share its span in the order of ``edge_order``, by pin count, and the
clock group takes an 8 um window at the point of its edge nearest the middle
of the L:

=========================  =====  ==========================================  =====
Ports                      Edge   Span allowed (um)                           Layer
=========================  =====  ==========================================  =====
``scan_*``, ``test_mode``  north  2.0 to 91.0                                 M5
``clk``, ``rst_n``         north  93.0 to 101.0, at the middle of the L       M5
                                  (x = 97.0)
``req_*``                  north  103.0 to 213.6                              M5
``res_*``                  west   87.1 to 170.5, above the point banks        M4
``ring_*``                 east   104.8 to 170.5, above the node banks        M4
=========================  =====  ==========================================  =====

The north edge is the only one that runs the whole width, and its middle is
the edge point nearest the middle of the L (97.0, 95.6), so the clock enters
there and its root is as close to the registers as an edge allows. The reset
enters beside it, because its synchronizer and buffer tree follow the clock.
The test ports take the north edge west of the clock, since shift runs at
100 MHz and the chains can start and end anywhere. ``ring_clk`` and
``ring_rst_n`` enter with the ring's other pins, beside the station that they
clock and reset. Each group is placed in the order of its port list from the
west or south end of its edge (valid, ready, then the data bits from 0 for
requests and results), and the pin placer slides it along its span to suit
the netlist. The requests lie at x = 103.0 to 118.5 um (``req_valid`` at the
west end), the results at y = 138.4 to 144.7 um (``res_valid`` at the south
end), the ring at y = 104.8 to 114.7 um (``ring_clk`` at the south end), the
test pins at x = 80.3 to 83.4 um, and ``clk`` and ``rst_n`` at x = 94.6 and
94.7 um. No pin lies on the notch's stretch of the south or east edge. The
integration notes list every pin's place.

Clock tree and power grid
-------------------------

The clock root is the ``clk`` pin at the middle of the north edge, and the
tree is built as in section Clock tree and power grid. The memory clock pins
get a branch for each row of the floorplan, the point banks and the node
banks. In 2.3 the rows were split by the height of their clock pins. In 3.0
the two rows' pins lie within 20 um of each other in height, which joined all
eight memories into one branch in run X1, so the rows are now taken by macro
kind. Each branch starts from the net of the register tree that reaches the
row latest while still 50 ps ahead of the registers' mean arrival at FF (the
setting ``memory_clock_lead``). Started from the root, as in 2.3, the point
banks led the registers by up to 151 ps at SS in run X5, close to the
170 ps that the read data's hold allows (section Timing budgets, review row
XR3), and the clock-tree stage now stops above 150 ps. The point banks' branch
starts at ``clknet_1_0__f_clk`` with two repeaters over 124 um, and the node
banks' at a leaf net 36 um away. The memories lead the registers by 51 to
61 ps at SS and 16 to 28 ps at FF.

The grid is the one of section Clock tree and power grid, laid over the new
outline from the die origin, and the notch's obstructions cut every layer.
The M9 straps stand every 10.8 um over the whole L, so no rail is more than
5.4 um from one: a rail that ends at the notch's west or north edge is fed by
the straps beside it like any other. The macro straps follow the macros. The
estimate before layout was 2.3's 1.48% of 0.7 V, because the currents, grid
pitch and farthest rail distance are the same. The review's own analysis of
run X2 gave 7.9 mV (1.13%), at node bank 2, with the rails at the notch's
west edge 1.3 mV down. Sign-off reads 7.92 mV (1.13%) on both layouts of
release 3.0 (runs X8s and F19), against 10.33 mV on 2.3's.

Scan and spares
---------------

Scan is stitched as in section Scan: fifteen core chains cut into balanced
stripes from west to east in serpentine order, and the ring chain. The core
chains hold 1,011 flops each and the ring chain 417.

The spare clusters follow section Spare cells, found by query in the new
outline, with three changes from the review (rows XR1, XR2 and XR4):

* One ring cluster stands 16 um inside the middle of the ring pins, by the
  station. The other stands 3 um inside the notch's inner corner, by the
  ring's core-side registers, which settle between the command unit and the
  station. In run X2 both sat by the pins, and the nearest ring-flavor spare
  flop was 102 um from ``done``.
* The corner channel is the box between the two bank rows' facing corners,
  where the arbiter and the banks' address registers sit, with the loop
  clusters 3 um outside its south and north edges. A grid point inside it is
  dropped. In run X2 the channel ran from the point banks to the notch's
  corner, where the loop no longer runs.
* A grid point in the notch moves to the notch's nearest edge like a point in
  any other keep-out, so the arm beside the notch keeps its clusters.

The L holds 48 clusters (39 standard, 7 dense, 2 loop) with 1,139 spares and
202 tie cells (143.6 um\ :sup:`2`). The command unit's cluster stands in the
point banks' east channel, 25 um inside their north ends, and the front end's
and merger's clusters inside their pins. ``make spare-report`` gives the reach
of each kind and the nearest spare of each kind from the ring's ``done``
register, the station, the arbiter, a context's loop register, the merger and
the front end. The farthest row point from a spare of each standard kind is
33.4 to 38.5 um, against 29.0 to 31.3 um in 2.2's L, because the 9 x 6 grid
loses more points to the macros and the channel in this outline.


Memories of release 4.0
=======================

Release 4.0 is a variant of release 3.0 for a memory list that offers the
256-word point storage only as 64-bit macros. It drops into 3.0's slot on the
second chip: the outline, every pin and its order, the port list, the function
(ID 0x6B640308), clocks, modes, constraints and limits stay those of 3.0. Each
point bank is built from two ``fakeram_256x64`` macros, and the node banks
stay ``fakeram7_256x32``, so the block holds twelve macros. The figures in
this section are from run Q7, the layout of release 4.0, and its sign-off in
run F21 (run record "Release 4.0: the 256x64 point memories"), unless another
run is named.

Memory list
-----------

The memory list is set in one place, the two lines ``point_macro`` and
``node_macro`` of ``flow/settings.tcl``. The make rules read them for
synthesis, the layout's views, the equivalence jobs and the own checks, and
the scripts find the macros in the netlist or the DEF by that name or by the
bank wrapper that holds them. The constraints take every memory by the kit's
name pattern.

===========  ====================  ==============  =====  ====================
Bank         Macro                 Size (um)       Count  Power estimate (mW)
===========  ====================  ==============  =====  ====================
point, low   ``fakeram_256x64``    16.72 x 42      4      2.33 each
point, high  ``fakeram_256x64``    16.72 x 42      4      2.33 each
node         ``fakeram7_256x32``   8.36 x 42       4      1.5 each
===========  ====================  ==============  =====  ====================

The low half (``u_low``) holds bits [63:0] of the point word and the high half
(``u_high``) bits [127:64]. Both share the bank's clock, enable, write and
address, so the wrapper ``scone_point_ram`` behaves as 3.0's one 256x128
memory, and no other module changes. The macros take 8 x 16.72 x 42 +
4 x 8.36 x 42 = 7,022.4 um\ :sup:`2`, exactly 3.0's.

The limits give the memories an estimated power of 8 x 2.33 + 4 x 1.5 =
24.64 mW, 2.64 mW more than 3.0's 4 x 4.0 + 4 x 1.5 = 22.0 mW. The 2.33 mW
of a half is the line through the estimates of the 256x32 and 256x128 macros
taken at 64 bits. Sign-off adds each macro's timing view on top, which
carries 1.345 pJ for every clock edge and 128.9 uW of leakage, about 3.5 mW
at 1.25 GHz whatever the macro's size (section Clock tree and power grid).
Twelve macros instead of eight therefore cost another 14 mW, and sign-off
charges the memories 66.8 mW against 3.0's 50.2 mW (review row MR1). Every
memory figure is an estimate, since neither the views nor the limits come
from a characterized memory.

Outline and pins
----------------

The outline settings are 3.0's, so the floorplan computes 3.0's die
(215.568 x 172.530 um) with its south-east notch. Every signal pin is then
placed exactly where 3.0's shipped layout has it, from the pin file
``flow/pins_3_0.tcl``. ``scripts/pin_file.py`` writes that file from 3.0's
shipped DEF, rebuilt from its release commit (``make pin-file``), with the
die box, and the floorplan stops if its die differs from the file's. No
coordinate is typed in. The closed layout's frozen check keeps the ports,
pins, pin order and outline against 3.0's rebuilt shipped DEF.

Point halves
------------

Each bank's two halves stand one above the other in the column that 3.0's
macro took, the low half at the bottom and the high half above it, with a
0.264 um gap. The columns keep 3.0's x places and pairs: a mirrored west
column faces its partner across a 17.28 um pin channel. Side by side, the
eight halves would need 8 x 16.72 um plus four channels, 203 um, where the
arm beside the notch is 128 um wide. Stacked, the halves keep the banks out
of the full-width part of the L, where the contexts and lanes sit.

The kit's macros have every pin on the west edge, in the order read data,
write data, address, write, enable and clock from the bottom. The high half
is mirrored about the x axis (MX, or R180 in a mirrored column), so both
halves' address, control and clock pins meet at the middle of the column, at
y = 39.3 to 47.2 um. Mirrored, the half's pins no longer sit on the M4
tracks at the usual origin step, because the pins' offset from the top is not
their offset from the bottom. The floorplan therefore moves a mirrored macro
up to the next origin where its pins meet the tracks, 0.024 um above the
0.048 um step. In run Q2 the high halves stood on the step, and the router
found no access point for 556 of their pins.

The data flow sets the rest. The crossbar's shared registers for bank b,
``bank_row[b]``, ``point_enable[b]`` and ``bank_write[b]``, drive the node
bank and both point halves. They settle at the corner between the two bank
rows as in 3.0 (x = 128 to 140 um, y = 95 to 101 um, 3 to 5 um east of 3.0's
places), next to the arbiter and the node banks. Their routed wires to the
halves' address pins are 36 to 87 um longer than to 3.0's pins at the column
top for banks 0 to 2 and 36 um shorter for bank 3 (review row MR5, run Q3).
The address path absorbs that: its worst setup slack in sign-off is 303.5 ps
at SS, at bank 2's low half (run F21). The write data register is shared by
all banks as before.

Read data leaves the low half at the bottom of its column (y = 1.1 to
19.3 um), where 3.0's bits [63:0] left, and the high half at the top
(y = 67.2 to 85.3 um), about 50 um nearer the lanes than 3.0's bits
[127:64]. Each lane's read register takes the bank's word through the
crossbar's bank select in one cycle (cycle 3 of section Visit loop). A point
read from the farthest half, bank 0's low half at the south-west corner, to
lane 1's first register is the longest way, 107.7 um of routed wire, and it
kept 186.9 ps of slack at SS in the review's own timing of run Q3.

Clock branches
--------------

The memory branches are built as in 3.0, one for each row of the floorplan
by macro kind, now eight point halves and four node banks, and each macro
gets its own driver at its clock pin. The driver is a BUFx8, the largest tree
buffer, since it takes one 25 fF pin. 3.0's BUFx16f drivers drew 0.07 mW more
clock power on the workload (run Q3 against run Q6). One driver for the two
halves of a bank, whose clock pins stand 0.9 um apart, halved the trunk's
load, but it put the driver's current at one spot of the pin channel, and
sign-off's drop there rose to 10.6 mV with a BUFx16f (run Q4) and 9.9 mV with
a BUFx8 (run Q5), against 7.4 mV with two drivers.

The point halves lead the registers' mean arrival by 25 to 35 ps at SS and 4 to 12 ps at FF, and the
node banks by 50 to 53 ps at SS and 21 to 24 ps at FF, far under the 150 ps ceiling at which the
clock-tree stage stops. The point halves fall short of the planned 50 ps at
FF, because the branch's reach model leaves out the row trunk's own delay,
31 to 37 ps at SS in run Q3 (review row MR4). The memories' input hold is repaired with delay
cells, and the read data's hold at the lanes kept at least 142 ps in the
review's own timing of run Q3. The layout holds 2,099 hold-repair
buffers in all, against 3.0's 2,026.

Power grid and drop
-------------------

The grid is 3.0's, from the die origin, with the macro straps over each macro
as placed. Each half has its own M5 macro straps, so none crosses the
0.264 um gap between two halves, where the halves' outer M4 supply stripes
lie (review row MR3). The M9 straps stand every 10.8 um as in 3.0, and the
rows at the west core edge are the farthest from a VDD strap, 7.2 um from its
centre (review row MR2). The memories now draw 66.8 mW of sign-off's power
instead of 50.2 mW, and a point column 11.7 mW instead of 7.5 mW. The review
scaled 3.0's drops by its own grid model and put the point halves at 5.7 to
8.4 mV and the worst node at about 9.2 mV, inside the 2% limit (12.6 mV of
the 0.63 V rail). Sign-off's drop analysis, run apart from the sign-off
because of the limits' entry for 3.0's memory (section Sign-off of release
4.0), reads 7.92 mV on both layouts (1.13% of its 0.7 V, 1.26% of the
0.63 V rail, run F21), at node bank 2 as in 3.0. The point halves now reach
7.08 mV (bank 2's low half), against 3.8 to 4.4 mV at 3.0's point macros, as
the review expected.

Spares and scan
---------------

The spare clusters are found by query as in 3.0. The point columns keep
their places and reach 0.264 um higher. Every cluster keeps its place, except
that 49 spares of clusters c2 and c7, by the command unit and the loop,
stand up to 1.9 um from their 3.0 places (review row MR6). The farthest row
point from a spare of each standard kind is 33.4 to 38.5 um, as in 3.0, and
120.3 um for the seven ICGx1 (``make spare-report`` on run F21's layout). Scan is
stitched as in 3.0, fifteen balanced core chains in serpentine stripes from
west to east and the ring chain, with 1,011 flops in each core chain and 417
in the ring chain.

Sign-off of release 4.0
-----------------------

The closed and recovered layouts are signed off with the locked limits, as
3.0's were. The closed configuration's frozen check starts from 3.0's shipped
layout, rebuilt from its release commit, and keeps the ports, pins, pin order
and outline. It names 3.0's point memory as a macro, because that layout
holds it. The recovered configuration's frozen check keeps the closed
layout's ports, logic, clock tree, placement, pins, pin order and outline, as
before.

The limits give the power of the variant's own memories only, 2.33 mW for
each ``fakeram_256x64`` and 1.5 mW for each ``fakeram7_256x32``, and
sign-off's power and ir groups judge both layouts of 4.0 on them.

Targets and 3.0's worst paths
-----------------------------

Besides the limits, the variant has two targets on its shipped layout, both
measured by ``make release-figures-4-0`` on sign-off's instance power at TT
with the workload, the SRAMs left out: standard-cell power at most 3.0's
13.436 mW, and standard-cell leakage at most 3.0's 68.4 uW (run F20). Run
F23's shipped layout meets both, with 13.352 mW and 64.3 uW (13.350 mW and
62.2 uW without the spares), and its closed layout draws 13.827 mW and
128.9 uW.

3.0's shipped layout (run F20) has these worst setup paths by class, each
with the net of the path that carries the most wire:

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 30 10

   * - Class
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Longest net (um)
   * - crossings and resets
     - 38.5
     - ``u_core_reset_sync.reset_q$_DFF_P_/QN``
     - ``u_core.g_context[3].u_context.read_pointer_q[0]$_SDFFE_PP0P_/D``
     - ``u_core.u_bank_arbiter._0518_`` (135.1)
   * - SRAM write
     - 281.6
     - ``u_core.u_crossbar.bank_write[1]$_DFF_P_/QN``
     - ``u_core.g_bank[1].u_point_ram.u_macro/we_in``
     - ``net617`` (59.4)
   * - ports
     - 89.1
     - ``req_data[48]``
     - ``u_core.u_front_end.head_q[39]$_DFF_P_/D``
     - ``net99`` (28.1)
   * - scan inputs
     - 252.2
     - ``u_core.g_lane[1].u_lane.target_q[9]$_DFF_P_/QN``
     - ``u_core.g_lane[1].u_lane.query_q[19]$_SDFF_PP0_/SI``
     - ``net4078`` (64.3)
   * - descent loop (contexts and stacks)
     - 18.6
     - ``u_core.g_context[5].u_context.u_stack.live_q[23]$_SDFF_PP0_/QN``
     - ``u_core.g_context[5].u_context.next_node_q[8]$_DFF_P_/D``
     - ``net2482`` (35.8)
   * - distance pipeline
     - 11.6
     - ``u_core.u_crossbar.g_lane[0].read_node_q[1]$_DFF_P_/QN``
     - ``u_core.g_lane[0].u_lane.point_dim_q[8]$_DFF_P_/D``
     - ``u_core._3115_`` (115.1)
   * - merger and FIFO
     - 24.8
     - ``u_core.u_merger.slot_valid_q[1]$_SDFF_PP0_/QN``
     - ``u_core.u_result_fifo.g_entry[15].entry_q[31]$_DFF_P_/D``
     - ``net6894`` (28.8)
   * - crossbar and bank arbiter
     - 22.3
     - ``u_core.u_insert.state_q[0]$_SDFFE_PP0P_/QN``
     - ``u_core.u_crossbar.bank_row[19]$_DFFE_PP_/D``
     - ``u_core.u_crossbar._0322_`` (4.5)
   * - front end and insert unit
     - 24.0
     - ``u_core.u_front_end.count_q[5]$_SDFF_PP0_/QN``
     - ``u_core.u_command.u_rejects_gate.u_cell/ENA``
     - ``u_core._2225_`` (83.2)
   * - ring registers
     - 34.8
     - ``u_ring.u_command_port.cmd_valid$_SDFF_PP0_/QN``
     - ``u_core.u_command.cmd_data[64]$_DFF_P_/D``
     - ``u_core.u_command._0990_`` (79.7)
   * - other
     - 21.3
     - ``u_core.u_command.inserts_q[0]$_SDFF_PP0_/QN``
     - ``u_core.u_command.inserts_q[31]$_SDFF_PP0_/D``
     - ``u_core.u_command._0760_`` (27.6)

The distance pipeline's path starts at the crossbar's read select for lane
0 (``read_node_q``) and ends at a point dimension register of the lane. Its
448 um of wire is mostly the select's buffered fan-out to the read
multiplexers of the four banks' point data, which leave 3.0's macros at the
bottom of their columns. In 4.0 the high halves' data leave at the column
tops, nearest the lanes, and the same path drives 293 um, with 32 ps of slack
in the router's timing of the shipped layout (``make release-figures-4-0``,
run F21). 4.0's worst path of that class lies inside a distance unit
(``carry_q`` to ``distance_q``, +12.8 ps, no net over 1.6 um), so logic
depth, not wire, now sets it.


Verification plan
=================

The specification and a Python reference model came before the RTL. The
model gives every result bit-exact, the reference visit count and the tree
depth.

Protocol models
---------------

Two Murphi models check the ordering rules (``make model``, outside CI). Both
run at the smallest size where requests collide: three node slots, four
requests, two query contexts, one insert unit, a request buffer of two and one
clear. A query stands for a radius query with an all-ones radius, so it must
visit every node it can see. Coordinates are abstracted to the insert that
wrote them and the descent direction is left free, so every tree shape is
reached.

==============  ======================================  =======================================
Model           Form                                    Checks
==============  ======================================  =======================================
``ordering.m``  messages between front end, contexts,   ownership (a new node's words are
                insert unit, banks and ring over        written only while the node is at or
                one-slot channels, an unexpected        above the count and every running
                message being an error. The three       snapshot), data (each query visits
                writes go out in any order.             exactly the inserts dispatched before
                                                        it and after the last clear, each once),
                                                        order (ids and statuses of the
                                                        acceptance-order run), deadlock
``pipeline.m``  the visit loop cycle by cycle, with     no read at or above a snapshot, no node
                two banks so that nodes share a bank,   and point word from different inserts
                arbitration, the three writes, the      or from before a clear, the same data
                ring's node read and a hold per         and order checks, and that every state
                context for a full FIFO                 can reach one with all requests answered
==============  ======================================  =======================================

``make model-faults`` turns off each guard in turn (snapshot check, query
waits for the insert, insert waits for the insert, clear waits for the insert
and for the contexts, clear ignores the request buffer), and each one gives a
counterexample that is now a testbench case. The rules in Function, sections
Insert and Ordering and clear, are what the models needed to pass.

The models leave out the result entries, the merger, the rounded bounds and
pruning, the depth limit and the clock-domain crossings. The cycle model holds
a context at any visit, which is looser than the RTL, and does not check the
data of the ring's node read. The parent word's read-modify-write needs no
check, because only the insert unit writes and inserts never overlap. The
cycle model moves the count when the last write reaches the array and keeps
the insert unit busy until then. The RTL moves it one cycle earlier, at the
last write's grant, and makes the clear wait for the write registers itself.
That variant is covered by the testbench's clear sweep, not by the model.

Testbench
---------

The self-checking testbench is written from this specification and the
Scone-KDT interface by someone other than the RTL's author, with its own
reference, and all its runs take under 40 seconds together. Every run starts
with both resets at the minimum length under random stimulus and runs at six
active contexts unless it sets others. ``make bench`` runs them outside
sign-off. Every run also checks the station strap rule of the Scone-KDT
interface at the ports. The testbench drives and observes the block at its
ports alone, because sign-off also runs it on the gate-level netlist and on
mutants. Three more runs outside sign-off break the strap rule on purpose, one
outside a ring reset, one too soon after the reset starts and one too close to
its release. Each passes only when the check stops it on the part of the rule
that it breaks.

==============  =====  ==========================================================
Run             Seeds  Covers
==============  =====  ==========================================================
+test=random    1, 11  mixed traffic, random parents and ``res_ready``
+test=radius    2      three-node case with ``res_ready`` held low, radius
                       streams under backpressure, one context's visit interval
                       (``FIGURE visit_interval_cycles``, at most 4), radius
                       and nearest visit counts against the pruning rules,
                       the stale-push case
+test=ready     3      ``res_ready`` patterns
+test=insert    4      every status and its order, the parent-field case, a
                       33-point chain, a full tree, rejects under radius streams
                       against the merger's wait W\ :sub:`slot`, then rejects
                       back to back under the same streams, which keep every
                       merger slot full
+test=clear     5      clear under traffic, in each cycle of an insert, against
                       held queries and against a full request buffer
+test=reset     6, 16  each reset alone in mid-traffic, both together, each in
                       every cycle of a command crossing (the two seeds take
                       alternate cycles), the first access after release, both
                       in ``test_mode``
+test=ring      7      every register and command, CONTROL, counters, other
                       stations' flits
+test=workload  8      far-only child case, then the sustained workload
==============  =====  ==========================================================

The workload run builds a 768-node tree, then sends uniformly random nearest
queries with one insert per four queries until the tree holds 1,024 nodes. It
prints ``FIGURE cycles_per_visit``, the cycles from the first request of this
phase to its last result over the reference's visits in it (insert descents
included), against at most 0.8. It also prints the engine's visit count from
the ring counters, and gives the activity for power.

From release 2.1 every run that changes the tree also checks NODES. A snapshot
with no insert in flight must read the reference model's node count, and
between two snapshots with no clear or core reset NODES must grow by exactly
as much as INSERTS. A snapshot that races inserts must lie within the bounds
of the Scone-KDT interface (section Where requests meet). The insert and
workload runs read 0x400 on the full tree, the clear run reads 0 after each
clear, and the reset and ring runs check what each reset alone does to NODES.
The ring run also moves an insert one core cycle at a time past a fixed
snapshot and checks that both sides were seen. ID is checked against the
literal 0x6B640208.

Release 2.3's testbench is ``eco/release_2_3_tb.patch`` on a copy of the
testbench, written from the Scone-KDT interface by someone other than the
author of the RTL patch and the change list. It checks ID against
0x6B640308, and a model of the flag checks STATUS[3] in every STATUS answer
of every run. Writes that may meet busy or a core reset are marked, and the
flag is then unknown to the model until a clear or a ring reset. The patch
adds one run to the sign-off list:

==============  =====  ==========================================================
Run             Seeds  Covers
==============  =====  ==========================================================
+test=ignored   9, 19  every kind of write that sets STATUS[3] (ID, NODE_DATA,
                       counters, NODES, 24 unmapped addresses, COMMAND 0, busy
                       and in core reset) and every write or flit that leaves
                       it (CONTROL, NODE_ADDR, a started command, STATUS with
                       bit 3 at 0, reads, other stations, responses), write
                       one to clear, a COMMAND write swept across the cycle in
                       which busy clears and across a core reset, each reset
                       alone in mid-traffic with the flag set, accesses in the
                       first cycles after a ring reset, a ring reset in
                       mid-flit
==============  =====  ==========================================================

The sweep across the cycle in which busy clears passes only when it has seen
a write ignored in that cycle and one taken in the next. ``make
bench-broken``, a step of CI, runs the new test on 12 broken copies of the
ignored-write logic (``tests/cases/ignored_write_broken.txt``), each of which
must fail it, because sign-off's mutant draw put no mutant there. A write answered on
the last edge before a ring reset closes the port is not visible at the
ports, so its effect on the flag is not checked.

Merger unit testbench
~~~~~~~~~~~~~~~~~~~~~

The waits of section Result merger are checked on the merger alone, where the
offer of every source can be seen. The unit testbench builds ``scone_merger``
with 9 sources, as in the block, drives ``source_valid``, ``source_data`` and
``fifo_ready``, and follows every result from its first offer through its slot
to the FIFO. ``tests/run_merger_bench.sh`` runs it with seeds 1, 2 and 3 in
under a second after the build. In every cycle it checks that:

* each write carries the result held in a full slot, so every result is
  written once and in order per source, and nothing else is written
* a result moves into its slot exactly when it is offered and the slot is
  empty or its result leaves in that cycle
* the merger writes when a slot is full and ``fifo_ready`` is high, and never
  while ``fifo_ready`` is low
* no result has waited more than W\ :sub:`offered` cycles with ``fifo_ready``
  high since its first offer, or more than W\ :sub:`slot` since it filled its
  slot, while it is still unwritten

The waits are counted as in section Result merger, up to the cycle before the
write. Only cycles with ``fifo_ready`` high are counted, as in the derivation,
so the bounds apply under any ``fifo_ready`` pattern. The worst figures are
reported for results with ``fifo_ready`` high from the cycle before their
offer to their write, for which the count is the elapsed wait.

Each seed starts with a reset under random inputs and runs four random phases,
with sparse offers, busy offers, a FIFO that is full most of the time and busy
offers with ``fifo_ready`` held high. Gaps between offers and low stretches of
``fifo_ready`` are random. A directed phase then keeps every slot full, with
each source offering again as soon as its result moves in, so that every
result from the third turn on waits exactly W\ :sub:`offered` = 17 and
W\ :sub:`slot` = 8 cycles. The run fails if that phase does not reach both
figures. A reset with every slot full and a last random phase close the run.

Point bank wrapper testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0's wrapper, two 256x64 halves, must behave as release 3.0's one
256x128 memory. ``make bench-point-ram`` builds both wrappers, 3.0's taken
from its release commit under a name of its own, with the memory models of
``tb/models``, and drives them with the same traffic: a read of unwritten
words, a write and read of every address, then 4,000 random cycles with idle
cycles and back-to-back reads after writes to the same address. Every cycle
in which 3.0's read data is known, the new wrapper's must equal it bit for
bit, and every read of a written word must return it. The simulator runs
seeds 1 to 5 in four states and Verilator seeds 1 and 2. ``make
bench-point-ram-broken`` first passes the wrapper as it is, then ten broken
copies of it (``tests/cases/point_ram_broken.txt``: one side's halves
swapped, one half's write or enable tied, an address bit stuck, a data bit
crossed), each of which must fail. ``make equiv-point-ram`` proves the two
wrappers equivalent with the kit's memory models and with the testbench's.

Sign-off
--------

Sign-off is the installed ``signoff`` command with ``signoff/scone_kdt.toml``
for the closed design and ``signoff/scone_kdt_recovery.toml`` for the
recovery ECO, at the same locked limits. The first keeps the ports, pins,
pin order and outline of release 3.0's shipped layout, rebuilt from its
release commit. The second freezes ports, logic, clock tree, placement, pins
and every wiring layer against the closed layout. Earlier releases are
signed off from their own release commits. The project's own checks (``make
own-checks``) add a scan
shift through every chain, a four-state simulation of the RTL and the final
netlist in which no control output is unknown after reset, the utilization of
the L and the Vt shares, and the clock insertion delay, skew and slew of the
final layout. ``make layout-check`` holds the placed design to the floorplan
and scan targets (utilization of the L, keep-outs, pin sides, macro
orientation, chains, layers) and runs in CI.
