Release 1.1 sign-off
====================

Release 1.1 keeps the RTL, outline, limits and testbench of release 1.0.1 and
changes the clock trees, the memory clocks, the scan order and hold repair
(run records "Hold buffers, power and hold correlation of release 1.0.1" and
"Clock tree, memory clocks and hold repair for release 1.1"). The testbench
of 1.0.1 is locked for this release, and sign-off's lock check compared it in
every run below.

.. image:: ../doc/images/scone_kdt_closed_layout.png
   :alt: Closed layout of release 1.1

Runs
----

Run P1, ``make signoff`` in the working checkout at commit d19cf5c (the
design of run E7), was the first whole sign-off of the new design. Both
configurations failed on the record alone, since their figures still stood
against release 1.0.1's, and every other check passed::

  fail wire_length_um: 4.3168e+05, recorded as 4.4617e+05 (within 8.92e+03)
  SIGNOFF FAIL scone_kdt (not signed off): 28 passed; failed: record
  own checks: PASS
  SIGNOFF FAIL scone_kdt_recovery (not signed off): 29 passed; failed: record
  own checks: PASS

A review of the plan (rows T1 to T6 of the design review) then bounded the
memory lead by the read data's hold, spaced the branch repeaters correctly
and added TT to the clock-tree check, which moved the layout to that of run
E8.

Run F7, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 36dd72a placed beside the locked limits and testbench, rebuilt both
layouts from the RTL and took 46.0 minutes::

  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scone_kdt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS

Commit 0a16699 holds its record.

Run F8, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 0a16699, release 1.1, placed beside the locked limits and testbench,
rebuilt the same layouts (both DEFs equal F7's byte for byte) and took 48.3
minutes::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS scone_kdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS

Run H4, ``make handoff`` in F8's checkout, built every view from the
recovered layout and read each back. Every port timed on both sides agreed
within 0.8 ps between each timing view and the routed block, except the
shift views' hold on ``rst_n`` (205.2 ps at SS and 95.9 ps at FF less slack
in the views, from the synchronizer paths that the model writer keeps). Both
bad inputs failed as they must::

  handoff: read-back fails on a shift view without scan_en arcs, as it must
  handoff: view check fails on the FF view taken for the SS one, as it must

Continuous integration (``bash .ci/run`` with an empty home folder, in a
clean clone of 36dd72a) passed in 451 s.

Targets of the release
----------------------

Run M1 measured the targets of this release with one script on both
layouts (``make cell-figures REFERENCE_BUILD=...`` in F8's checkout, against
the build folder of run F6, and again with the recovered layout):

====================================  ============  ============  ============
Figure                                1.0.1 closed  1.1 closed    1.1 recovery
====================================  ============  ============  ============
hold-repair buffers                   9,441         2,126         2,126
- at memory inputs                    1,341         243           243
- at register D pins                  464           773           773
- at scan inputs and scan ports       7,061         956           956
- at other ports                      575           154           154
clock tree and gates, cells           1,465         1,333         1,333
standard-cell area, um2               10,809.4      10,081.8      10,081.8
clock tree and gates, mW              3.521         2.908         2.899
registers, mW                         3.949         4.065         3.885
hold buffers, mW                      0.217         0.032         0.030
other logic, mW                       5.652         5.602         5.290
standard cells, mW at TT              13.340        12.608        12.104
sign-off's ``power_mw``               60.76         60.13         59.62
====================================  ============  ============  ============

Hold buffers fell by 77% (target 4,700 at most), standard-cell area by
727.6 um2 and standard-cell power by 5.5% on the closed design (target 5%)
and 9.3% after recovery. The registers draw a little more, because the LVT
tree's edges are slower at the flops' clock pins.

Clock trees
-----------

The own clock-tree check of F7 read 18,244 clock-tree pins on 1,335 nets of
each layout at every corner and mode. The worst slew was 60.8 ps at SS,
44.2 ps at TT and 36.8 ps at FF, all at the clock pin of the clock gate
``u_core.u_result_fifo.g_entry[2].u_entry_gate``, against the 70 ps limit.
Sign-off's own clock check read 39.2 ps at TT on its extraction. The mean
register arrival of ``clk`` is 253.0 ps at SS and 149.9 ps at FF (sign-off,
closed design), against 199.6 and 129.2 ps in release 1.0.1, with 38.3 ps of
skew between the registers.

