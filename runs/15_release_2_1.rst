Release 2.1: the NODES register as a functional ECO
===================================================

Release 2.1 adds the read-only NODES register at ring address 0x015 and reads
version 0x02 in ID (Scone-KDT interface, section Registers). Its shipped
layout is a functional ECO on the recovered layout of release 2.0, built by a
scripted stage of the flow (Scone-KDT specification, section Functional ECO
of release 2.1). The ECO's new cells are ringed in red below. They sit by the
ring unit on the north edge and by the command unit west of it.

.. image:: ../doc/images/scone_kdt_eco_layout.png
   :alt: ECO layout of release 2.1 with the new cells ringed

RTL and testbench
-----------------

Six files change: ``scone_pkg`` (REG_NODES, ID_VERSION 0x02),
``scone_command`` (11 flops that take ``count_q`` with every snapshot and
node read), ``scone_command_port`` (171-bit held word), ``scone_ring``
(171-bit snapshot, the NODES read), ``scone_core`` and ``scone_kdt`` (the
wider command data). Run Q1, ``make equiv-modules EQUIV_EARLIER=c99e0fc``,
proved the other 21 modules equal to release 2.0's (EQUIVALENT, exit 0 for
each, 29 s in all). Its first two attempts stopped on the script, not on a
module: the memory wrappers had no view of their macros (``there is no
module ... 'fakeram7_256x32'``), and ``scone_reset_bypass`` has no clock
input, on which the clock search ended the script. Both were mended in
``tools/equiv_module.sh`` before Q1.

The testbench change came from the interface document alone. It checks NODES
against the reference model's node count at every quiet snapshot, on the full
tree (0x400, bits 31:11 zero), after each clear, across each reset alone and
in mid-traffic, and against the interface's bounds where a snapshot races
inserts. A new sweep in the ring run moves an insert one core cycle at a time
past a fixed snapshot (29 snapshots took it, 51 did not). ID is checked
against 0x6B640208, and 0x016 replaces 0x015 among the unmapped addresses.
``git diff c99e0fc -- tb/`` shows only these changes. Run K3: 13 bench runs
pass on the RTL. Nine broken copies of the RTL each fail, for example::

  random traffic: NODES 0000016c, expected 182 nodes            (NODES one bit off)
  ID 6b640108, expected 6b640208                                 (version 0x01)
  snapshot against an insert offered at cycle 24: NODES rose by 1 and INSERTS by 2
      since the last snapshot                                    (count a cycle early)
  ring reset alone: NODES reads 00000030, expected 0             (NODES kept)

Sign-off's function checks then passed: lines 99.10%, branches 97.93%,
mutants 29 of 30 and 19 of 20, with release 2.0's two survivors (25 and 101,
argued in the run record "Testbench: visit counts, merger waits, strap rule
and run time"). No mutant fell in the new lines, and ``tb/pending`` stays
empty.

The ECO stage
-------------

``make eco-start`` rebuilt release 2.0's recovered layout from commit c99e0fc
in 606 s with that commit's flow. The database's digest,
4cd28577bab8836a96e9e57db291ea60178bf1056c1f4f68d9a8a04f3c365189, equals
that of release 2.0's run F11. Run G6 pointed the stage at 2.0's closed
layout instead, and it refused::

  eco: .../layout/10_final.odb has digest f623fd1c..., not the shipped layout's 4cd28577...

The patch takes the cones of 33 new registers and of bits 10:0 of the ring
answer register from the new synthesis: 188 cells, 221 new nets and 175
leaves tied to the start's nets. The stage removed 88 cells that then drove
nothing (65 in the ring's read logic, 11 in the station, 11 hold buffers on
the old D paths and one top-level inverter).

