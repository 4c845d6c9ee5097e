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

``clk`` runs at 1.25 GHz (800 ps) and ``ring_clk`` at 100 MHz. They are
asynchronous, and every crossing between them is inside the block. ``rst_n``
and ``ring_rst_n`` are active low and may be driven asynchronously, because
the block synchronizes both edges. Hold each low for at least 8 ``ring_clk``
cycles (80 ns) with both clocks running. A reset given while a clock is
stopped takes effect only when the clock starts. Stop a clock only while no
request, result, flit or command is in flight. The ring of one copy can be
reset without disturbing its core's tree or traffic, but CONTROL returns to
its reset value.


Release 4.0, the variant with 256x64 point memories
===================================================

Release 4.0 is a variant of release 3.0 for a build of the second chip whose
memory list offers the 256-word point storage only as 64-bit macros. It drops
into 3.0's slot: the outline (215.568 x 172.530 um with the south-east
notch), every pin with its layer, place and order, the port list, the
function, the register map and ID (0x6B640308), the clocks, modes and port
budgets are those of section Release 3.0 for the second chip, so you place
it, connect it and drive it exactly as 3.0. Every mask is new, because the
cells are placed and routed again around the new memories.

Each point bank is two ``fakeram_256x64`` macros, one for bits [63:0] and
one for bits [127:64], stacked in the column that 3.0's ``fakeram_256x128``
took. The node banks stay ``fakeram7_256x32``. The block holds twelve
macros:

===================  =====  ======================  ===============================
Macro                Count  Estimate (limits)       Sign-off power, with the views'
===================  =====  ======================  ===============================
``fakeram_256x64``   8      2.33 mW each            5.83 to 5.87 mW each, 46.81 mW
``fakeram7_256x32``  4      1.5 mW each             5.00 to 5.01 mW each, 20.02 mW
all memories         12     24.64 mW (3.0: 22.0)    66.83 mW (3.0: 50.2 mW)
===================  =====  ======================  ===============================

The limits' estimate is 2.64 mW more than 3.0's. Sign-off adds each macro's
timing view, about 3.5 mW a macro at 1.25 GHz whatever its size, so the
variant's memories draw 16.6 mW more than 3.0's in sign-off's figure.
Both parts are estimates, because neither comes from a characterized memory.
Budget the chip's power with sign-off's figure.

What differs from 3.0 (runs F23 and H12 for 4.0, F20 and H11 for 3.0):

=========================================  ==============  ==============
Figure                                     3.0 shipped     4.0 shipped
=========================================  ==============  ==============
``clk`` insertion delay (views), SS        214.7 ps        226.8 ps
``clk`` insertion delay (views), FF        127.2 ps        133.7 ps
``ring_clk`` mean arrival (sign-off), SS   167.1 ps        154.4 ps
``ring_clk`` mean arrival (sign-off), FF   102.9 ps        94.7 ps
``res_valid`` clock-to-output, SS          405.6 ps        415.2 ps
``req_data`` setup, worst bit, SS          52.6 ps         49.6 ps
static drop, worst rail                    7.92 mV         7.92 mV
power on the workload (``power_mw``)       63.64 mW        80.18 mW
of it in the memories                      50.2 mW         66.83 mW
of it in the standard cells                13.44 mW        13.35 mW
=========================================  ==============  ==============

4.0's power and drop are those of sign-off's power and ir groups, on the
limits' estimates for 4.0's own memories.

The timing views differ at every port, because every cell is placed and
routed again around the new memories. ``make handoff`` lists each changed
table against 3.0's views, built from 3.0's rebuilt shipped layout by the
same rules (run H14, in ``build/handoff/work/release_views.txt``). The
largest moves and their causes:

* ``ring_in_data`` setup falls by up to 285 ps at SS (137 ps at FF), and
  ``ring_in_valid``'s by up to 139 ps. The ring's registers that take a write
  (CONTROL, NODE_ADDR, COMMAND) settle nearer the station than in 3.0,
  because the command unit and the ring's core-side registers move north with
  the new pin channels (the ring's cells' middle at (117, 81) um against
  (121, 46) um, ``make unit-places``). ``ring_out_data`` clock-to-output
  falls by up to 185 ps for the same reason.
