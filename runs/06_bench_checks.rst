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
The second figure is not checked by the testbench.

Station strap
-------------

A port assertion checks that ``ring_station`` changes only while
``ring_rst_n`` is asserted and no sooner than 40 ns after it falls.
``tests/run_bench.sh strap`` runs two directed cases that break the rule and
passes only if the assertion stops each::

  Assertion failed in scone_kdt_tb: ring_station changed to 10 with ring_rst_n 1, 240.8 ns after it fell
  Assertion failed in scone_kdt_tb: ring_station changed to 10 with ring_rst_n 0, 10.0 ns after it fell

The part of the rule that asks for 10 ns of stable strap before the release
is checked by the same assertion, but no run breaks it, because the testbench
drives the ring pins once a ring cycle.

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
