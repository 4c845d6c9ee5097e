Release 1.0.1 sign-off
======================

Release 1.0.1 adds timing views of the shift mode to the hand-off, checks
every view against the routed block port by port, and checks the merger's
wait W\ :sub:`offered` in a unit testbench of the merger. The RTL, the
constraints, the closed layout and the recovery ECO are those of release 1.0,
and both layouts gave the same figures as in release 1.0.

Runs
----

Every run below started from a clean checkout placed beside the locked
limits, so sign-off's lock check compared the project's copy with them and
passed. Each used ``THREADS=10 LAYOUT_THREADS=8``.

Run F3, ``make signoff`` on commit 8ce5422, failed. The testbench then read
the merger's ports by hierarchical reference, and sign-off refuses a bench
that reaches inside the design, because it also runs the bench on the
gate-level netlist and on mutants::

  fail bench/inside: 8 places where the bench reaches inside the design: tb/scone_kdt_tb.sv:93 dut.u_core, ...
  error run: the bench does not build: %Error: tb/scone_kdt_tb.sv:93:29: Can't find definition of 'u_core' in dotted scope/variable: 'dut.u_core'
  SIGNOFF FAIL scone_kdt (not signed off): 23 passed; failed: design, mutants, gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL scone_kdt_recovery (not signed off): 24 passed; failed: design, mutants, gatesim, power, ir, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed in F3, and the own checks passed on both layouts.
The monitor was taken out of the testbench and the check moved to a unit
testbench of the merger (run record "Testbench: visit counts, merger waits,
strap rule and run time").

Run F4, ``make signoff`` on commit 2db0e6f, rebuilt both layouts from the RTL
and signed off both configurations in 49.6 minutes::

  SIGNOFF PASS scone_kdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS

The bench's figures equal those in ``runs/signoff.csv`` (visit interval 4,
0.7359 cycles per visit, 186,765 engine visits against 175,433 of the
reference), and the layout's equal them to the record's rounding, so the
record was not renewed.

Run F5, ``make signoff SIGNOFF_FLAGS=--release`` on the same commit in a
second clean checkout, passed with the release bars in 46.5 minutes, with
the same lines. Run H2, ``make handoff`` in F5's checkout, built every view
and passed every hand-off check. Run V1 then repeated the view comparison
with ``HANDOFF_CHECK_FLAGS=--keep-latency-exceptions``, to measure how the
views read under maximum delays that ignore clock latency. It failed, as it
should, but a second ``make`` found the failed comparison's report and took
it as done, because the read-back and the comparison wrote their reports
before they returned. Commit 0cf5024 keeps a report only when its check
passes, and a second run after a failed comparison now fails again. It
changes nothing that sign-off reads, but it is part of the release, so the
release run was made again on it.

Run F6, ``make signoff SIGNOFF_FLAGS=--release`` on commit 0cf5024, release
1.0.1, took 43.0 minutes::

  SIGNOFF PASS scone_kdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  SIGNOFF PASS scone_kdt_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS

Both sign-offs ran with the release bars. Their lock check compared the
project's copy of the locked limits with the originals beside the checkout
and passed, and their record check found every recorded figure equal to
``runs/signoff.csv``.

Run H3, ``make handoff`` in F6's checkout, built every view and passed:

- read-back of the LEF abstract, the four Liberty views and the clock
  insertion: PASS, and FAIL, as it must, on the SS shift view with the arcs of
  ``scan_en`` taken out
- the stand-alone SDC files of both modes read back in a fresh session with
  the slack of the session that wrote them
- port-by-port comparison with the block: PASS for all four views, and FAIL,
  as it must, on the FF view taken for the SS one

::

  func SS setup: 323 ports timed on both sides, view above block by at most 0.0 ps (res_data[60]), below by at most 0.6 ps (ring_in_data[38])
  func SS hold: 317 ports timed on both sides, view above block by at most 0.0 ps (req_data[45]), below by at most 0.4 ps (res_data[7])
  shift SS setup: 357 ports timed on both sides, view above block by at most 0.4 ps (scan_out[15]), below by at most 0.6 ps (ring_in_data[38])
  shift SS hold: 357 ports timed on both sides, view above block by at most 0.0 ps (req_data[45]), below by at most 185.3 ps (rst_n)

The FF lines are alike, within 0.3 ps apart from the hold of ``rst_n`` in
the shift view (87.0 ps). The Vt table equals the committed one.

Run V2, ``make -k handoff HANDOFF_CHECK_FLAGS=--keep-latency-exceptions`` in
the same checkout, failed the comparison at every mode and corner, as it
should:

::

  func SS setup: 323 ports timed on both sides, view above block by at most 177.8 ps (rst_n), below by at most 0.6 ps (ring_in_data[38])
  func FF setup: 323 ports timed on both sides, view above block by at most 116.8 ps (rst_n), below by at most 0.3 ps (res_data[21])
  shift SS setup: 357 ports timed on both sides, view above block by at most 148.0 ps (scan_in[3]), below by at most 0.6 ps (ring_in_data[38])
  shift FF setup: 357 ports timed on both sides, view above block by at most 89.4 ps (scan_in[3]), below by at most 0.3 ps (res_data[21])

Continuous integration (``bash .ci/run`` with an empty ``HOME``, in a clean
checkout of 2db0e6f) passed in 465 s, with the merger's unit testbench in it.

Figures
-------

=====================================  ===============  ===============
Figure (run F6)                        scone_kdt        recovery
=====================================  ===============  ===============
setup slack, worst mode and corner     +21.5 ps         +18.9 ps
hold slack, worst mode and corner      +8.2 ps          +9.9 ps
power on the workload (TT)             60.76 mW         60.27 mW
static drop, VDD                       1.38%            1.38%
cycles per visit, six contexts         0.7359           0.7359
lines and branches covered             99.1%, 97.9%     99.1%, 97.9%
mutants caught, all and control        29/30, 19/20     29/30, 19/20
cells placed                           65,446           65,446
RVT share (own check)                  0.0%             84.6%
SLVT share (own check)                 4.5%             3.8%
=====================================  ===============  ===============

These are the figures of the README's table, which names F6 for each of
them. They equal those of F4 and F5 except the control mutants of
``scone_kdt_recovery`` in F4 (18 of 20).

What is open
------------

- The period is bounded by the square-sum ripple of the distance pipeline
  and the bound compare of the descent loop, with about 20 ps of slack at SS.
- The model writer leaves out exceptions given with ``-through`` or ``-to``,
  so the functional views keep arcs to ``scan_out`` and the shift views the
  hold of ``rst_n`` into the first synchronizer stages (185.3 ps pessimistic
  at SS in H3). A chip constraint that ignores clock latency reads the views
  up to 177.8 ps too kindly (V2). The integration notes say what to do.
- The merger's unit testbench holds it to its bounds and its write and
  refill rules, but not to which slot wins each write. At the block level
  only W\ :sub:`slot` is checked, on the insert unit's slot.
- The nearest visit-count rule is exact only when a query's grants come 4 or
  5 cycles apart.
- Survivors 25 and 101 rest on written arguments, not on a proof, and
  sign-off sets mutant 102 aside by its rule. The control-mutant figure moved
  between runs of the same commit: 18 of 20 for ``scone_kdt_recovery`` in F4,
  19 of 20 in F5.
- The flow's setup reads 3 to 17 ps pessimistic against sign-off, and the
  cause was traced on one net only.