Run G1, the first stage run, repaired setup only to 0 ps. The new inverters
on ``count_q`` slowed the insert unit's reject path to the REJECTS counter's
clock gate, which stood at -9.5 ps before the repair and +0.8 ps after it,
against 11.1 ps for the start in the flow::

  count_q[7]/QN  113.87  (SDFHx1_R, three loads with the ECO's inverter)
  u_core.u_front_end._0715_/Y  84.18  (INVx1_R)
  ...
  u_core.u_command.u_rejects_gate.u_cell/ENA  slack 0.75 (MET)

Run G2 repaired setup up to the start's own 11.1 ps and gave the new
endpoints 5 ps of extra hold uncertainty; the flow then read 11.1 ps of setup
and 7.9 ps of hold, both as in the start. The first sign-off of G2's layout
(run P3, stopped once the failure was clear) passed frozen, slack, equiv, rtl,
lvs and crossings but failed on the ports::

  fail port_buffers: 7 ports meet logic with no buffer or pad between: ring_in_data[1], ...

The patch had tied cones to eight ``ring_in_data`` ports whose only load in
the start is a hold buffer, which the patch did not take for an input
buffer. The design review of the change found the same fault, and five more
(design review rows W1 to W6): the chain lengths, the refilled rows in RVT,
the reversed search that was to keep XOR2, XNOR2 and HAxp5 out of RVT, three
sentences of the documents, and the source of the hold allowance.

Run G4 showed the new port check failing on the old patch::

  eco: port ring_in_data[1] connects to 3 pins, not to hold8660/A {ring_in_data[1]} as in the start
  Error: function_eco.tcl, 455 eco: 8 ports changed their connections

Run G5 is the stage as released, 30 s on four threads against 133 s for
release 2.0's layout from the floorplan to the final stage and 433 s for its
recovery. Its DEF is the same byte for byte in every later run (SHA-256
70b6c48b...)::

  eco: removed 88 gates that drove nothing
  eco: stitched 33 registers into their chains
  eco: eco_route rerouted 232 nets that were routed before
  eco: repairs added 12 cells
  eco: put back 90497 of 90781 fill cells
  eco: 229 new cells swapped to RVT
  eco: every port keeps its connections
  eco_final: worst setup slack 11.1 ps, TNS 0.0 ps at ss
  eco_final: worst hold slack 22.8 ps at ss, 7.9 ps at ff

Sign-off of the ECO layout
--------------------------

Run P4, ``signoff run signoff/scone_kdt_eco.toml`` in the working checkout
on G5's layout, passed every check but the record, which had no row for the
new configuration yet::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  ERROR record       runs/signoff.csv has no row for scone_kdt_eco
  SIGNOFF FAIL scone_kdt_eco (not signed off): 29 passed; failed: record

The frozen check kept ports, pins, pin order, outline, every start cell's
place and the clock tree, with the 88 removed cells and the 33 new flops
listed as exceptions (``scripts/frozen_except.py`` writes the list and checks
it after every ECO run). The own checks passed on the layout.

What the ECO cost
-----------------

============================================  ==================  ==================
Figure                                        2.0 recovered       2.1 ECO
                                              (run F11)           (run P4)
============================================  ==================  ==================
cells added, removed, resized, moved          (start)             233, 88, 5, 0
nets rerouted (sign-off)                      (start)             589
standard-cell area                            10,147.5 um2        10,167.7 um2
routed wire                                   443,241 um          446,502 um
setup at SS, worst                            +18.4 ps            +17.2 ps
hold, worst (FF)                              +7.9 ps             +7.9 ps
``power_mw`` on the workload at TT            63.75 mW            63.75 mW
standard-cell power (sign-off, per instance)  13.518 mW           13.513 mW
static drop                                   1.48%               1.48%
SLVT and RVT shares                           3.7%, 79.0%         3.7%, 79.0%
============================================  ==================  ==================

``make eco-cost`` (run G5 against P4) counts the change by unit:

============================  =====  =====  =======
Unit                          added  flops  removed
============================  =====  =====  =======
``u_ring`` (read logic)       129    11     65
``u_ring.u_station``          32     0      11
``u_ring.u_command_port``     22     11     0
``u_core.u_command``          22     11     0
``u_core.u_front_end``        11     0      0
``u_ring_reset_sync``         3      0      0
``u_ring.u_result_receiver``  1      0      0
top                           1      0      1
hold buffers                  12     0      11
all                           233    33     88
============================  =====  =====  =======

581 nets have wires that differ from the start's, holding 7,781 um of the
446,502 um (1.74%), on M2 to M7. The wire grew by 3,261 um, most of it on M3
(+787 um), M5 (+712 um) and M6 (+847 um). 90,497 of the start's 90,781 fill
cells stand as they were, and the gaps took 356 new ones (L 88,130, SL 2,674
and R 49 in all, against L 88,121 and SL 2,660 in the start).

On the paths from or to the new and changed registers and their chain
neighbours, sign-off's worst setup slack is +88.8 ps (func SS) and its worst
hold slack +16.0 ps (func and shift FF, at ``snapshot[160]/SI``). The worst
setup of the whole layout moved from 19.0 to 17.2 ps on the path from the
insert unit's ``new_node_q[1]`` to context 2's ``in_flight_q[0]``, an old path.
Sign-off's reports of both layouts agree on every stage of it to 0.2 ps up to
``remap5538``, whose output net ``u_core._2720_`` (40.8 um on M7) then loses
1.2 ps and its load 0.5 ps more. That net's wires are the same in both DEFs,
so the loss comes from the coupling of a new or rerouted neighbour. The hold comparison on the 114 endpoints
of those registers (run C2, ``make hold-correlation`` with
``CORRELATION_REGISTERS``) found the flow at most 5.2 ps kinder than
sign-off at FF, and at most 2.8 ps on the 38 endpoints under 30 ps. The 4 ps
margin and the 5 ps allowance cover that, and sign-off leaves 16.0 ps.

What was not done
-----------------

The patch copies every cone whole from the new netlist down to registers and
ports. Where the new synthesis built the ring's reset logic differently, the
copy holds its own three reset-bypass cells for the snapshot flops, beside
the start's. Sign-off's crossings check passed with them. The neighbour that
couples into ``u_core._2720_`` was not named, and the ECO's routes were not
steered away from the old critical nets.

Release runs
------------

Run F13, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit b473b68 placed beside the locked limits and testbench, rebuilt every
layout from committed files in 80 minutes: the RTL's own closed and
recovered layouts, release 2.0's recovered layout from commit c99e0fc (digest
4cd28577... again) and the ECO on it (DEF 70b6c48b... again, figures equal to
run P4's). Each configuration passed, with its own checks::

  SIGNOFF PASS scone_kdt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  SIGNOFF PASS scone_kdt_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS

The RTL's own layout, which is not shipped, closed with +13.8 ps of setup and
+8.9 ps of hold (64.38 mW), and its recovery with +15.3 and +7.8 ps at 78.4%
RVT. Commit 71ae66a holds F13's record.

Run F14, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 71ae66a, rebuilt everything again in 85 minutes (release 2.0's
database digest 4cd28577... and the ECO's DEF 70b6c48b... once more) and
passed with the release bars, lock and record judged::

  SIGNOFF PASS scone_kdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS
  SIGNOFF PASS scone_kdt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS

Release 2.1 is commit 71ae66a.

Run H6, ``make handoff`` in F14's checkout, built every view from the ECO
layout in 92 s. The read-back passed, and failed as it must on the shift
view without ``scan_en`` arcs. Every port agreed with the block within 1.1 ps
but the shift hold of ``rst_n`` (143.5 ps pessimistic at SS, as in 2.0). The
comparison with release 2.0's views, built by 2.0's flow in its rebuilt
checkout, passed::

  abstract: size and 370 pins with their shapes unchanged
  abstract: obstructions differ on ... M2 18 gone, 21 new of 204; M3 273 gone, 228 new of 3751; ...
  scone_kdt_func_SS.lib: 368 pins, 1360 tables, 313 differ by more than 0.5 ps or fF
    by port: ring_clk 7 (up to 38.2), ring_in_data 187 (up to 147.6), ring_in_valid 4 (up to 1.7),
    ring_out_data 101 (up to 2.9), ring_out_valid 2 (up to 1.4), ring_rst_n 2 (up to 30.9),
    ring_station 8 (up to 126.3), scan_out 2 (up to 0.6)
  compare views: PASS

Only ring pins and, in the shift views, the test controls moved. The
comparison failed as it must on a copy of the abstract without the pin
``ring_station[3]`` ("FAIL: abstract: pin ring_station[3] is gone").