* In the shift views, ``scan_en``'s setup to ``clk`` falls by up to 960 ps
  at SS, ``test_mode``'s by up to 226 ps and ``ring_rst_n``'s by up to
  124 ps. The leakage recovery now leaves the buffer trees of ``scan_en`` and
  ``test_mode`` at LVT (specification, section Memories of release 4.0), where
  3.0's recovery could swap them to RVT.
* ``scan_in`` setup moves by up to 262 ps and ``scan_out`` clock-to-output by
  up to 298 ps, because the chains are stitched by location on the new
  placement, so each chain's first and last flops are elsewhere. Shift runs
  at 10 ns.
* ``res_data`` output transition moves by up to 165 ps at the largest loads
  of the table, with other output drivers, and ``res_valid``'s
  clock-to-output by up to 10 ps.
* ``req_data`` setup moves by up to 114 ps at SS, with the front end's
  registers placed again under the request pins.
* ``ring_clk``'s minimum period arcs move by up to 111 ps and ``clk``'s by
  up to 17 ps with the new trees.

Each move stays inside its budget: sign-off of both 4.0 layouts meets every
port budget at SS and FF.


Release 3.0 for the second chip
===============================

Release 3.0 is the block for the second motion-planning chip, which carries
the engine in another slot. Its collision-check engine takes the block's
south-east corner, the planner's request bus arrives from the north, results
leave to the west and the register ring runs down the east side. The
function, register map, ID (0x6B640308), clocks, modes, constraints and port
list are release 2.3's, so your driver and the ring behave as on the first
chip, cycle for cycle. Every mask is new, because the block is laid out
again in the new outline (Scone-KDT specification, section Derivative outline
of release 3.0). The first chip keeps release 2.3.

The outline is 215.568 x 172.530 um, a 1.25:1 box with the notch at its
south-east corner from x = 129.222 um and up to y = 60.750 um, as the
abstract obstructs it on every layer from M1 to M9 (the notch with the
clearance that keeps the rows off its edges). The box has the same area as
2.3's (37,192 against 37,218 um\ :sup:`2`). No pin lies on the south edge or
on the notch's edges:

======  =====  ==============================================  ======================
Edge    Pins   Ports, from the west or south end               Place (um), layer
======  =====  ==============================================  ======================
north   34     ``scan_en``, ``test_mode``, ``scan_in[0:15]``,  x = 80.3 to 83.4, M5
               ``scan_out[0:15]``
north   2      ``clk``, ``rst_n``                              x = 94.6 and 94.7, M5
north   162    ``req_valid``, ``req_ready``,                   x = 103.0 to 118.5, M5
               ``req_data[0:159]``
west    66     ``res_valid``, ``res_ready``,                   y = 138.4 to 144.7, M4
               ``res_data[0:63]``
east    104    ``ring_clk``, ``ring_rst_n``,                   y = 104.8 to 114.7, M4
               ``ring_station``, ``ring_in_valid``,
               ``ring_in_data``, ``ring_out_valid``,
               ``ring_out_data``
======  =====  ==============================================  ======================

``make handoff`` lists every pin's edge and place against 2.3's in
``build/handoff/work/release_views.txt``. VDD and VSS leave the block as the
M9 straps of its M8 and M9 mesh, 20 shapes each.

Lay the block out as a new macro: take the LEF, GDS, netlist, SPEF and the
four timing views of 3.0, plan the pins and the power connection afresh, and
run the chip's timing, power, drop, DRC, LVS and scan test program with them.
The port budgets and the rules of the other sections hold as for 2.3.

What differs from 2.3 (runs F19 and H11, with F18 and H9 for 2.3):

=========================================  ==============  ==============
Figure                                     2.3 shipped     3.0 shipped
=========================================  ==============  ==============
``clk`` insertion delay (views), SS        230.5 ps        214.7 ps
``clk`` insertion delay (views), FF        138.5 ps        127.2 ps
``ring_clk`` mean arrival (sign-off), SS   123.9 ps        167.1 ps
``ring_clk`` mean arrival (sign-off), FF   73.5 ps         102.9 ps
``res_valid`` clock-to-output, SS          405.7 ps        405.6 ps
``req_data`` setup, worst bit, SS          62.7 ps         52.6 ps
static drop, worst rail                    1.48%           1.13%
power on the workload (``power_mw``)       63.71 mW        63.64 mW
=========================================  ==============  ==============