The memory branches of the release layout, from its clock-tree log::

  Clock: row 0 of 4 memories on clknet_0_clk, 2 repeaters over 155 um, 74.5 ps at ff expected at the driver
  Clock: row 1 of 4 memories on clknet_1_0__f_clk, 2 repeaters over 143 um, 102.3 ps at ff expected at the driver
  Clock: u_core.g_bank[2].u_node_ram.u_macro leads the mean register of clk by 116.9 ps at ss and 55.9 ps at ff
  Clock: u_core.g_bank[2].u_node_ram.u_macro read data hold slack 68.7 ps at ss, at u_core.g_lane[0].u_lane.node_word_q[25]$_DFF_P_/D
  Clock: u_core.g_bank[0].u_point_ram.u_macro leads the mean register of clk by 43.2 ps at ss and 8.8 ps at ff

The node macros lead by 112 to 117 ps at SS and 52 to 56 ps at FF, the point
macros by 43 to 53 ps and 9 to 16 ps, inside the bound of about 170 ps
against the capturing register.

Leakage recovery
----------------

The leakage recovery ran on F7's closed layout with its own sign-off
(configuration ``scone_kdt_recovery``, every layer and cell place frozen). It
left the 1,333 clock-tree cells and the 22 synchronizer flops as they were,
and its flow figures before and after, from the recovery's log:

=====================================  ==============  ==============
Figure                                 closed          recovered
=====================================  ==============  ==============
SLVT                                   2,713 (4.7%)    1,922 (3.3%)
LVT                                    55,077 (95.3%)  7,749 (13.4%)
RVT                                    0               48,119 (83.3%)
cells' leakage at SS, flow             0.978 mW        0.400 mW
cells' leakage at TT, flow             0.114 mW        0.050 mW
cells' leakage at FF, flow             0.065 mW        0.031 mW
setup at SS, sign-off                  +23.0 ps        +17.4 ps
hold, worst corner, sign-off           +8.3 ps         +8.2 ps
power on the workload (TT), sign-off   60.13 mW        59.62 mW
=====================================  ==============  ==============

The cells' leakage at SS falls by 59% (46% in release 1.0.1, from 1.336 to
0.720 mW, whose closed design also carried the SLVT clock tree and 9,441
hold buffers). The recovery's flow leakage is the router's with its default
activity and includes no SRAM.

Checks on bad inputs
--------------------

Run B1, ``make own-checks-bad`` on the closed layout of run E7, showed every
own check failing on its bad input. The first try found the SLVT-share check
blind: its bad input turned RVT cells into SLVT, and the closed layout has
none, so the check passed on it. Commit 46e1ca0 turns every second LVT or RVT
cell into SLVT, and the check then failed as it must. The clock-tree check
was run with a copy of the functional constraints that sets the clock
transition limit to 20 ps, below the 40.2 ps measured at FF::

  clock tree:   memory_clock_repeater_1_1/A slew 39.3 ps over 20.0 ps
  clock tree:   memory_clock_trunk_0/A slew 21.7 ps over 20.0 ps
  clock tree: 10416 clock-tree pins over the 20 ps transition limit in mode func at ff
  own checks on bad input: clock_tree_slew failed as it must

Hold correlation on the new layout
----------------------------------

Run C1 repeated the endpoint-by-endpoint hold comparison on run P1's layout
(``make hold-correlation``, the design of run E7). On the 16,810 register
pins near the margin at FF the flow read +0.46 ps above sign-off on average,
+3.2 ps at the 99.9th percentile and at most +3.7 ps, inside the 4 ps margin.
Memory pins read up to +5.5 ps kind, at 20 ps or more of sign-off slack. The
13 endpoints that the flow left under 10 ps were within +0.8 ps of sign-off,
whose worst was 9.0 ps.

Not run
-------

The view comparison with the latency exceptions kept as written (run V2 on
release 1.0.1) was not repeated. Power recovery by sizing was tried once
(run E5) and had no effect. The hold margin was not tried below 4 ps.
