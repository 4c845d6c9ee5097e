Release 2.0 sign-off
====================

Release 2.0 is the 1.25 GHz grade of Scone-KDT. It keeps the function,
ports, outline, limits and testbench of release 1.1, shortens ``clk`` to
800 ps, writes the distance pipeline's last add as a prefix tree, and times
mode ``shift`` in the flow as sign-off does (run record "Release 1.1 at
800 ps, and closure of the 1.25 GHz grade"). The testbench of release 1.0.1
stays locked, and sign-off's lock check compared it in every run below.

.. image:: ../doc/images/scone_kdt_closed_layout.png
   :alt: Closed layout of release 2.0

Runs
----

Run P2, ``make signoff`` in the working checkout at commit 502ab3c, was the
first whole sign-off of the design. Both configurations failed on the record
alone, since ``runs/signoff.csv`` still held release 1.1's figures, and
every other check passed::

  fail period_ns: 0.8, recorded as 0.8888 (within 0.0178)
  SIGNOFF FAIL scone_kdt (not signed off): 28 passed; failed: record
  own checks: PASS
  SIGNOFF FAIL scone_kdt_recovery (not signed off): 29 passed; failed: record
  own checks: PASS

Run F9, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 046c5ec placed beside the locked limits and testbench, rebuilt both
layouts from the RTL (both DEFs equal P2's byte for byte) and took 51.2
minutes::

  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scone_kdt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS

Commit c99e0fc holds its record.

Run F10, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit c99e0fc, failed on the machine, not on the design. The disk filled
during the closed design's mutant runs, and the recovery's sign-off could
not write its database::

  ERROR mutants      0 of 1 items passed, 1152 s
          error run: signoff itself failed (OSError(28, 'No space left on device'))
  SIGNOFF FAIL scone_kdt (not signed off): 28 passed; failed: mutants

The build folders of earlier runs were removed, and run F11 repeated F10
from a new clean checkout of the same commit.

Run F11, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit c99e0fc, release 2.0, placed beside the locked limits and testbench,
rebuilt the same layouts (both DEFs equal F9's byte for byte) and took 51.2
minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS scone_kdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS

The mutants check drew the same two survivors as in release 1.1 (the stack's
``top_select`` stuck at 0 and ``limit_recent_q`` inverted, whose arguments
stand in the run record "Testbench: visit counts, merger waits, strap rule
and run time"), so no mutant of the new RTL is listed as pending.

Run H5, ``make handoff`` in F11's checkout, built every view from the
recovered layout in 56 seconds and read each back. Every port timed on both
sides agreed within 0.7 ps between each timing view and the routed block,
except the shift views' hold on ``rst_n`` (143.4 ps at SS and 74.1 ps at FF
less slack in the views, from the synchronizer paths that the model writer
keeps). Both bad inputs failed as they must::

  func SS setup: 323 ports timed on both sides, view above block by at most 0.0 ps (req_data[42]), below by at most 0.7 ps (res_data[48])
  shift SS hold: 357 ports timed on both sides, view above block by at most 0.0 ps (req_data[33]), below by at most 143.4 ps (rst_n)
  handoff: read-back fails on a shift view without scan_en arcs, as it must
  handoff: view check fails on the FF view taken for the SS one, as it must

The views give an insertion delay of 236.0 ps at SS and 141.5 ps at FF for
the chip's tree to balance to, against 236.8 and 141.7 ps in release 1.1.
Continuous integration (``bash .ci/run`` with an empty home folder, in a
clean clone of 046c5ec) passed in 438 s.

Run V3, ``make -k handoff HANDOFF_DIR=build/handoff_latency
HANDOFF_CHECK_FLAGS=--keep-latency-exceptions`` in F9's checkout, repeated
run V2 of release 1.0.1 on the views of this release: the comparison keeps
the maximum delays that ignore clock latency as the block's constraints
write them. It failed at every mode and corner, as it must, because the
views' setup arcs already take the block's insertion delay off::

  func SS setup: 323 ports timed on both sides, view above block by at most 207.3 ps (rst_n), below by at most 0.7 ps (res_data[48])
  func FF setup: 323 ports timed on both sides, view above block by at most 124.9 ps (rst_n), below by at most 0.4 ps (res_data[55])
  shift SS setup: 357 ports timed on both sides, view above block by at most 203.7 ps (scan_in[12]), below by at most 0.7 ps (res_data[48])
  shift FF setup: 357 ports timed on both sides, view above block by at most 112.1 ps (scan_in[12]), below by at most 0.4 ps (res_data[55])

The ports that fail are ``rst_n``, ``ring_rst_n`` and ``ring_station`` in
function and the scan inputs and ``test_mode`` in shift, as in V2 (177.8 ps
and 148.0 ps at SS then). The integration notes tell the chip to count the
clock latency in such constraints.

Clock trees
-----------

The own clock-tree check read 17,832 clock-tree pins on 1,129 nets of each
layout at every corner and mode. The worst slew was 58.8 ps at SS and
43.0 ps at TT, at the clock pin of the clock gate
``u_core.u_result_fifo.g_entry[8].u_entry_gate``, and 38.7 ps at FF, against
the 70 ps limit. The memory branches of the release layout, from its
clock-tree log::

  Clock: row 0 of 4 memories on clknet_0_clk, 2 repeaters over 154 um, 74.0 ps at ff expected at the driver
  Clock: row 1 of 4 memories on clknet_1_0__f_clk, 2 repeaters over 140 um, 101.6 ps at ff expected at the driver
  Clock: u_core.g_bank[0].u_node_ram.u_macro leads the mean register of clk by 113.4 ps at ss and 52.5 ps at ff
  Clock: u_core.g_bank[0].u_point_ram.u_macro leads the mean register of clk by 48.0 ps at ss and 12.3 ps at ff

The node macros lead by 113 to 119 ps at SS and the point macros by 48 to
58 ps, inside the bound of about 170 ps against the capturing register. The
read data keeps at least 71.4 ps of hold at SS in the flow's estimate.

Leakage recovery
----------------

The leakage recovery ran on F9's closed layout with its own sign-off. It
left the 1,127 clock-tree cells and the 22 synchronizer flops as they were.
Its flow figures before and after, from the recovery's log, with sign-off's
slack and power:

=====================================  ==============  ==============
Figure                                 closed          recovered
=====================================  ==============  ==============
SLVT                                   3,005 (5.1%)    2,172 (3.7%)
LVT                                    55,702 (94.9%)  10,154 (17.3%)
RVT                                    0               46,381 (79.0%)
cells' leakage at SS, flow             0.985 mW        0.436 mW
cells' leakage at TT, flow             0.116 mW        0.054 mW
cells' leakage at FF, flow             0.066 mW        0.034 mW
setup at SS, sign-off                  +17.1 ps        +18.4 ps
hold, worst corner, sign-off           +8.0 ps         +7.9 ps
power on the workload (TT), sign-off   64.23 mW        63.75 mW
=====================================  ==============  ==============

The cells' leakage at SS falls by 56% (59% in release 1.1). The recovery
reaches 79.0% RVT against the 30% target, 4.3 points less than at 888.8 ps,
because paths into the distance lanes' stage registers and the descent
loop's ``drop_q`` keep less than the recovery's 15 ps margin at 800 ps. The
recovery's flow leakage is the router's with its default activity and
includes no SRAM.

Figures of both releases
------------------------

Run M2, ``make release-figures REFERENCE_BUILD=... REFERENCE_COMMIT=0a16699``
in F11's checkout against the build folder of run F8, measured both releases'
layouts with one script:

==================================  ============  ============  ============  ============
Figure                              1.1 closed    1.1 recovery  2.0 closed    2.0 recovery
==================================  ============  ============  ============  ============
signed-off period, ps               888.8         888.8         800.0         800.0
setup slack in func at SS, ps       23.0          17.4          17.1          18.4
shortest period at SS, ps           865.8         871.4         782.9         781.6
sign-off ``power_mw``, mW           60.129        59.624        64.230        63.754
standard-cell power at TT, mW       12.608        12.104        13.993        13.518
cycles per node visit               0.7359        0.7359        0.7260        0.7260
node visits, millions per s         1,528.9       1,528.9       1,721.8       1,721.8
standard-cell energy per visit, pJ  8.246         7.917         8.127         7.851
``power_mw`` energy per visit, pJ   39.328        38.998        37.305        37.028
standard-cell area, um2             10,081.8      10,081.8      10,147.5      10,147.5
hold-repair buffers                 2,126         2,126         2,689         2,689
SLVT share of cells, %              4.7           3.3           5.1           3.7
RVT share of cells, %               0.0           83.3          0.0           79.0
register clock skew at SS, ps       38.4          38.6          41.5          41.3
mean register arrival at SS, ps     252.9         252.6         251.3         251.0
register clock skew at FF, ps       25.7          25.7          24.9          24.9
mean register arrival at FF, ps     149.9         149.7         149.4         149.2
==================================  ============  ============  ============  ============

The 1.25 GHz grade gives 12.6% more node visits per second at 6 contexts,
for 11.0% more standard-cell power, so each visit costs 1.4% less
standard-cell energy. The hold-repair buffers stay under the 4,700 of the
target. The energy per visit in ``power_mw`` falls by 5.1%, because 22 mW
of the memories' charge is a fixed estimate.

Not run
-------

A latency target for the descent loop's capture registers, the plan's next
step for the clock's share of the stage, was not tried. The hold margin was
not raised to cover the flow's 5.0 ps of optimism against sign-off seen in
run A1's hold correlation.