The timing views differ at every port, because every path to a port is laid
out again. ``make handoff`` lists each changed table (run H11, in
``build/handoff/work/release_views.txt``). The largest moves and their
causes:

* ``ring_in_data`` setup grows by up to 421 ps at SS (190 ps at FF). The
  station sits by the ring pins, but the ring's registers that take a write
  (CONTROL, NODE_ADDR, COMMAND) sit with the command port, about 90 um away
  across the L, so the data bits travel further. The 4.5 ns budget keeps more
  than 4 ns.
* ``ring_out_data`` and ``ring_out_valid`` clock-to-output grow by up to
  186 ps at SS, and ``ring_station`` by up to 139 ps, for the same reason.
* ``scan_out`` clock-to-output moves by up to 243 ps, because each chain's
  last flop is now elsewhere and the test pins sit on the north edge. Shift
  runs at 10 ns.
* ``res_data`` output transition moves by up to 190 ps at the largest loads
  of the table, with other output drivers. ``res_valid``'s clock-to-output at
  the smallest load is within 0.1 ps of 2.3's.
* ``req_data`` setup moves by up to 100 ps at SS, since the request pins now
  enter from the north with the front end below them. ``req_ready`` and
  ``res_ready`` move by up to 71 and 84 ps with their new paths to the front
  end and the FIFO.
* In the shift views, ``scan_en`` moves by up to 519 ps at SS (its setup to
  ``clk`` is now 1,817 ps against 1,324 ps), ``rst_n`` by up to 291 ps,
  ``test_mode`` by up to 248 ps and ``scan_in`` by up to 231 ps, because
  the test pins sit on the north edge and their buffer trees and the chains'
  first flops are new. Shift runs at 10 ns.
* ``clk`` and ``ring_clk`` minimum period and pulse width arcs move by up to
  27 and 53 ps with the new trees.

Each move stays inside its budget: sign-off of both 3.0 layouts meets every
port budget at SS and FF.


Release 2.3
===========

Release 2.3 adds the ignored-write flag STATUS[3] and reads version 0x03 in
ID, so its reset value is 0x6B640308. A ring write to a read-only or unmapped
register, or a COMMAND write that starts no command, sets the flag, and
writing 0x8 to STATUS clears it. A ring reset clears it too, and a core reset
leaves it. The Scone-KDT interface, sections Registers and Ignored writes,
gives the rules and the cases where events meet. Your driver can tell the
releases apart by the ID version: at 0x02 or lower, STATUS[3] always reads 0
and must not be relied on. Every other register, command and port behaves as
in release 2.2, cycle for cycle.

The change is made in metal alone on release 2.2's shipped layout
(Scone-KDT specification, section Metal-only ECO of release 2.3). It joins
16 spare cells of the two ring clusters by new wires: one spare flop for the
flag and 15 gates. No cell was added, removed, resized or moved, and the
abstract, pins, pin order, outline and port connections are those of 2.2.
The chip orders again only the masks of the layers that differ from 2.2's
GDS:

=========================================  ===================================
Layers                                     Against release 2.2 (run H8)
=========================================  ===================================
M2, M3, M4, M5, M6, M7                     differ (new and rerouted wires)
V1, V2, V3, V4, V5, V6                     differ (new and moved vias)
well, fin, Gate, GCut, Active, Nselect,    same
Pselect, LIG, LISD, V0, SDT, SLVT, LVT,
BOUNDARY
M1, V7, M8, V8, M9                         same
=========================================  ===================================

``make handoff`` stops if a base layer differs. Keep the block's place, pin
planning, power grid connection and the base masks. Redo the chip's timing
with the new views and SPEF (only the ring ports' arcs moved, section
Timing views), the scan test program for chain 15 (below), and the chip's
DRC and LVS with the new GDS. Power and drop moved by less than the
figures' precision.

Release 2.2
===========

