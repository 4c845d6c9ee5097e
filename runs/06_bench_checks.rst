Testbench: visit counts, merger waits, strap rule and run time
==============================================================

Mutant ``limit_recent_q`` stuck at 0
------------------------------------

The mutant check of run L4 left one survivor, ``limit_recent_q`` in
``scone_context`` stuck at 0. It only adds visits to a nearest query, and the
specification then left the visit sequence of a nearest query free, so no
test could fail on it. The specification now gives the pruning timing
(section Pruning timing): which cycle a better distance reaches the limit and
threshold codes, and which decisions of later visits use it. With grants four
or five cycles apart, which holds for a query alone, this fixes the visit
count of a nearest query, and the testbench's reference computes it.

The radius run now compares the VISITS counter with that count for lone
nearest queries on a spread and a clustered tree, and runs a stale-push case
(``tests/cases/r2_stale_push.req``) at each insert offset. On a copy of the RTL
with the mutant applied the run fails::

  MISMATCH stale-push case, insert 3 cycles after the query: 37 visits, the pruning rule gives 36

Merger wait
-----------

The insert run used to bound a result's wait at the merger by 64 cycles, a
figure of the testbench's own. The specification now gives the merger's
round-robin order and derives a wait of at most ``NUM_CONTEXTS`` cycles for a
full slot, and 2 ``NUM_CONTEXTS`` + 1 for a result offered while its slot is
still full, both with ``res_ready`` high. The insert run checks the first
figure on the insert unit's slot: 12 cycles seen against 13 allowed. A copy of
the merger whose pointer stays on the last winner failed it after 29 cycles.

Both figures are now checked in every run, at the ports of the merger
instance rather than at the result port, where a context's offer is not
visible. The testbench follows each source's result from the first cycle in
which it is offered, through the cycle in which it moves into its slot, to
the cycle in which the merger writes it, and finds the written slot by its
word. A result is counted when ``res_ready`` was high in every cycle from the
one before its offer to the one before its write, because the FIFO then has
room in every cycle that the derivation counts. Each counted result must be
written at most 17 cycles after its first offer (W\ :sub:`offered`) and
8 cycles after it fills its slot (W\ :sub:`slot`). A written word that no full
slot holds, a result moved into a full slot, a full FIFO one cycle after
``res_ready`` was high and a cycle with a full slot but no write fail as well,
and so does a run in which no result is counted. Each run prints the worst
figures::

  merger wait: worst 17 cycles offered-to-write (source 0 at 54094000 ps) and 8 in the slot, over 14127 results with res_ready high, 13074 of them offered to a full slot, bounds 17 and 8

With the runs as they were, the insert run came nearest at 16 cycles. Its
rejects under eight radius streams keep the eight context slots full, but the
insert unit's slot is full only now and then, and a result waits the full 17
cycles only when that slot is written in both turns that it waits through.
The insert run now adds twelve rejected inserts back to back under the same
streams. The insert unit's slot then refills as soon as it is written, every
slot stays full, and the context results wait exactly 17 cycles, the bound.
No run exceeds either bound.

===================  ==============  =======  ========  ===============
Run                  offer to write  in slot  counted   offered to a
                                                        full slot
===================  ==============  =======  ========  ===============
random, seed 1       9               4        914       91
random, seed 11      10              5        1,320     221
radius               14              7        1,886     767
ready                2               1        224       0
insert               17              8        14,127    13,074
clear                15              7        3,859     216
reset, seed 6        2               1        501       0
reset, seed 16       2               1        504       0
ring                 2               1        88        0
workload             2               1        2,058     1
===================  ==============  =======  ========  ===============

To see the check fail, the bound was taken one cycle lower in a copy of the
testbench outside the repository (``2 * merger_wait_slot`` in place of
``2 * merger_wait_slot + 1``), and ``tests/run_bench.sh insert`` stopped at
the first result of the back-to-back rejects::

  FAIL test=insert,seed=4 (1.9 s, exit 1)
      [54094000 ps] MISMATCH merger source 0: tag 1430 node 596 dist 5493382299 last 0 written 17 cycles after it was first offered, above W_offered = 16

