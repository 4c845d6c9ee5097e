Release 2.3: the ignored-write flag as a metal-only ECO
=======================================================

Release 2.3 adds the sticky flag STATUS[3] (ignored), set by a ring write
that is not performed and cleared by writing 1 to it, and reads version 0x03
in ID. The chip keeps release 2.2's base masks, so the change is made in
metal alone on 2.2's shipped layout (digest d4ced05b...) with the spares and
the metal-only stage that 2.2 built. The 16 spares that it uses are ringed in
red below (``make picture-2-3``), 14 in the west ring cluster and 2 in the
east one.

.. image:: ../doc/images/scone_kdt_2_3_layout.png
   :alt: Release 2.3's layout with the 16 spares of the change ringed

The plan is the Scone-KDT specification, section Metal-only ECO of release
2.3, and the rules are in the Scone-KDT interface, section Ignored writes.
``rtl/`` and ``tb/`` stay as release 2.2's. The RTL change is
``eco/release_2_3_rtl.patch`` (``scone_ring`` and the ID version in
``scone_pkg``), the testbench change ``eco/release_2_3_tb.patch``, and the
layout change the list ``eco/release_2_3_changes.txt``.

Building the change from the base's nets
----------------------------------------

The change list names nets by a pin on them. The base netlist already holds
W (the station's write strobe), its complement, the answer's read select,
``addr != 0``, two address terms whose NOR is ``addr == 3``, and the clock
enables of CONTROL, NODE_ADDR and COMMAND, each of which is the register's
write (or accept) OR the ring reset. They were found by simulating the ring's
combinational cones from their Liberty functions with random vectors weighted
toward the decoded addresses, in a scratch script outside the repository. The
equivalence checks of sign-off prove the result, so no claim rests on that
script. The flag takes 10 gates and the spare flop, and the two answer bits
5 gates.

Run J1 applied the first list in 31 s: 16 spares, 26 nets destroyed and
routed again, no hold fix, setup as at the start::

  metal eco: hold round 1, 0 endpoints under 10 ps
  metal eco: every cell keeps its master and place
  metal eco: worst setup 9.5 ps at ss (start 9.5 ps)
  metal eco: 16 spares used, wire +258.0 um

Its sign-off (run J1s, groups logic, timing, layout and decks) passed 20
checks, frozen, equiv, rtl, lvs and drc among them. Power and IR drop could
not run, because the patched testbench did not exist yet (``there is no file
build/release_2_3/tb/scone_kdt_ref.sv``). The own checks passed on J1 (run
J1o): the scan shift traced chain 15 at 417 flops, and the clock transition
stayed under 70 ps at every clock-tree pin at SS, TT and FF.

Review
------

One reviewer who had no part in the plan worked the five meeting cases, a
flop beside a gated register, the new flop in the ring chain in shift, the
hold path from the ring inputs at FF and the spare count through the RTL
patch and J1 (design review rows Z1 to Z7). A simulation of J1's cones
against the patch's equations found no mismatch in 200,000 vectors, ring
reset and port reset included, and every meeting case agreed with the
interface in a simulation of the patched ring.

The finding marked major was that a standalone timer, with ``scan_en`` held
at 1 by case analysis, passes no rising clock edge through a clock gate, so
that only 304 of 15,689 SI pins had a hold path in mode shift. The timer of
the flow and of the stage does not do that. On J2 in mode shift at FF it
timed every chained SI pin::

  SI pins with a hold path in shift: 15582 of 15689
  Startpoint: u_ring.u_station.ring_out_data[0]$_DFF_P_
  Endpoint: spare_c0_SDFHx1_3
            20.72   slack (MET)

The 107 others are the unused spare flops, whose SI is tied. The stage now
stops when a changed D input (mode func) or SI input (mode shift) has no hold
path at a corner. Run J3 showed it on ``tests/cases/metal_eco_no_path.txt``,
a spare flop fed by a tie cell::

  Error: metal_eco.tcl, 464 metal eco: no hold path to spare_c0_SDFHx1_3/D in mode func at ss

The moderate finding was the ring clusters' supply. J1's answer bits took
NOR2 and AO22 spares, which left the two ring clusters with no NOR2, two
NAND2 and one AO22. Run J2 builds each answer bit as OAI21 of its new term
with the inverted old D input instead, and keeps two NOR2, two NAND2 and
three AO22 free. The other findings corrected the plan's text and the
interface's advice on reading the flag after a command. Row Z8 holds the
questions that the testbench's author raised on the interface's wording.

Run J4 ran the trial of release 2.2 again with the changed stage and got
N6's result (6 spares, one HB3xp67 hold fix).

The change as released
----------------------

Run J2 is the change as released, in 30 s::

  metal eco: metal_eco_route rerouted 24 nets that were routed before
  metal eco: hold round 1, 0 endpoints under 10 ps
  metal eco: every cell keeps its master and place
  metal eco: no antenna violation
  metal eco: every changed pin keeps its setup margin
  metal eco: worst setup 9.5 ps at ss (start 9.5 ps)
  metal eco: 16 spares used, wire +242.2 um

The stage wrote the same database and DEF when J1's list was run twice
(DEF 163ed3c0...). ``make cost-2-3`` gives the cost:

==========  =====  ====================  ===================================
Spare       Used   Clusters              Left free in c0 and c1
==========  =====  ====================  ===================================
SDFHx1      1      c0: 1                 7 of 8
NOR2x1      4      c0: 3, c1: 1          2 of 6
NAND2x1     4      c0: 3, c1: 1          2 of 6
INVx1       4      c0: 4                 6 of 10
AO22x1      1      c0: 1                 3 of 4
OAI21x1     2      c0: 1, c1: 1          0 of 2
total       16                           48 of 64
==========  =====  ====================  ===================================

Every other kind of the two clusters stays free (AOI21, AOI22, OAI22, XOR2,
XNOR2, INVx2, BUFx2, the delay cells, the ICGs and the TIEHIs).

Twenty-five nets were routed again (24 destroyed by the stage, one moved by
the router to clear a neighbour) and 16 are new, the spares' outputs.
Sign-off's frozen check counts 41 nets rerouted. Their wire by layer:

======  =============  ============  =========
Layer   Before (um)    After (um)    Change
======  =============  ============  =========
M2      51.6           59.1          +7.5
M3      108.3          147.7         +39.4
M4      29.9           110.9         +81.0
M5      63.4           117.4         +53.9
M6      36.9           84.9          +47.9
M7      0.0            12.1          +12.1
total   290.1          532.0         +241.9
======  =============  ============  =========

The vias of those nets went from 516 to 679. No hold fix was needed, so the
slack on every changed pin is the same after routing and at the end. The
tightest, at FF in mode func, are:

===============================================  ==========  ===========
Changed pin                                      Setup, SS   Hold, FF
===============================================  ==========  ===========
flag register D (``spare_c0_SDFHx1_3/D``)        4,749.0     18.7
``clear_n`` B, from data bit 3                   5,314.2     18.7
``done`` SI (shift hop out of the flag)          9,828.9     31.2
answer bit 3 D                                   4,695.5     40.7
answer bit 8 D                                   4,660.6     58.5      
===============================================  ==========  ===========

All figures are in ps, from the flow. Every changed pin, from ``make
cost-2-3`` (``hold routed`` is after routing and before the hold repair,
``hold final`` after it)::

  Slack on the changed pins, ps (setup at SS, hold at FF)
    pin                                                         setup hold routed hold final
    u_ring.done$_SDFFE_PP0P_/SI                                9828.9        31.2       31.2
    spare_c0_NOR2x1_1/A                                        4980.5        84.9       84.9
    spare_c0_NOR2x1_1/B                                        5037.2        98.3       98.3
    spare_c0_NAND2x1_2/A                                       4962.6        52.3       52.3
    spare_c0_NAND2x1_2/B                                       4984.3        84.9       84.9
    spare_c0_INVx1_0/A                                         4962.6        65.2       65.2
    spare_c0_NAND2x1_0/A                                       4962.6        65.2       65.2
    spare_c0_NAND2x1_0/B                                       5314.2        18.7       18.7
    spare_c0_NOR2x1_0/A                                        9765.6        59.8       59.8
    spare_c0_NOR2x1_0/B                                        9534.4       137.5      137.5
    spare_c0_NOR2x1_2/A                                        4912.3        78.9       78.9
    spare_c0_NOR2x1_2/B                                        4884.5        91.8       91.8
    spare_c1_NOR2x1_0/A                                        4853.1       100.4      100.4
    spare_c1_NOR2x1_0/B                                        4749.0       117.6      117.6
    spare_c0_NAND2x1_1/A                                       4884.5        78.9       78.9
    spare_c0_NAND2x1_1/B                                       4749.0       100.4      100.4
    spare_c0_INVx1_1/A                                         4749.0        78.9       78.9
    spare_c0_AO22x1_1/A1                                       9534.4        59.8       59.8
    spare_c0_AO22x1_1/A2                                       4962.6        18.7       18.7
    spare_c0_AO22x1_1/B1                                       4749.0        78.9       78.9
    spare_c0_AO22x1_1/B2                                       4997.0        52.3       52.3
    spare_c0_SDFHx1_3/D                                        4749.0        18.7       18.7
    spare_c1_NAND2x1_0/A                                       4905.3        83.4       83.4
    spare_c1_NAND2x1_0/B                                       4980.5        92.5       92.5
    spare_c0_INVx1_4/A                                         4695.5        47.4       47.4
    spare_c0_OAI21x1_0/A1                                      4905.3        83.4       83.4
    spare_c0_OAI21x1_0/A2                                      9772.4        40.7       40.7
    spare_c0_OAI21x1_0/B                                       4695.5        47.4       47.4
    u_ring.u_station.ring_out_data[3]$_DFF_P_/D                4695.5        40.7       40.7
    spare_c0_INVx1_2/A                                         4660.6        58.5       58.5
    spare_c1_OAI21x1_0/A1                                      4779.8       117.1      117.1
    spare_c1_OAI21x1_0/A2                                      4920.1        64.5       64.5
    spare_c1_OAI21x1_0/B                                       4660.6        58.5       58.5
    u_ring.u_station.ring_out_data[8]$_DFF_P_/D                4660.6        58.5       58.5

Sign-off in the working checkout
--------------------------------

Run K4 is the patched testbench (``make bench-2-3``): 15 of 15 runs pass on
the patched RTL in 19 s. The new test fails on release 2.2's RTL at once
(``MISMATCH ID 6b640208, expected 6b640308``, and with the error limit raised,
``STATUS 00000005, ignored flag expected 1``) and on each of 12 broken copies
of the patched RTL:

==============================================  ====================================
Broken copy                                     First failing message (seed 9)
==============================================  ====================================
not set by a COMMAND write while busy           ignored flag expected 1
cleared by any STATUS write                     ignored flag expected 1
cleared by a core reset                         ignored flag expected 1
not cleared by a ring reset                     ignored flag expected 0
set by a CONTROL write                          ignored flag expected 0
ID version left at 0x02                         ID 6b640208, expected 6b640308
set a cycle late                                ignored flag expected 1
no station or response-bit decode               ignored flag expected 0
command taken in the cycle busy clears          busy sweep never met the cycle
COMMAND write in core reset does not set it     ignored flag expected 1
COMMAND 0 does not set it                       ignored flag expected 1
addresses from 0x100 up do not set it           ignored flag expected 1
==============================================  ====================================

Run K5, ``make bench-2-3-broken``, builds the same 12 copies from
``tests/cases/release_2_3_broken.txt`` and runs the new test on each: every
one fails with the message above, in about 4 minutes. The runner
(``tests/run_broken_rtl.py``) reported a copy without a change as a survivor
and stopped on a case whose text is not in the file, as it must.

Run K4s, ``make signoff-2-3-function`` (groups design, bench, coverage and
mutants on the patched copies): lines 99.11%, branches 97.95%, mutants 29 of
30 and 18 of 20. The survivors are 25 and 101, which rest on written
arguments since release 1.0.1, and 102, the clock-gate enable of a stack
entry, which sign-off set aside in some earlier runs. Sign-off's draw put no
mutant in the new logic, so the 12 broken copies above stand for it.

Run J2s, ``signoff run signoff/scone_kdt_metal_eco.toml`` on J2, passed 29
checks and failed only the record, which had no row yet::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  figures: ... power_mw=63.713 ... setup_slack_ns=0.013067 hold_slack_ns=0.007709 timed_endpoints=64718
  SIGNOFF FAIL scone_kdt_metal_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Equivalence proved 15,604 registers against the patched RTL's synthesis and
against the patched RTL, the new flag register among them, with every base
layer, port, pin and the outline kept and no cell added, removed, resized or
moved. Setup (+13.1 ps), hold (+7.7 ps), power (63.71 mW) and IR drop (1.48%)
are those of release 2.2.

Hand-off
--------

Run H8, ``make handoff`` in the working checkout, built the views from J2,
read them back and compared them with the block (within 0.8 ps at every port
but ``rst_n``'s shift hold, 175.0 ps at SS and 80.4 ps at FF, as in 2.2) and
with release 2.2's views, which the same rules built from 2.2's shipped
layout. The abstract kept its size and all 370 pins with their shapes. Its
obstructions moved on M3 to M7 where the new wires run. Every changed timing
table is a ring port's:

=====================================  ===============  ====================================
Arc                                    Change at SS     Cause
=====================================  ===============  ====================================
``ring_in_valid``, ``ring_in_data``,   setup up to      new paths through the station's
``ring_station`` setup                 +128.3 ps        decode into the flag register and
                                                        through an inverter and an OAI21
                                                        into answer bits 3 and 8
``ring_in_data[3]`` hold               +30.1 ps         the path through ``clear_n`` and
                                                        ``next`` into the flag register,
                                                        the shortest new path
``ring_clk`` minimum period            +8.2 ps          new loads on the ring reset and
                                                        decode nets
``ring_rst_n``, ``test_mode`` (shift)  up to +7.8 ps    the ring reset net's new load
``ring_out_data[0]`` clock to output   -2.3 ps          its scan hop now ends at the flag
                                                        register, nearer than ``done``
``ring_out_valid`` clock to output     +1.6 ps          the flag register's clock pin on
                                                        its clock leaf
=====================================  ===============  ====================================

The view comparison printed each change as the earlier value less the later
one, so that an arc that grew read negative. It now prints the later less the
earlier, as above.

``scripts/compare_gds.py`` compared 2.2's and 2.3's GDS layer by layer (flattened
geometry, XOR area). M2 to M7 and V1 to V6 differ. Every base layer (well,
fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT,
BOUNDARY), M1 and V7 to M9 are the same, and all 154,032 named instances keep
their cell and place::

  layers that differ: 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing), 30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing), 55/0 (V5 drawing), 60/0 (M6 drawing), 65/0 (V6 drawing), 70/0 (M7 drawing)