Release 2.2 has the RTL, registers, commands and port behaviour of release
2.1, cycle for cycle. Its layout is new: the 2.1 RTL laid out again through
the whole flow with 1,162 spare cells in 49 clusters (Scone-KDT
specification, section Spare cells), closed and taken through the leakage
recovery. The outline, the signal pins and their order, the supply pins and
the ports are those of release 2.1 (and 2.0), which sign-off's frozen check
holds against 2.1's shipped layout. Keep the block's place, pin planning and
power grid connection at the chip. Redo everything that reads the block's
contents: the chip's timing with the new views and SPEF, the scan test
program (the chains are new, below), power and drop, and the chip's DRC and
LVS with the new GDS.

From 2.2 on, a fix can be made in metal alone. A spare is named
``spare_cN_CELL_K`` and stands in one of the clusters listed by ``make
spare-report``. A metal-only change may join spares to the logic, add
registers beside existing ones on their clock and chain, and add hold delay
cells. It may not add a port, move a pin, change a cell's size or Vt, or add
a clock-tree buffer, so the LEF abstract, the floorplan and the base layers'
masks stay as they are. After such a change, redo the chip's timing with the
new views and SPEF, the scan program for each chain that grew (one flop for
each new register, and the chain's inversion flips), power and drop, and DRC
and LVS on the new metal layers. ``make signoff-metal-trial`` shows the
stage's checks on a trial change.

Release 2.1
===========

Release 2.1 adds one read-only register, NODES at ring address 0x015, which
gives the count of nodes in the tree (0 to 1,024) at the last counter
snapshot, taken in the same core cycle as the five counters. Your driver can
read it after a snapshot to see how full each engine's tree is before it
sends inserts. ID reads version 0x02, so its reset value is 0x6B640208. The
Scone-KDT interface, section Registers, gives the register and its rules
against inserts, clears and resets. Every other register, command and port
behaves as in release 2.0, cycle for cycle.

The shipped layout of 2.1 is a functional ECO on the shipped layout of 2.0
(Scone-KDT specification, section Functional ECO of release 2.1). No start
cell moved, the clock tree keeps its cells, and the outline, pins, pin order
and port connections are those of 2.0. The chip therefore need not redo its
floorplan, pin planning, power grid or the block's placement in it. The LEF
abstract is unchanged, and ``make handoff`` compares every view with 2.0's.
Redo what reads the block's netlist or timing: the scan test program (two
chains changed, below), the chip's timing with the new views (the ring
inputs' arcs moved, section Timing views), and power and drop with the new
netlist, although both moved by less than the figures' precision.

Scan
====

Each copy has 16 chains from ``scan_in`` to ``scan_out``, both clocks at
10 ns in shift:

==========  ============  ============  ============  ============  ============  ============  ============
Chains      Clock         Flops in 4.0  Flops in 3.0  Flops in 2.3  Flops in 2.2  Flops in 2.1  Flops in 2.0
==========  ============  ============  ============  ============  ============  ============  ============
0 to 5, 7   ``clk``       1,011         1,011         1,011         1,011         1,010         1,010
6           ``clk``       1,011         1,011         1,011         1,011         1,032         1,010
8 to 14     ``clk``       1,011         1,011         1,011         1,011         1,009         1,009
15          ``ring_clk``  417           417           417           416           416           405
==========  ============  ============  ============  ============  ============  ============  ============

A full load therefore takes 1,011 shift cycles (1,032 in 2.1, 1,010 in 2.0).
In 3.0 the chains are stitched afresh by place, so a flop's position in its
chain differs from 2.3's, and every chain, chain 15 included, inverts
(own checks of run F19). 4.0's chains are stitched by place on its own
placement, so their order differs from 3.0's again, with the same lengths and
inversions (own checks of run F21).
The scan flops have inverting outputs, and a bit leaving a chain has been
inverted once per flop, so every core chain inverts the shifted bit. Chain 15
does not in 2.2 and does in 2.3, whose flag register joins it as the 392nd
flop from ``scan_in``, just ahead of ``done``. The other 107 spare flops are on no chain until a
metal-only change uses one, which then adds one flop to the chain of the
register beside it and flips that chain's inversion.
``scripts/scan_chains.py`` lists every chain's flops in shift order from the
hand-off netlist.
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
budget. ``res_ready`` passes a short cone of gates inside the block to the
FIFO read pointer, so drive it from a flop near the result pins (the west
edge in 3.0, the south edge in 2.3). ``ring_station``,
``scan_en`` and ``test_mode`` are static in function.