The merger whose pointer stays on the last winner, in a copy of the RTL
given with ``BENCH_RTL``, now fails the slot bound in four of the ten runs
(random with seed 11, radius, insert and clear). The insert run stops at
5.6 us, before its rejects under radius streams, which used to catch it. The
random run of seed 11 stops with::

  [6897000 ps] MISMATCH merger source 5: tag 285 node 77 dist 2445307756 last 0 written 9 cycles after it filled its slot, above W_slot = 8

Station strap
-------------

A port assertion checks that ``ring_station`` changes only while
``ring_rst_n`` is asserted and no sooner than 40 ns after it falls.
A second assertion checks that the strap has held for 10 ns when
``ring_rst_n`` rises. ``tests/run_bench.sh strap`` runs three directed cases
that break the rule (``+strap_fault=open``, ``early`` and ``late``) and passes
only if the assertion stops each on the message of the part that it
breaks::

  Assertion failed in scone_kdt_tb: ring_station changed to 10 with ring_rst_n 1, 240.8 ns after it fell
  Assertion failed in scone_kdt_tb: ring_station changed to 10 with ring_rst_n 0, 10.0 ns after it fell
  Assertion failed in scone_kdt_tb: ring_rst_n released 5.0 ns after ring_station changed

The release half had never fired, because the testbench drives the ring pins
once a ring cycle, so a change of the strap comes at least 10 ns before the
release or at the same time as it. The testbench top can now apply the strap
a set time ahead of the next drive edge. The late case holds ``ring_rst_n``
low for 80 ns and changes the strap 75 ns into the reset, 5 ns before the
release. The assertion as written sees it and needed no change. The runner
used to accept any strap message for every case, and now asks for the open,
early and release messages in turn.

Run time
--------

Figures from ``signoff run --only lock,design,bench,coverage,mutants`` before
and after the change:

===========================  ===============  ===============
Figure                       before           after
===========================  ===============  ===============
ten bench runs (simulation)  27.05 s          14.42 s
lines covered                99.08% (862)     99.08% (862)
branches covered             97.91% (375)     97.91% (375)
mutants caught, all          29 of 30         29 of 30
mutants caught, control      18 of 20         19 of 20 (one set aside)
cycles per visit (workload)  0.7311           0.7359
===========================  ===============  ===============

The random runs take 600 requests in place of 1,400, ring registers are read
in bursts of five flits, and the two reset runs split the sweep of ring-cycle
offsets between them, so each covers half the offsets and both together cover
every one. A lane-0 rounding bit stuck at 0, which only the longer random run
had caught, is caught again by the clustered-tree check. Two mutants still
survive, as they did before, and both give the same port behaviour as the
design for every legal input, by the arguments below. Neither was proved by a
tool.

* The top entry of context 7's stack stuck at 0 in the stack's top-node
  select. A push happens only at a node with two visible children, the stack
  pointer never exceeds the depth of the node visited, and the insert unit
  rejects a node below depth 31. A push therefore writes at most entry 30, and
  entry 31 is never live. The insert run's 32-node chain reaches entry 30 in
  every context.
* ``limit_recent_q`` inverted in the recompute term of context 5. The
  threshold compare is exact for every code (checked for all 512 codes and
  65,536 magnitudes), so only an entry pushed against a stale threshold can
  need killing. The mutant kills it one cycle later than the design, still
  before the context's next select, which comes at least four cycles after the
  push. A lockstep copy of the stack with the mutant's recompute, run beside
  the design over the ten bench runs, saw the same stack at all 346,000
  selects.

Run time with the merger and strap checks
-----------------------------------------

The merger check runs at every core edge, and the insert run gains about 110
cycles of rejects. ``tests/run_bench.sh`` was timed eight times each before
and after the change, alternating, on a shared machine whose load moved the
total between 15 and 21 s for either build. The difference lies within that
spread.

=============================  ==============  ==============
Figure                         before          after
=============================  ==============  ==============
all runs, best of eight        15.0 s          15.2 s
all runs, median of eight      16.6 s          16.3 s
strap fault runs               2               3
results counted at the merger  not checked     25,481
worst offer to write           not checked     17 cycles
worst wait in the slot         not checked     8 cycles
=============================  ==============  ==============

Sign-off's bench, coverage and mutant figures in the table above were not
rerun for this change, so the line and branch coverage and the mutant counts
with the merger check are not yet known.