M1 gained 16 shapes that merge into the same geometry. The script exits 1
when it cannot read a file or find the top cell, and 2 when a layer that it
must find the same differs. It did so on a copy with one extra box on M3,
and on one with a cell moved by 0.054 um (Active differs).

Release runs
------------

Run F17, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
a39014c placed beside the locked limits and testbench, rebuilt everything
from synthesis, release 2.0's layout, 2.1's ECO and 2.2's recovery included,
then the 2.3 change, in 86 minutes::

  SIGNOFF PASS scone_kdt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  SIGNOFF PASS scone_kdt_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS

2.2's shipped database had its digest (d4ced05b...), 2.1's ECO DEF its own
(70b6c48b...), and the change's DEF (0f984ded...) and netlist (48fd59eb...)
equal the working checkout's. Commit fb3d425 holds the record.

Run F18, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
fb3d425, in 88 minutes::

  SIGNOFF PASS scone_kdt: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS scone_kdt_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the own checks passing on all three. Every figure equals F17's and
J2s's. Run H9, ``make handoff`` in F18's checkout (243 s), gave H8's views,
read-back, comparisons and GDS layers exactly, and ``make spare-report`` on
F18's sign-off gave the README's spare figures.

What was not checked
--------------------

- The flag is set by a write answered on the last edge before a ring reset
  closes the port, and the reset clears it a cycle later. The ports cannot see
  this, so the testbench does not check it.
- Sign-off's mutant draw put no mutant in the new logic. The 12 broken
  copies of ``make bench-2-3-broken`` cover it instead, outside sign-off.
- The nets were identified by a scratch simulation. Equivalence proves the
  result, not the method.
- Shapes on M1 were compared as merged geometry only.