Floorplan and power
===================

Section Release 3.0 for the second chip gives 3.0's outline, pins and drop.
The rest of this section describes release 2.3, the first chip's block.

The outline and the notch are those of the Scone-KDT specification, section
Floorplan, and the LEF abstract carries them. The abstract of run H7 shows a
macro of 243.972 x 152.550 um with 368 signal pins: 162 on the west edge
(``req_*``), 102 on the south edge (``res_*``, ``clk``, ``rst_n`` and the scan
and test pins) and 104 on the north edge (``ring_*``), none on the east edge
and none on the notch edges. The notch belongs to the collision-check engine.
The abstract obstructs the notch with one rectangle on every layer from M1 to
M9, from (158.436, 91.260) um to the die's corner. That is the notch with the
clearance that keeps the block's rows and rails off its edges. Check the notch
in the abstract before you place the engine.

VDD and VSS leave the block as the M9 straps of its M8 and M9 mesh, 22 shapes
for VDD and 23 for VSS. Connect the chip's grid to every strap. Fed at those
pins, the shipped block drops at most 10.33 mV at the workload's power
(run F16, as in releases 2.0 and 2.1, an estimate because the macros' power
is the specification's figure). That is 1.48% of sign-off's 0.7 V and 1.64% of 0.63 V, inside its
share of the 2% per rail. The chip's
own drop to the pins comes on top. The block uses M1 to M7 for signals, and M8
and M9 for supply only.


Clock insertion delay
=====================

The port budgets count from the mean arrival of ``clk`` at the block's
registers, so balance the chip's tree to that insertion delay and not to the
clock pin. For release 4.0, sign-off of the shipped block (run F21) measures
it at 241.5 ps at SS and 141.0 ps at FF, 13.0 and 7.0 ps later than 3.0's,
and ``ring_clk`` reaches its registers after 154.4 and 94.7 ps, with the
views (run H12) as follows:

==========================  ======================  ======================
Clock pins, mean arrival    SS                      FF
==========================  ======================  ======================
``clk``, registers          226.8 ps (191.2 to      133.7 ps (111.8 to
                            264.9)                  155.5)
``clk``, SRAMs (12)         194.3 ps (167.2 to      116.5 ps (98.4 to
                            217.0)                  131.9)
``ring_clk``, registers     136.8 ps (118.8 to      86.3 ps (72.3 to
                            149.8)                  95.2)
==========================  ======================  ======================

A chip balanced to 3.0's figures must be balanced again for 4.0. For release
3.0, sign-off of the shipped block (run F19) measures
it at 228.8 ps at SS and 134.2 ps at FF, and ``ring_clk`` reaches its
registers after 167.4 and 103.1 ps, with the views (run H11, as H10) as follows:

==========================  ======================  ======================
Clock pins, mean arrival    SS                      FF
==========================  ======================  ======================
``clk``, registers          214.7 ps (185.9 to      127.2 ps (109.5 to
                            251.3)                  149.6)
``clk``, SRAMs              165.2 ps (151.8 to      102.4 ps (92.1 to
                            179.7)                  112.5)
``ring_clk``, registers     143.0 ps (126.5 to      92.2 ps (79.7 to
                            158.9)                  101.8)
==========================  ======================  ======================

The ring's registers lie both by the station and by the command port in 3.0,
so its tree is longer than in 2.3. For release 2.3, sign-off of the shipped
block (run F16) measures it at
245.1 ps at SS and 145.7 ps at FF, with 40.1 ps of skew between the
registers, 6.0 and 3.5 ps earlier than in release 2.1. ``ring_clk`` reaches
its registers after 124.0 ps at SS and 73.6 ps at FF on average, 19.2 and
12.0 ps earlier than in 2.1, since the tree is built afresh. Balance the
chip's trees to the 2.2 figures.

The eight SRAMs are clocked by branches of their own that lead the registers,
so the earliest clock path of the block ends at an SRAM, not at a register.
The views carry these latencies, derated as the views are timed (run H7):

==========================  ======================  ======================
Clock pins, mean arrival    SS                      FF
==========================  ======================  ======================
``clk``, registers          230.5 ps (195.7 to      138.5 ps (117.0 to
                            272.1)                  161.2)
``clk``, SRAMs              158.8 ps (126.2 to      101.2 ps (79.1 to
                            196.4)                  127.3)
``ring_clk``, registers     105.7 ps (90.0 to       65.4 ps (54.5 to 73.3)
                            120.4)
==========================  ======================  ======================

The functional Liberty views hold the ``clk`` tree as a path of 132.8 to
259.1 ps at SS and 83.3 to 153.5 ps at FF. The SRAM clocks do not reach any
port path, so a chip tree balanced to the registers' mean arrival meets the
port budgets. Clock-pin slew inside the block stays under 70 ps at SS,
59.4 ps at worst (own checks of run F16).


Depth limit
===========

No node lies deeper than 31. The 33rd of 33 collinear points is rejected
(status 3), while trees of 1,024 uniformly random points stay inside the
limit. Planner software must handle the rejected insert, for example by
rebuilding the tree in another order after a clear.


Hand-off
========

``make handoff`` builds the views into ``build/handoff`` from the shipped
layout of release 4.0, its leakage recovery, and 3.0's views into
``build/handoff_3_0`` from 3.0's shipped layout, rebuilt from its release
commit, by the same rules. Run H14 built them from the layout of run
F24 (as run H12 did in the working checkout, with the same layout). Release
3.0's own views came from run H11:

===========================  =================================================
View                         Contents
===========================  =================================================
``scone_kdt.gds``            the shipped layout
``scone_kdt.lef``            abstract with the signal pins, the M9 supply pins
                             and the notch obstructed on every layer
``scone_kdt.v``              netlist of the shipped layout with its 16 scan
                             chains (15,582 scan flops) and its spares
``scone_kdt.spef``           its extracted wires
``scone_kdt_func.sdc``       constraints of mode ``func``, values resolved
``scone_kdt_shift.sdc``      constraints of mode ``shift``, values resolved
``scone_kdt_func_SS.lib``    timing of mode ``func`` at SS (0.63 V, 100 C)
``scone_kdt_func_FF.lib``    timing of mode ``func`` at FF (0.77 V, 0 C)
``scone_kdt_shift_SS.lib``   timing of the test modes at SS
``scone_kdt_shift_FF.lib``   timing of the test modes at FF
``vt_counts.rst``            cells by Vt of the closed and the shipped layout,
                             with and without the spares
===========================  =================================================

The stand-alone SDC files were read back in a fresh session and gave the same
slack as the session that wrote them. Figures that rest on the macro models,
which are typical-only, are estimates.

Timing views
------------

Each Liberty view is written in a session with only its mode and corner
loaded, from that mode's constraints without their driving cells, so the
chip sees the block's own arcs. All four views describe one cell with the
pins of the LEF abstract, which the read-back checks, so you select the
views by mode and corner without touching the netlist.

==========================  ==================================================
Chip analysis               Views
==========================  ==================================================
function at 1.25 GHz        ``scone_kdt_func_SS.lib``, ``scone_kdt_func_FF.lib``
scan shift at 100 MHz       ``scone_kdt_shift_SS.lib``, ``scone_kdt_shift_FF.lib``
capture at the shift clock  ``scone_kdt_shift_SS.lib``, ``scone_kdt_shift_FF.lib``
==========================  ==================================================

The functional views are written with ``scan_en`` and ``test_mode`` held at
0, so those two pins carry no arcs, and tie both to 0 in the chip's
functional analysis. The model writer leaves out exceptions given with
``-through`` or ``-to``, so the views keep some arcs that the block's
constraints make false and are tighter than the block needs there: the arcs
to ``scan_out`` in the functional views, and the hold of ``rst_n`` and
``ring_rst_n`` into the first stages of their synchronizers in the shift
views. Make the same paths false at the chip, or accept the margin.

The shift views are written from the shift constraints with ``scan_en`` and
``test_mode`` left free. Both then carry setup and hold arcs to ``clk`` and
``ring_clk``, which the chip needs to time the scan-enable tree and the
change between shift and capture. Every ``scan_in`` has setup and hold arcs
to the clock that shifts its chain and every ``scan_out`` a clock-to-output
arc from it. Because the controls are free, the shift views also hold every
functional arc, so a capture cycle at the shift clock is timed on them too.

The two modes get separate views because no single view serves both. In a
view with the test controls free, ``scan_en`` needs 1.32 ns of setup at SS to
reach every scan flop and clock gate, more than a functional period, and the
scan ports carry budgets of the 10 ns shift clock. The functional analysis
would report both as failures at 1.25 GHz. The model writer produces no
mode-dependent arcs, so each chip mode reads the views of its own mode.

Release 4.0's views (runs H12 and H14) read back at the smallest
index of their tables as follows, and every port timed through them agreed
with the routed block within 0.8 ps in both modes and at both corners, but
for the same ``rst_n`` shift hold as below (172.8 ps at SS, 83.0 ps at FF):

====================================  =====================  ===================
Arc                                   SS                     FF
====================================  =====================  ===================
``res_valid`` clock-to-output (func)  384.2 to 415.2 ps      207.3 to 218.9 ps
``req_data`` setup, worst bit (func)  49.6 ps                -1.8 ps
``scan_out`` clock-to-output (shift)  377.4 to 581.1 ps      209.0 to 293.8 ps
``scan_in`` setup, worst bit          221.6 ps               73.6 ps
``scan_in`` hold, worst bit           123.7 ps               83.2 ps
``scan_en`` setup to clk              905.8 ps               520.6 ps
``test_mode`` setup and hold to clk   482.6 and 151.9 ps     240.7 and 86.9 ps
====================================  =====================  ===================

Release 2.3's views read back at the smallest index of their tables (run H9,
within 0.2 ps of release 2.2's in run H7):

====================================  =====================  ===================
Arc                                   SS                     FF
====================================  =====================  ===================
``res_valid`` clock-to-output (func)  377.4 to 405.7 ps      204.8 to 216.1 ps
``req_data`` setup, worst bit (func)  62.7 ps                -0.5 ps
``scan_out`` clock-to-output (shift)  355.2 to 472.4 ps      199.1 to 249.8 ps
``scan_in`` setup, worst bit          190.0 ps               76.1 ps
``scan_in`` hold, worst bit           116.4 ps               88.0 ps
``scan_en`` setup and hold to clk     1,323.6 and 133.9 ps   614.2 and 90.7 ps
``test_mode`` setup and hold to clk   610.0 and 43.5 ps      277.8 and 34.7 ps
====================================  =====================  ===================

The read-back fails a shift view in which a scan port or a test control has
no arc, a view whose pins differ from the LEF abstract, and a fast view that
is not faster than the slow one. ``make handoff`` shows it failing on a copy
of the SS shift view with the arcs of ``scan_en`` taken out.

``make handoff`` also times every port through each view, placed alone in a
wrapper, and through the routed block with its extracted wires, under the
same constraints with the port delays counted from the clock ports. It fails
a view that reads more than 2 ps more slack than the block at any port, or
leaves untimed a port that the block times, and it is shown failing on the
FF view taken for the SS one. In run H9 every port timed on both sides agreed
within 0.8 ps in both modes and at both corners, with one expected exception:
the shift views read 175.0 ps (SS) and 80.4 ps (FF) less hold slack on
``rst_n`` than the block, because they keep the hold paths into the first
synchronizer stages.

``make handoff`` then compares every view with release 2.2's, built by the
same rules from 2.2's shipped layout, and the GDS with 2.2's layer by layer.
In run H9 the abstract kept its size and all 370 pins with their shapes, and
its obstructions moved on M3 to M7 where the change's wires run. Only ring
ports' tables moved, each for a cause of the change:

=====================================  ===============  ====================================
Arc                                    Change at SS     Cause
=====================================  ===============  ====================================
``ring_in_valid``, ``ring_in_data``,   setup up to      new paths through the station's
``ring_station`` setup                 +128.3 ps        decode into the flag register and
                                       (+60.0 at FF)    into answer bits 3 and 8
``ring_in_data[3]`` hold               +30.1 ps         the path into the flag register
                                                        through two new gates
``ring_clk`` minimum period            +8.2 ps          new loads on the ring reset and
                                                        decode nets
``ring_rst_n``, ``test_mode`` setup    up to +7.8 ps    the ring reset net's new load
to ``ring_clk`` (shift)
``ring_out_data[0]`` clock to output   -2.3 ps          its scan hop ends at the flag
                                                        register, nearer than ``done``
``ring_out_valid`` clock to output     +1.6 ps          the flag register's clock pin on
                                                        its clock leaf
=====================================  ===============  ====================================

The ring's setup budgets are 4.5 ns, and sign-off checked every port budget
on the block. Time the chip's ring again with the 2.3 views. In the shift
views ``scan_en``'s hold to ``ring_clk`` moved by 0.6 ps, since the flag
register's SE pin joined its net. Every other table, the core's function
ports and ``clk`` among them, is unchanged to 0.5 ps.

Release 2.2's views were compared with 2.1's in run H7. The whole block was
placed and routed again, so the obstructions differed on M2 to M7 and on the
Vt implant layers, and nearly every timing table moved: at SS the setup of
``ring_in_data`` by up to 211 ps and of ``ring_station`` by up to 176 ps,
``req_data`` setup by up to 121 ps and ``res_ready`` by up to 99 ps, the
output transitions at the largest load of ``res_data`` and
``ring_out_data`` by up to 133 ps, and in the shift views ``rst_n``,
``test_mode`` and ``scan_en`` by up to 390, 221 and 207 ps.

Releases 2.0 and 2.1 kept one abstract, and release 2.1's views were
compared with 2.0's in run H6: the ring pins' setup moved by up to 148 ps
and the test controls' by up to 93 ps, and the core's function ports by
less than 0.5 ps.

Some of the block's maximum delays ignore clock latency: in function those
from ``rst_n`` (800 ps) and from ``ring_rst_n`` and ``ring_station``
(10 ns), in shift those between ``clk`` and ``ring_clk``, which reach every
``scan_in`` and ``test_mode``. The views' setup arcs already take the block's
clock insertion off, so a chip constraint of that kind on these pins reads
up to the insertion more slack than the block has (207.3 ps on ``rst_n`` and
203.7 ps on ``scan_in`` at SS, 124.9 and 112.1 ps at FF, in run V3 on release
2.0, which kept the exceptions as written). Count the clock latency in such constraints at the chip. The
comparison in ``make handoff`` does so on both sides.

Vt counts
---------

Counted in run H12, release 4.0's closed design holds 58,967 cells: 3,550
SLVT (6.0%), 55,223 LVT (93.7%) and 194 RVT (0.3%, all of them spares). Its
recovery swaps cells to RVT in place, except the clock tree, the test ports'
buffer trees, the synchronizers and the spares, and the shipped layout holds
2,896 SLVT (4.9%), 11,215 LVT (19.0%) and 44,856 RVT (76.1%). Without the
1,341 spare and tie cells it holds 57,626 cells: 2,748 SLVT (4.8%), 10,216
LVT (17.7%) and 44,662 RVT (77.5%).

Counted in run H11, release 3.0's closed design holds 59,294 cells: 5,613
SLVT (9.5%), 53,487 LVT (90.2%) and 194 RVT (0.3%, all of them spares). Its
recovery swaps cells to RVT in place, and the shipped layout holds 3,292
SLVT (5.6%), 9,453 LVT (15.9%) and 46,549 RVT (78.5%). Without the 1,341
spare and tie cells it holds 57,953 cells: 3,144 SLVT (5.4%), 8,454 LVT
(14.6%) and 46,355 RVT (80.0%).

Release 2.3 changed no cell's master, so its counts are release 2.2's (run
H9, as H7). Counted in run H7, release 2.2's closed design holds 59,698 cells: 2,681
SLVT (4.5%), 56,820 LVT (95.2%) and 197 RVT (0.3%, all of them spares). Its
recovery swaps cells to RVT in place, and the shipped layout holds 2,065
SLVT (3.5%), 11,528 LVT (19.3%) and 46,105 RVT (77.2%). Without the 1,368
spare and tie cells it holds 58,330 cells: 1,914 SLVT (3.3%), 10,508 LVT
(18.0%) and 45,908 RVT (78.7%). Release 2.1's shipped ECO layout held 58,852
cells, 3.7% SLVT and 79.0% RVT (run H6).
The counts by unit are in the generated table "Vt counts", which is committed
beside the run table.
